# =============================================================================
# ordos_eq_model.py
# Bit-exact reference model of the equalizer
# =============================================================================

import math
import pathlib
import re

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "ordos_eq_pkg.sv"


# =============================================================================
# Package constants
# =============================================================================

def _verilog_literal(text):
    match = re.fullmatch(r"(\d*)'([sS]?)([bBdDhH])([0-9a-fA-F_xXzZ]+)", text)
    base = {"b": 2, "d": 10, "h": 16}[match.group(3).lower()]
    return str(int(match.group(4).replace("_", ""), base))


def read_package(path=PACKAGE_FILE):
    """Return every localparam of the package as a Python int."""
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    constants = {}
    pattern = re.compile(r"localparam\s+(?:[\w:\[\]\s]+?\s+)?(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(text):
        expression = re.sub(r"\d*'[sS]?[bBdDhH][0-9a-fA-F_]+",
                            lambda m: _verilog_literal(m.group(0)), expression)
        expression = expression.replace("$clog2", "_clog2")
        if not re.fullmatch(r"[\w\s+\-*/()<>%]+", expression):
            raise ValueError(f"cannot evaluate localparam {name} = {expression}")
        expression = expression.replace("/", "//")
        scope = dict(constants)
        scope["_clog2"] = lambda v: max(0, (int(v) - 1).bit_length())
        constants[name] = int(eval(expression, {"__builtins__": {}}, scope))
    return constants


PKG = read_package()


def read_feedback_taps(path=ROOT / "rtl" / "ordos_eq.sv"):
    """Return the default of the top level's FEEDBACK_TAPS parameter."""
    match = re.search(r"parameter\s+int\s+FEEDBACK_TAPS\s*=\s*(\d+)", pathlib.Path(path).read_text())
    if not match:
        raise ValueError(f"no FEEDBACK_TAPS parameter in {path}")
    return int(match.group(1))


FEEDBACK_TAPS = read_feedback_taps()


# =============================================================================
# Arithmetic primitives
# =============================================================================

def rshr(value, shift):
    """Round half up: floor((v + 2^(s-1)) / 2^s), identity for s = 0."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


class SaturationCounter:
    """Counts how often each named intermediate hits its width, in total and per side."""

    def __init__(self):
        self.counts = {}
        self.high = {}
        self.low = {}

    def clear(self):
        self.counts.clear()
        self.high.clear()
        self.low.clear()

    def sat(self, name, value, width):
        result = sat(value, width)
        over = np.count_nonzero(np.asarray(value) > np.asarray(result))
        under = np.count_nonzero(np.asarray(value) < np.asarray(result))
        for tally, hits in ((self.counts, over + under), (self.high, over), (self.low, under)):
            if hits:
                tally[name] = tally.get(name, 0) + int(hits)
        return result

    def rotators(self):
        """Rotation saturations per rotator module as {module: (low, high)}."""
        result = {module: (0, 0) for module in set(ROTATOR_OF_STAGE.values())}
        for name in self.counts:
            match = re.fullmatch(r"\w+_rotation(\d)", name)
            if match:
                module = ROTATOR_OF_STAGE[int(match.group(1))]
                low, high = result[module]
                result[module] = (low + self.low.get(name, 0), high + self.high.get(name, 0))
        return result


SATURATIONS = SaturationCounter()

# rotator module of the engine behind each stage's rotation
ROTATOR_OF_STAGE = {1: "fft_rotate_j", 2: "fft_rotate_w16", 3: "fft_rotate_j", 4: "fft_twiddle",
                    5: "fft_rotate_j", 6: "fft_rotate_w16", 7: "fft_rotate_j"}


def cmul(a_re, a_im, c_re, c_im, shift, width, name="cmul"):
    """Four-product complex multiply, one rounding, one saturation."""
    product_re = a_re * c_re - a_im * c_im
    product_im = a_re * c_im + a_im * c_re
    return (SATURATIONS.sat(name, rshr(product_re, shift), width),
            SATURATIONS.sat(name, rshr(product_im, shift), width))


def twiddle(exponent, points):
    """W_N^e at scale 2^14 as 16-bit integers."""
    theta = -2.0 * math.pi * exponent / points
    scale = 1 << PKG["TWIDDLE_FRAC"]
    return (math.floor(scale * math.cos(theta) + 0.5),
            math.floor(scale * math.sin(theta) + 0.5))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# =============================================================================
# Transform engine, index space
# =============================================================================

POINTS = PKG["FFT_POINTS"]
DATA_WIDTH = PKG["DATA_WIDTH"]
BITREV8 = np.array([bitrev(i, 8) for i in range(POINTS)], dtype=np.int64)


def _rotation_exponents():
    """Per stage: (points of the root, exponent per index)."""
    index = np.arange(POINTS)
    bit = [(index >> b) & 1 for b in range(8)]
    low_nibble_reversed = np.array([bitrev(i >> 4, 4) for i in range(POINTS)])
    return {
        1: (4, bit[7] * bit[6]),
        2: (16, (2 * bit[5] + bit[4]) * (bit[7] + 2 * bit[6])),
        3: (4, bit[5] * bit[4]),
        4: (256, (index & 15) * low_nibble_reversed),
        5: (4, bit[3] * bit[2]),
        6: (16, (2 * bit[1] + bit[0]) * (bit[3] + 2 * bit[2])),
        7: (4, bit[1] * bit[0]),
    }


def _rotation_tables():
    tables = {}
    for stage, (root, exponents) in _rotation_exponents().items():
        c_re = np.array([twiddle(int(e), root)[0] for e in exponents], dtype=np.int64)
        c_im = np.array([twiddle(int(e), root)[1] for e in exponents], dtype=np.int64)
        tables[stage] = (c_re, c_im, exponents != 0)
    return tables


ROTATIONS = _rotation_tables()


def fft_pass(in_re, in_im, scale, inverse, name="fft"):
    """One 256-point pass in natural order in, bit-reversed order out.

    Returns the engine's output positions r = 0..255 (bin bitrev8(r)).
    """
    a_re = np.array(in_re, dtype=np.int64)
    a_im = np.array(in_im, dtype=np.int64)
    if inverse:
        a_re, a_im = a_im, a_re

    for stage in range(1, 9):
        half = POINTS >> stage
        upper = np.array([i for i in range(POINTS) if (i % (2 * half)) < half])
        lower = upper + half
        sum_re = a_re[upper] + a_re[lower]
        sum_im = a_im[upper] + a_im[lower]
        diff_re = a_re[upper] - a_re[lower]
        diff_im = a_im[upper] - a_im[lower]
        halve = (scale >> (stage - 1)) & 1
        results = [SATURATIONS.sat(f"{name}_stage{stage}", rshr(v, 1) if halve else v, DATA_WIDTH)
                   for v in (sum_re, sum_im, diff_re, diff_im)]
        a_re[upper], a_im[upper], a_re[lower], a_im[lower] = results

        if stage in ROTATIONS:
            c_re, c_im, active = ROTATIONS[stage]
            r_re, r_im = cmul(a_re, a_im, c_re, c_im, PKG["TWIDDLE_FRAC"], DATA_WIDTH,
                              name=f"{name}_rotation{stage}")
            a_re = np.where(active, r_re, a_re)
            a_im = np.where(active, r_im, a_im)

    if inverse:
        a_re, a_im = a_im, a_re
    return a_re, a_im


def natural_order(out_re, out_im):
    """Bin k of an engine output given in bit-reversed positions."""
    return out_re[BITREV8], out_im[BITREV8]


# =============================================================================
# Real split and gradient form
# =============================================================================

SPLIT_TWIDDLE = [twiddle(k, 512) for k in range(129)]


def split_x(z_re, z_im, name="split_x"):
    """Spectrum words of a 512-point real sequence from the packed transform.

    z is in natural bin order. Word 0 holds X0 (re) and X256 (im), words 1..255 X[k].
    """
    x_re = np.zeros(POINTS, dtype=np.int64)
    x_im = np.zeros(POINTS, dtype=np.int64)
    x_re[0] = SATURATIONS.sat(name, int(z_re[0] + z_im[0]), DATA_WIDTH)
    x_im[0] = SATURATIONS.sat(name, int(z_re[0] - z_im[0]), DATA_WIDTH)

    for k in range(1, 129):
        mirror = POINTS - k
        a_re = int(z_re[k] + z_re[mirror])
        a_im = int(z_im[k] - z_im[mirror])
        b_re = int(z_re[k] - z_re[mirror])
        b_im = int(z_im[k] + z_im[mirror])
        c_re_coef, c_im_coef = SPLIT_TWIDDLE[k]
        c_re = b_re * c_re_coef - b_im * c_im_coef
        c_im = b_re * c_im_coef + b_im * c_re_coef
        x_re[k] = SATURATIONS.sat(name, rshr((a_re << 14) + c_im, 15), DATA_WIDTH)
        x_im[k] = SATURATIONS.sat(name, rshr((a_im << 14) - c_re, 15), DATA_WIDTH)
        if k < 128:
            x_re[mirror] = SATURATIONS.sat(name, rshr((a_re << 14) - c_im, 15), DATA_WIDTH)
            x_im[mirror] = SATURATIONS.sat(name, rshr((-a_im << 14) - c_re, 15), DATA_WIDTH)
    return x_re, x_im


def split_q(x_re, x_im):
    """Gradient form Q from the spectrum words (uses the rounded X)."""
    q_re = np.zeros(POINTS, dtype=np.int64)
    q_im = np.zeros(POINTS, dtype=np.int64)
    q_re[0] = rshr(int(x_re[0] + x_im[0]), 1)
    q_im[0] = rshr(int(x_re[0] - x_im[0]), 1)

    for k in range(1, 129):
        mirror = POINTS - k
        a_re = int(x_re[k] + x_re[mirror])
        a_im = int(-x_im[k] + x_im[mirror])
        b_re = int(x_re[k] - x_re[mirror])
        b_im = int(-x_im[k] - x_im[mirror])
        w_re, w_im = SPLIT_TWIDDLE[k]
        w_im = -w_im
        d_re = b_re * w_re - b_im * w_im
        d_im = b_re * w_im + b_im * w_re
        q_re[k] = SATURATIONS.sat("split_q", rshr((a_re << 14) - d_im, 15), DATA_WIDTH)
        q_im[k] = SATURATIONS.sat("split_q", rshr((a_im << 14) + d_re, 15), DATA_WIDTH)
        if k < 128:
            q_re[mirror] = SATURATIONS.sat("split_q", rshr((a_re << 14) + d_im, 15), DATA_WIDTH)
            q_im[mirror] = SATURATIONS.sat("split_q", rshr((-a_im << 14) + d_re, 15), DATA_WIDTH)
    return q_re, q_im


# =============================================================================
# Spectral products and coefficient update
# =============================================================================

W_FRAC = PKG["W_FRAC"]
COEF_WIDTH = PKG["COEF_WIDTH"]


def centre_tap():
    """Coefficient words after reset: a delay of 128 T/2 samples."""
    unit = 1 << W_FRAC
    pattern = [(unit, 0), (0, -unit), (-unit, 0), (0, unit)]
    w_re = np.array([pattern[k % 4][0] for k in range(POINTS)], dtype=np.int64)
    w_im = np.array([pattern[k % 4][1] for k in range(POINTS)], dtype=np.int64)
    w_re[0] = unit
    w_im[0] = unit
    return w_re, w_im


def filter_product(x_re, x_im, w_re, w_im):
    v_re, v_im = cmul(x_re, x_im, w_re, w_im, W_FRAC, DATA_WIDTH, name="filter_product")
    bin0 = int(x_re[0]) * int(w_re[0]) + int(x_im[0]) * int(w_im[0])
    v_re[0] = SATURATIONS.sat("filter_product", rshr(bin0, W_FRAC + 1), DATA_WIDTH)
    v_im[0] = 0
    return v_re, v_im


def gradient_product(e_re, e_im, q_re, q_im):
    """P[k] = E(k) Q[k], with E from its 128 stored words."""
    k = np.arange(POINTS)
    mirror = np.minimum((POINTS - k) % POINTS, 127)
    full_re = np.where(k < 128, e_re[np.minimum(k, 127)], e_re[mirror])
    full_im = np.where(k < 128, e_im[np.minimum(k, 127)], -e_im[mirror])
    full_re[0] = e_re[0]
    full_im[0] = 0
    full_re[128] = e_im[0]
    full_im[128] = 0
    return cmul(full_re, full_im, q_re, q_im, PKG["P_SHIFT"], DATA_WIDTH,
                name="gradient_product")


def coefficient_update(w, g, step, leak):
    """W + rshr(G 2^(F-m) - W 2^(F-p), F), saturated to 22 bits (p = 0: no leak)."""
    update_f = PKG["UPDATE_F"]
    step = min(step, update_f)
    leak = min(leak, update_f)
    total = g * (1 << (update_f - step))
    if leak:
        total = total - w * (1 << (update_f - leak))
    return SATURATIONS.sat("coefficient", w + rshr(total, update_f), COEF_WIDTH)


# =============================================================================
# Passes
# =============================================================================

SAMPLE_WIDTH = PKG["SAMPLE_WIDTH"]


def pass_t1(window):
    """Window of 512 T/2 samples -> spectrum words X and gradient form Q."""
    window = np.asarray(window, dtype=np.int64)
    shift = PKG["T1_IN_SHIFT"]
    in_re = SATURATIONS.sat("t1_input", window[0::2] << shift, DATA_WIDTH)
    in_im = SATURATIONS.sat("t1_input", window[1::2] << shift, DATA_WIDTH)
    out = fft_pass(in_re, in_im, PKG["T1_SCALE"], False, "t1")
    z_re, z_im = natural_order(*out)
    x_re, x_im = split_x(z_re, z_im)
    q_re, q_im = split_q(x_re, x_im)
    return (x_re, x_im), (q_re, q_im)


def pass_t2(x, w):
    """Filter pass: 128 FFE outputs (12-bit) of one output block."""
    v_re, v_im = filter_product(x[0], x[1], w[0], w[1])
    out_re, _ = fft_pass(v_re, v_im, PKG["T2_SCALE"], True, "t2")
    kept = out_re[BITREV8[128:]]
    return SATURATIONS.sat("ffe_output", rshr(kept, PKG["Y_SHIFT"]), SAMPLE_WIDTH)


def pass_t3(errors):
    """128 FFE errors -> E words (word 0 = E0 re, E128 im)."""
    shift = PKG["T3_IN_SHIFT"]
    in_re = np.zeros(POINTS, dtype=np.int64)
    in_re[128:] = SATURATIONS.sat("t3_input", np.asarray(errors, dtype=np.int64) << shift,
                                  DATA_WIDTH)
    out_re, out_im = fft_pass(in_re, np.zeros(POINTS, dtype=np.int64), PKG["T3_SCALE"], False,
                             "t3")
    e_re, e_im = natural_order(out_re, out_im)
    words_re = e_re[:128].copy()
    words_im = e_im[:128].copy()
    words_im[0] = e_re[128]
    return words_re, words_im


def pass_t4(e, q):
    """Gradient product and inverse: the 128 complex causal gradient samples."""
    p_re, p_im = gradient_product(e[0], e[1], q[0], q[1])
    out_re, out_im = fft_pass(p_re, p_im, PKG["T4_SCALE"], True, "t4")
    return out_re[BITREV8[:128]], out_im[BITREV8[:128]]


def pass_t5(g):
    """Constrained gradient -> G words (word 0 = G0 re, G256 im)."""
    in_re = np.zeros(POINTS, dtype=np.int64)
    in_im = np.zeros(POINTS, dtype=np.int64)
    in_re[:128] = g[0]
    in_im[:128] = g[1]
    out = fft_pass(in_re, in_im, PKG["T5_SCALE"], False, "t5")
    return split_x(*natural_order(*out), name="split_g")


# =============================================================================
# Training references
# =============================================================================

FIELD_SEGMENT = 832
PN_START = 4
PN_END = 514
SEGMENT_SYNC_IDX = (6, 1, 1, 6)


def pn511():
    register = 0b010000000
    bits = []
    for _ in range(511):
        bits.append(register & 1)
        feedback = ((register >> 7) ^ (register >> 6) ^ (register >> 4) ^ (register >> 3)
                    ^ (register >> 1) ^ register) & 1
        register = (feedback << 8) | (register >> 1)
    return bits


PN511 = pn511()


class TrainingReference:
    """Position in the segment sync pattern and in the field sync segment."""

    def __init__(self):
        self.next_segment = None
        self.next_field = None

    def step(self, segment_mark, field_mark):
        """Returns (class, reference idx): class is train, no_adapt or data."""
        field_position = 0 if field_mark else self.next_field
        segment_position = 0 if (segment_mark or field_mark) else self.next_segment

        self.next_field = (field_position + 1
                           if field_position is not None and field_position < FIELD_SEGMENT - 1
                           else None)
        self.next_segment = (segment_position + 1
                             if segment_position is not None and segment_position < 3
                             else None)

        if segment_position is not None:
            return "train", SEGMENT_SYNC_IDX[segment_position]
        if field_position is not None and PN_START <= field_position <= PN_END:
            return "train", 6 if PN511[field_position - PN_START] else 1
        if field_position is not None and field_position > PN_END:
            return "no_adapt", 0
        return "data", 0


# =============================================================================
# Decision-feedback equalizer
# =============================================================================

class Dfe:
    """Transposed-form feedback filter with the slicer and per-symbol LMS."""

    def __init__(self, taps=FEEDBACK_TAPS):
        self.taps = taps
        self.coef_acc = np.zeros(taps + 1, dtype=np.int64)
        self.partial = np.zeros(taps + 2, dtype=np.int64)
        self.history = [-7] * (taps + 1)
        self.newest = -7
        self.reference = TrainingReference()

    def _apply(self, update):
        self.coef_acc[1:] = SATURATIONS.sat("dfe_coefficient", self.coef_acc[1:] + update,
                                            PKG["DFE_ACC_WIDTH"])

    def burst(self, y, marks, controls, out_enable=True):
        """Process one burst; returns symbols, FFE errors and the e^2 sum.

        marks: per symbol (segment, field). controls: dict with dfe_adapt,
        ffe_adapt, dd_adapt and dfe_step of the block.
        """
        lag = PKG["DFE_UPDATE_LAG"]
        gain = PKG["DFE_GAIN_SHIFT"]
        levels = np.arange(-7, 8, 2, dtype=np.int64)
        symbols = []
        errors = []
        square_sum = 0
        visible = self.coef_acc.copy()
        queue = []

        for s, y_value in enumerate(y):
            while queue and queue[0][0] <= s - lag:
                visible[1:] = SATURATIONS.sat("dfe_coefficient", visible[1:] + queue[0][1],
                                              PKG["DFE_ACC_WIDTH"])
                queue.pop(0)

            coefficient = visible >> (PKG["DFE_ACC_WIDTH"] - PKG["DFE_COEF_WIDTH"])
            terms = coefficient * self.newest
            z = (int(y_value) << 7) + int(terms[1]) + int(self.partial[2])
            self.partial[2:self.taps + 1] = self.partial[3:self.taps + 2] + terms[2:self.taps + 1]

            slicer = min(max((z >> 15) + 4, 0), 7)
            kind, reference = self.reference.step(*marks[s])
            train = kind == "train"
            idx = reference if train else slicer
            level = 2 * idx - 7
            soft = sat(rshr(z, 7), SAMPLE_WIDTH)
            error = sat(level * 128 - soft, SAMPLE_WIDTH)
            square_sum += error * error

            if train:
                dfe_flag = controls["dfe_adapt"]
                ffe_flag = controls["ffe_adapt"]
            else:
                open_for_dd = kind == "data" and controls["dd_adapt"]
                dfe_flag = open_for_dd and controls["dfe_adapt"]
                ffe_flag = open_for_dd and controls["ffe_adapt"]

            if dfe_flag:
                scaled = rshr(error * levels * (1 << gain), controls["dfe_step"])
                past = np.array(self.history[1:self.taps + 1], dtype=np.int64)
                update = scaled[(past + 7) // 2]
                queue.append((s, update))
                self._apply(update)

            self.history = [0, level] + self.history[1:self.taps]
            self.newest = level
            symbols.append((int(train), idx, int(soft)))
            errors.append(error if ffe_flag else 0)

        return symbols, errors, square_sum


# =============================================================================
# Register fields
# =============================================================================

def register_defaults():
    return {
        "CONTROL": PKG["CONTROL_DEFAULT"],
        "FFE_STEP": PKG["FFE_STEP_DEFAULT"],
        "DFE_STEP": PKG["DFE_STEP_DEFAULT"],
        "LOCK_THRESHOLD": PKG["LOCK_THRESHOLD_DEFAULT"],
    }


def shadow_controls(registers, regs_valid):
    """Block controls as the sequencer's shadows present them."""
    control = registers["CONTROL"] if regs_valid else 0
    if not regs_valid:
        registers = register_defaults()
    return {
        "ffe_adapt": bool(control & 1),
        "dfe_adapt": bool(control & 2),
        "dd_adapt": bool(control & 4),
        "ffe_step": registers["FFE_STEP"] & 0x1F,
        "ffe_leak": (registers["FFE_STEP"] >> 8) & 0x1F,
        "dfe_step": registers["DFE_STEP"] & 0xF,
        "lock_threshold": registers["LOCK_THRESHOLD"] & 0xFFFF,
    }


# =============================================================================
# Lock monitor
# =============================================================================

class LockMonitor:

    def __init__(self):
        self.mse = 0
        self.lock = 0
        self.count = 0

    def block(self, square_sum, threshold):
        self.mse = min(square_sum >> (7 + PKG["MSE_SHIFT"]), 32767)
        crossing = (self.mse >= threshold) if self.lock else (self.mse < threshold)
        self.count = self.count + 1 if crossing else 0
        if self.count == PKG["LOCK_COUNT"]:
            self.lock ^= 1
            self.count = 0
        return self.mse, self.lock


# =============================================================================
# Equalizer, one period at a time
# =============================================================================

BLOCK = PKG["BLOCK_SYMBOLS"]


class Equalizer:
    """Data path from core reset on, advanced one period at a time.

    Input block b holds 128 beats: samples (2 x 128, T/2 order) and the
    segment and field sync offsets recorded by the input port.
    """

    def __init__(self, taps=FEEDBACK_TAPS):
        self.w = centre_tap()
        self.dfe = Dfe(taps)
        self.lock = LockMonitor()
        self.blocks = []
        self.x = None
        self.q = None
        self.g = None
        self.period = 0

    def add_block(self, samples, segment_offset=None, field_offset=None):
        self.blocks.append((np.asarray(samples, dtype=np.int64), segment_offset, field_offset))

    def marks(self, k):
        """Marks of the 128 symbols of output block k (cursor delay 64 symbols)."""
        result = []
        for s in range(BLOCK):
            block, offset = (k - 1, 64 + s) if s < 64 else (k, s - 64)
            _, segment, field = self.blocks[block] if block >= 0 else (None, None, None)
            result.append((segment == offset, field == offset))
        return result

    def run_period(self, controls):
        """Period k: filter pass, update from block k-1, DFE burst, error and gradient passes.

        Needs input blocks 0..k+1 for the window of the next output block.
        Returns (symbols or None, marks, block result dict).
        """
        k = self.period

        if k >= 1:
            y = pass_t2(self.x, self.w)
        else:
            y = None

        if k >= 2 and controls["ffe_adapt"] and self.g is not None:
            g_re, g_im = pass_t5(self.g)
            self.w = (coefficient_update(self.w[0], g_re, controls["ffe_step"], controls["ffe_leak"]),
                      coefficient_update(self.w[1], g_im, controls["ffe_step"], controls["ffe_leak"]))

        result = {"period": k, "mse": None, "lock": None, "square_sum": None}
        symbols = None
        marks = None
        if y is not None:
            marks = self.marks(k)
            symbols, errors, square_sum = self.dfe.burst(y, marks, controls)
            mse, lock = self.lock.block(square_sum, controls["lock_threshold"])
            result.update(mse=mse, lock=lock, square_sum=square_sum, y=y)
        else:
            errors = [0] * BLOCK

        e = pass_t3(errors)
        if self.q is not None:
            self.g = pass_t4(e, self.q)
        else:
            self.g = (np.zeros(BLOCK, dtype=np.int64), np.zeros(BLOCK, dtype=np.int64))

        if k + 1 < len(self.blocks):
            window = np.concatenate([self.blocks[k][0], self.blocks[k + 1][0]])
            self.x, self.q = pass_t1(window)
        else:
            self.x, self.q = None, None

        self.period += 1
        return symbols, marks, result


def output_word(symbol, marks):
    """m_axis tuser and tdata of one output symbol."""
    train, idx, soft = symbol
    segment, field = marks
    tdata = (train << 15) | (idx << 12) | (soft & 0xFFF)
    tuser = (int(field) << 1) | int(segment)
    return tuser, tdata


def run_stream(samples, segment_marks, field_marks, controls, periods=None, taps=FEEDBACK_TAPS):
    """Run the data path on a beat stream from core reset; controls(k) gives period k's.

    Returns the equalizer and a list of per-period results with symbols and marks.
    """
    equalizer = Equalizer(taps)
    beats = len(samples) // 2
    for b in range(beats // BLOCK):
        beat_range = slice(b * BLOCK, (b + 1) * BLOCK)
        segment = np.flatnonzero(segment_marks[beat_range])
        field = np.flatnonzero(field_marks[beat_range])
        equalizer.add_block(samples[2 * b * BLOCK:2 * (b + 1) * BLOCK],
                            int(segment[-1]) if len(segment) else None,
                            int(field[-1]) if len(field) else None)
    if periods is None:
        periods = len(equalizer.blocks)
    results = []
    for k in range(periods):
        symbols, marks, result = equalizer.run_period(controls(k))
        result["symbols"] = symbols
        result["marks"] = marks
        results.append(result)
    return equalizer, results

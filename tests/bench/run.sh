#!/usr/bin/env bash
# =============================================================================
# run.sh
# Builds the top-level testbench and runs every run
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
threads=${THREADS:-2}
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Sources from design.json
# ----------------------------------------------------------------------------
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files  < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs         < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
mapfile -t macros       < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

: "${PDK_ROOT:?PDK_ROOT must point at the PDK installation}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tests/models/sg13g2_slgcp_1.v
)
for macro in "${macros[@]}"; do
  models+=("$sram/$macro.v")
done

for file in "${design_files[@]}" "${bench_files[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source: $file"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Same options as the sign-off bench build, so a pass here means a pass there.
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$top" -o bench --Mdir "$build/obj" -j "$threads" \
  "${design_files[@]}" "${models[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
verdict() {
  local log=$1
  if grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    echo fail
    return
  fi
  local last
  last=$(grep -v '^FIGURE \|^- \|^SIGNOFF \|^[[:space:]]*$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then echo pass; else echo fail; fi
}

# Processor seconds as Verilator reports them, which is what the 40 s budget counts.
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  seconds=${seconds:-0}
  total=$(echo "$total + $seconds" | bc)
  result=$(verdict "$log")
  printf '%-48s %-5s %6.1f s  %s\n' "$name" "$result" "$seconds" "$(grep -m 1 '^FIGURE cycles_per_block' "$log" || true)"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    grep -m 3 'error:\|BENCH FAIL\|%Error' "$log" || tail -3 "$log"
    failed=$((failed + 1))
  fi
done
printf 'all runs: %.1f s of processor time\n' "$total"

# ----------------------------------------------------------------------------
# Own check of the bench
# ----------------------------------------------------------------------------
# One altered expected symbol and one altered read value must each fail a run
# that passes unaltered. The run starts from all ones, as a gate-level run does.
own=(+verilator+seed+1 +test=ring_access +verilator+rand+reset+1 "+period_ns=$period")
"$build/obj/bench" "${own[@]}" > "$build/run.own_baseline.log" 2>&1 || true
if [ "$(verdict "$build/run.own_baseline.log")" != pass ]; then
  echo "own check not shown: ring_access from all ones does not pass unaltered"
  failed=$((failed + 1))
else
  for corruption in +flip_symbol=5 +flip_read=0; do
    log="$build/run.own_${corruption#+flip_}.log"
    "$build/obj/bench" "${own[@]}" "$corruption" > "$log" 2>&1 || true
    if [ "$(verdict "$log")" = pass ]; then
      echo "ring_access with $corruption passed, the bench misses a wrong expectation"
      failed=$((failed + 1))
    else
      echo "ring_access with $corruption fails as it must: $(grep -m 1 'error:' "$log" | sed 's/^.*error: //')"
      passed=$((passed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

# ------------------------------------------------------------------------------
# ordos_eq_compact_spare.toml
# Sign-off configuration of the derivative with spare cells
# ------------------------------------------------------------------------------

# Release 2.0's logic, slot and limits, laid out again with spare-cell
# groups. The tied-off spares need no entry of their own: every input is
# driven by a tie cell, and no spare is on a clock or scan net. Design and
# synthesis are 2.0's, since the logic is the same.
include = "signoff/ordos_eq_compact.limits.toml"
design  = "build/compact/design.json"

[files]
synth = "build/compact/1_synth.v"
odb   = "build/compact_spare/6_final.odb"
gds   = "build/compact_spare/6_final.gds"

# The layout is a new closure, so 2.0's margins apply again.
[[goal]]
figure = "setup_slack_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_ns"
min    = 0.04

# The flow builds from the kit's own views, which replace the flow platform's copies.
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ordos_eq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ordos_eq_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
# The fast SRAM views are characterised at -55 C, the nearest to the fast corner.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL until then"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_regs.bundle_req*", "u_register_receiver.bundle_ack*", "u_register_receiver.core_ready*",
          "u_status_sender.status_req*", "u_ring_regs.status_ack*"]
reason = "toggle requests and acknowledges and the core_ready level, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.bundle_data*", "u_status_sender.status_data*"]
reason = "bundle and status words, copied after the synchronized request and held from before the request toggles until the acknowledge returns while the sending domain is out of reset. This logic reloads a word during its own domain's reset, a fault that releases 1.3 and 2.0.1 mend"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through reset_sync"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Activity is taken over the workload run's steady blocks only, after the
# first periods in which the equalizer is still held off.
[power]
mode    = "func"
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

# The top level joins the TopMetal1 straps along the north and south edges of
# the core, so each strap is fed only at its two ends. Feeding the whole
# length of every strap would hide the drop along it.
# Generated by scripts/power_sources.tcl from the floorplan database:
# POWER_SOURCES_DB=build/compact/2_floorplan.odb openroad -no_init -exit scripts/power_sources.tcl
sources.VDD = [
    ["TopMetal1", 90.96, 9.34], ["TopMetal1", 90.96, 1166.24], ["TopMetal1", 166.56, 9.34], ["TopMetal1", 166.56, 1166.24],
    ["TopMetal1", 242.16, 9.34], ["TopMetal1", 242.16, 1166.24], ["TopMetal1", 317.76, 9.34], ["TopMetal1", 317.76, 1166.24],
    ["TopMetal1", 393.36, 9.34], ["TopMetal1", 393.36, 1166.24], ["TopMetal1", 468.96, 9.34], ["TopMetal1", 468.96, 1166.65],
    ["TopMetal1", 544.56, 9.34], ["TopMetal1", 544.56, 1166.65], ["TopMetal1", 620.16, 9.34], ["TopMetal1", 620.16, 1166.65],
    ["TopMetal1", 695.76, 9.34], ["TopMetal1", 695.76, 1166.24], ["TopMetal1", 771.36, 9.34], ["TopMetal1", 771.36, 1166.24],
    ["TopMetal1", 846.96, 9.34], ["TopMetal1", 846.96, 1166.24], ["TopMetal1", 922.56, 9.34], ["TopMetal1", 922.56, 1166.24],
    ["TopMetal1", 998.16, 9.34], ["TopMetal1", 998.16, 1166.24], ["TopMetal1", 1073.76, 9.34], ["TopMetal1", 1073.76, 1166.24],
    ["TopMetal1", 1149.36, 9.34], ["TopMetal1", 1149.36, 1166.24], ["TopMetal1", 1224.96, 9.34], ["TopMetal1", 1224.96, 1166.24],
    ["TopMetal1", 1300.56, 9.34], ["TopMetal1", 1300.56, 1166.24], ["TopMetal1", 1376.16, 9.34], ["TopMetal1", 1376.16, 1166.24],
    ["TopMetal1", 1451.76, 9.34], ["TopMetal1", 1451.76, 1166.24], ["TopMetal1", 1527.36, 9.34], ["TopMetal1", 1527.36, 1166.65],
    ["TopMetal1", 1602.96, 9.34], ["TopMetal1", 1602.96, 1166.65], ["TopMetal1", 1678.56, 9.34], ["TopMetal1", 1678.56, 1166.65],
    ["TopMetal1", 1754.16, 9.34], ["TopMetal1", 1754.16, 1166.24], ["TopMetal1", 1829.76, 9.34], ["TopMetal1", 1829.76, 1166.24],
    ["TopMetal1", 1905.36, 9.34], ["TopMetal1", 1905.36, 1166.24], ["TopMetal1", 1980.96, 9.34], ["TopMetal1", 1980.96, 1166.24],
    ["TopMetal1", 2056.56, 9.34], ["TopMetal1", 2056.56, 1166.24], ["TopMetal1", 2132.16, 9.34], ["TopMetal1", 2132.16, 1166.24],
    ["TopMetal1", 2207.76, 9.34], ["TopMetal1", 2207.76, 1166.24], ["TopMetal1", 2283.36, 9.34], ["TopMetal1", 2283.36, 1166.24]]
sources.VSS = [
    ["TopMetal1", 53.16, 8.93], ["TopMetal1", 53.16, 1166.24], ["TopMetal1", 128.76, 8.93], ["TopMetal1", 128.76, 1166.24],
    ["TopMetal1", 204.36, 8.93], ["TopMetal1", 204.36, 1166.24], ["TopMetal1", 279.96, 8.93], ["TopMetal1", 279.96, 1166.24],
    ["TopMetal1", 355.56, 8.93], ["TopMetal1", 355.56, 1166.24], ["TopMetal1", 431.16, 9.34], ["TopMetal1", 431.16, 1166.24],
    ["TopMetal1", 506.76, 9.34], ["TopMetal1", 506.76, 1166.24], ["TopMetal1", 582.36, 9.34], ["TopMetal1", 582.36, 1166.24],
    ["TopMetal1", 657.96, 9.34], ["TopMetal1", 657.96, 1166.24], ["TopMetal1", 733.56, 9.34], ["TopMetal1", 733.56, 1166.24],
    ["TopMetal1", 809.16, 9.34], ["TopMetal1", 809.16, 1166.24], ["TopMetal1", 884.76, 9.34], ["TopMetal1", 884.76, 1166.24],
    ["TopMetal1", 960.36, 9.34], ["TopMetal1", 960.36, 1166.24], ["TopMetal1", 1035.96, 9.34], ["TopMetal1", 1035.96, 1166.24],
    ["TopMetal1", 1111.56, 9.34], ["TopMetal1", 1111.56, 1166.24], ["TopMetal1", 1187.16, 9.34], ["TopMetal1", 1187.16, 1166.24],
    ["TopMetal1", 1262.76, 9.34], ["TopMetal1", 1262.76, 1166.24], ["TopMetal1", 1338.36, 9.34], ["TopMetal1", 1338.36, 1166.24],
    ["TopMetal1", 1413.96, 9.34], ["TopMetal1", 1413.96, 1166.24], ["TopMetal1", 1489.56, 9.34], ["TopMetal1", 1489.56, 1166.24],
    ["TopMetal1", 1565.16, 9.34], ["TopMetal1", 1565.16, 1166.24], ["TopMetal1", 1640.76, 9.34], ["TopMetal1", 1640.76, 1166.24],
    ["TopMetal1", 1716.36, 9.34], ["TopMetal1", 1716.36, 1166.24], ["TopMetal1", 1791.96, 9.34], ["TopMetal1", 1791.96, 1166.24],
    ["TopMetal1", 1867.56, 9.34], ["TopMetal1", 1867.56, 1166.24], ["TopMetal1", 1943.16, 9.34], ["TopMetal1", 1943.16, 1166.24],
    ["TopMetal1", 2018.76, 9.34], ["TopMetal1", 2018.76, 1166.24], ["TopMetal1", 2094.36, 9.34], ["TopMetal1", 2094.36, 1166.24],
    ["TopMetal1", 2169.96, 9.34], ["TopMetal1", 2169.96, 1166.24], ["TopMetal1", 2245.56, 9.34], ["TopMetal1", 2245.56, 1166.24],
    ["TopMetal1", 2321.16, 9.34], ["TopMetal1", 2321.16, 1166.24]]
# End of the list generated by scripts/power_sources.tcl

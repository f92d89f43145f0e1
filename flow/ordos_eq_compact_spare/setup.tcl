# ==============================================================================
# setup.tcl
# Settings of the spare-cell derivative over the compact ones
# ==============================================================================

source [file join [file dirname [info script]] .. ordos_eq_compact setup.tcl]

set build      [expr {[info exists ::env(FLOW_BUILD)] ? [file normalize $::env(FLOW_BUILD)] : "$root/build/compact_spare"}]
set reports    $build/reports
set spare_base [expr {[info exists ::env(SPARE_BASE)] ? [file normalize $::env(SPARE_BASE)] : "$root/build/compact"}]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Cells of one group and their counts, in the order they are laid out.
set spare_cells {
    sg13g2_sdfrbp_1      2
    sg13g2_mux2_1        2
    sg13g2_nand2_1       3
    sg13g2_nor2_1        3
    sg13g2_a21oi_1       1
    sg13g2_o21ai_1       1
    sg13g2_xor2_1        1
    sg13g2_inv_2         2
    sg13g2_buf_4         1
    sg13g2_dlygate4sd3_1 1
}
set spare_tie        sg13g2_tielo
set spare_tie_pins   7
set spare_pitch      200.0
set spare_group_rows 2

# ==============================================================================
# extract.tcl
# Extraction of a saved stage in a session of its own
# ==============================================================================

# The extraction rewrites the wires that it reads, so a stage that routes
# again after it has the extraction run here, on its saved database, and reads
# the SPEF that this writes.
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl

set name $::env(EXTRACT_STAGE)
open_stage $name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$name.spef
puts "extracted $build/$name.odb into $build/$name.spef"

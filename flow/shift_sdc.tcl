# ============================================================================
# shift_sdc.tcl : constraints of shift for the final netlist
# ============================================================================
set from_stage final
source flow/views.tcl

set ::clock_tree_built 1
read_sdc $shift_sdc_file
write_sdc -no_timestamp $build/final/${design}_shift.sdc

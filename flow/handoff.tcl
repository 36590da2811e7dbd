# ============================================================================
# handoff.tcl : abstract, timing model and parasitics of one corner
# ============================================================================
# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output times and hides hold misses at the level above.
set corners    $::env(VIEW_CORNER)
set from_stage final
source flow/views.tcl

set out $build/views
file mkdir $out

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------
# write_timing_model would count the driving cell of the clock ports into
# every arc, so set_driving_cell is skipped while the constraints are read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 $corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${design}_$corners.spef
read_spef $out/${design}_$corners.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model must not carry the clocks' source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design $out/${design}_$corners.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# ============================================================================
# extract.tcl : parasitics of the routed database
# ============================================================================
# Run in a session of its own, because extract_parasitics drops the router's
# patches from the database that it reads
set from_stage route
source flow/views.tcl

set out $build/eco
file mkdir $out

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/extracted.spef

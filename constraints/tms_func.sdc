# ============================================================================
# tms_func.sdc : functional mode, 800 MHz core and 200 MHz fabric
# ============================================================================
set sdc_dir [file dirname [file normalize [info script]]]

set core_period   1250
set fabric_period 5000
source $sdc_dir/tms_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $sdc_dir/tms_boundary.sdc
source $sdc_dir/tms_core_ports.sdc
source $sdc_dir/tms_fabric_ports.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_in is not sampled with scan_en low, but the SI pins keep their checks,
# and scan_out repeats the last register of its chain. Both get the budgets
# of the message ports, so that every stage repairs the scan_in hold paths,
# which need the same repair in shift mode.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set core_reference   [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

set_input_delay  {*}$core_reference   -max 450  $core_scan_in
set_input_delay  {*}$core_reference   -min 0    $core_scan_in
set_output_delay {*}$core_reference   -max 500  $core_scan_out
set_output_delay {*}$core_reference   -min 0    $core_scan_out
set_input_delay  {*}$fabric_reference -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_reference -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_reference -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_reference -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
source $sdc_dir/tms_crossings.sdc

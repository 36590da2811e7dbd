# ============================================================================
# tms_shift.sdc : scan shift at 100 MHz on both clocks
# ============================================================================
set sdc_dir [file dirname [file normalize [info script]]]

set core_period   10000
set fabric_period 10000
source $sdc_dir/tms_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en and scan_mode high: SE selects SI on every flop, clock
# gates pass the clock, and the reset pins reach the registers directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $sdc_dir/tms_boundary.sdc

set functional_inputs [get_ports {msg_in_valid msg_in_data[*] msg_out_ready
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {msg_in_ready msg_out_valid msg_out_data[*] dtime_valid dtime_value[*]
    ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# The tester holds the functional ports still while the chains shift, so they
# have no budget in this mode. They keep a bound of one core period between
# pin and register instead, with no hold check.
set_max_delay 1250 -ignore_clock_latency -from $functional_inputs
set_max_delay 1250 -ignore_clock_latency -to   $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Chain 15 holds the fabric_clk registers, chains 0 to 14 the core_clk ones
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

set_input_delay  {*}$core_reference   -max 4000 $core_scan_in
set_input_delay  {*}$core_reference   -min 0    $core_scan_in
set_output_delay {*}$core_reference   -max 4000 $core_scan_out
set_output_delay {*}$core_reference   -min 0    $core_scan_out
set_input_delay  {*}$fabric_reference -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_reference -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_reference -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_reference -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
source $sdc_dir/tms_crossings.sdc

# ============================================================================
# groute.tcl : global routing and repair on its parasitics
# ============================================================================
set corners    {slow fast}
set from_stage cts
source flow/views.tcl

set block [ord::get_db_block]
set out   $build/groute
file mkdir $out

set stage groute
source flow/repair_common.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [concat $dont_use *_ASAP7_75t_R]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set start [clock seconds]
pin_access
tee -file $out/global_route.txt [list global_route -allow_congestion -verbose \
    -congestion_report_file $out/congestion.rpt]
step_time global_route $start

proc overflow {log_file} {
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> total]} {
        error "groute: no overflow total in $log_file"
    }
    return $total
}
set first_overflow [overflow $out/global_route.txt]
puts "groute: overflow $first_overflow"

estimate_parasitics -global_routing
timing_line routed

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# As after the tree, scan_en is left free so that the chains keep their hold
# repair. Moved cells are legalized and their nets routed again.
set max_utilization 66
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

set start [clock seconds]
repair_design -max_utilization $max_utilization -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_design.rpt
estimate_parasitics -global_routing
step_time repair_design $start
timing_line repair_design

set start [clock seconds]
repair_timing -setup -setup_margin $groute_setup_margin -max_utilization $max_utilization
if {[vt_share SL] > $slvt_budget} {
    return_slvt $slvt_budget
    set_dont_use *_ASAP7_75t_SL
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $groute_setup_margin -max_utilization $max_utilization
}
step_time repair_setup $start
timing_line repair_setup

# Setup repair takes buffers out, among them those that design repair had
# put in for slew, so design repair runs again before hold repair
set start [clock seconds]
global_route -start_incremental
repair_design -max_utilization $max_utilization -slew_margin $groute_slew_margin \
    -cap_margin $groute_slew_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $groute_hold_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
tee -file $out/global_route_final.txt [list global_route -end_incremental -verbose \
    -congestion_report_file $out/congestion_final.rpt]
estimate_parasitics -global_routing
step_time repair_hold $start

set_case_analysis 0 $scan_enable
timing_line repaired
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF gives no antenna rules, so the check is expected
# to find nothing. It still runs, and any finding stops the flow.
set antennas [check_antennas -report_file $out/antennas.txt]
if {$antennas} {
    repair_antennas -iterations 3
    set antennas [check_antennas -report_file $out/antennas.txt]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set final_overflow [overflow $out/global_route_final.txt]
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %d" overflow_first $first_overflow]
puts $summary [format "%-28s %d" overflow $final_overflow]
puts $summary [format "%-28s %d" antenna_violations $antennas]
write_figures $summary $corners
close $summary
puts [exec cat $out/summary.txt]

# A congested or unrepaired design is kept aside for inspection, and the flow
# stops here.
if {$final_overflow || $antennas} {
    write_db $out/failed.odb
    error "groute: overflow $final_overflow, antenna violations $antennas"
}
write_db $out/$design.odb

# ============================================================================
# report.tcl : timing, size, Vt mix and congestion of a stage
# ============================================================================
set from_stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
source flow/views.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   $build/[expr {$from_stage eq "place" ? "report" : "$from_stage-report"}]
file mkdir $out

read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set summary [open $out/summary.txt w]
proc figure {name value} {
    puts $::summary [format "%-28s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/worst_path.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

figure setup_wns_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Size and Vt mix
# ----------------------------------------------------------------------------
set cells      0
set cell_area  0.0
set macros     0
set macro_area 0.0
set taps       0
set tap_area   0.0
set vt_count   [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
        dict incr vt_count $vt
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

figure cells                 $cells
figure cell_area_um2         [format %.0f $cell_area]
figure macros                $macros
figure macro_area_um2        [format %.0f $macro_area]
figure taps                  $taps
figure core_um               [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
figure utilization_pct       [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure cell_density_pct      [format %.1f [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
foreach vt {L R SL} {
    figure vt_${vt}_pct      [format %.1f [expr {100.0 * [dict get $vt_count $vt] / $cells}]]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -file $out/global_route.txt [list global_route -allow_congestion -verbose \
    -skip_large_fanout_nets $route_fanout_limit -congestion_report_file $out/congestion.rpt]
set handle [open $out/global_route.txt]
set route_log [read $handle]
close $handle
if {[regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> resource demand usage horizontal vertical overflow]} {
    figure route_usage_pct   $usage
    figure route_overflow    $overflow
} else {
    error "report: no overflow total in the global route log"
}

close $summary

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
write_def $out/$design.def
set lefs [open $out/lefs.txt w]
puts $lefs [concat $tech_lef $cell_lefs $macro_lefs]
close $lefs

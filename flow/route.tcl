# ============================================================================
# route.tcl : detailed routing on the global-route guides
# ============================================================================
set from_stage groute
source flow/views.tcl

set out $build/route
file mkdir $out

# The router's result depends on the thread count, so the count is fixed
# here and kept out of the make variables.
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_args [list \
    -droute_end_iter      $route_iterations \
    -output_drc           $out/drc.rpt \
    -drc_report_iter_step 1 \
    -verbose              1]

set start [clock seconds]
detailed_route {*}$route_args
puts [format "route: detailed_route %d s" [expr {[clock seconds] - $start}]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $out/antennas.txt]
if {$antennas} {
    repair_antennas -iterations 3
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $out/antennas.txt]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The router writes one violation per marker, each opening with its rule
set violations 0
if {[file exists $out/drc.rpt]} {
    set handle [open $out/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

set summary [open $out/summary.txt w]
puts $summary [format "%-28s %d" drc_violations $violations]
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
puts [exec cat $out/summary.txt]

# Open nets stop the flow. Markers and antenna violations left by the router
# are counted in the summary and go on to the sign-off checks of routing and
# antennas, which judge the final database.
if {![design_is_routed]} {
    write_db $out/failed.odb
    error "route: the design has unrouted nets"
}
if {$violations || $antennas} {
    puts "route: WARNING $violations violations and $antennas antenna violations remain"
}
write_db $out/$design.odb

# ============================================================================
# eco.tcl : timing on extracted parasitics, and repair on the routed database
# ============================================================================
# The routed database is timed at both corners on parasitics extracted from
# its wires. Where setup or hold slack is negative, the resizer repairs it,
# the new and moved cells are legalized, the nets whose pins changed lose
# their wires, and the router routes them again. A clean database passes
# through unchanged.
set corners    {slow fast}
set from_stage route
source flow/views.tcl

set block [ord::get_db_block]
set out   $build/eco
file mkdir $out

set stage eco
source flow/repair_common.tcl
set_thread_count $route_threads

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use [concat $dont_use *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners. Each
# corner reads the parasitics of its own, as sign-off does.
proc extract_both {spef_file} {
    set start [clock seconds]
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef_file
    foreach corner $::corners {
        read_spef -corner $corner $spef_file
    }
    step_time extraction $start
}
define_process_corner -ext_model_index 0 rcx
extract_both $out/extracted_before.spef
timing_line extracted

set summary [open $out/summary.txt w]
puts $summary "# extracted, before repair"
write_figures $summary $corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each instance's master and place, and each net's pins, so that the nets to
# route again can be found after the repair
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set dirty_count 0
if {$setup_wns < 0 || $hold_wns < 0} {
    set insts_before [instance_states]
    set pins_before  [net_pins]

    # As at global route, scan_en is left free, so the shift paths keep their
    # hold repair
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable

    set start [clock seconds]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
    detailed_placement
    check_placement -verbose
    step_time repair_timing $start

    # Nets on an added, resized or moved instance, and nets whose pins
    # changed, are routed again
    set insts_after [instance_states]
    set dirty [dict create]
    foreach name [dict keys $insts_after] {
        if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [dict get $insts_after $name]} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set dirty [$net getName] 1
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set dirty $name 1
        }
    }
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set dirty_count [dict size $dirty]
    puts "eco: $dirty_count nets to route again"
    global_route -end_incremental -congestion_report_file $out/congestion.rpt

    set start [clock seconds]
    detailed_route -droute_end_iter $route_iterations -output_drc $out/drc.rpt -verbose 1
    step_time detailed_route $start

    set_case_analysis 0 $scan_enable
    extract_both $out/extracted_after.spef
    timing_line repaired
    puts $summary "# extracted, after repair"
    write_figures $summary $corners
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

set violations 0
if {[file exists $out/drc.rpt]} {
    set handle [open $out/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $out/antennas.txt]
puts $summary [format "%-28s %d" rerouted_nets $dirty_count]
puts $summary [format "%-28s %d" drc_violations $violations]
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
puts [exec cat $out/summary.txt]

# As in the route stage, open nets stop the flow, and markers go on to the
# sign-off checks
if {![design_is_routed]} {
    write_db $out/failed.odb
    error "eco: the design has unrouted nets"
}
if {$violations || $antennas} {
    puts "eco: WARNING $violations violations and $antennas antenna violations remain"
}
write_db $out/$design.odb

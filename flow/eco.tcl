# ============================================================================
# eco.tcl : extracted timing and hold repair on the routed database
# ============================================================================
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

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Each corner reads the parasitics of its own, as sign-off does
set start [clock seconds]
exec openroad -threads $route_threads -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
set spef_file $out/extracted.spef
foreach corner $corners {
    read_spef -corner $corner $spef_file
}
step_time extraction $start
timing_line extracted

set summary [open $out/summary.txt w]
puts $summary "# extracted, before repair"
write_figures $summary $corners

# ----------------------------------------------------------------------------
# Hold repair by threshold voltage
# ----------------------------------------------------------------------------
# Buffers would need new wires, and an incremental detailed route here took up
# the whole design again. Instead, each logic cell on a failing hold path
# moves one Vt slower (SLVT to LVT, LVT to RVT). The three flavours share
# their layout apart from the implant, so the wires stay as they are. A cell
# moves only while its setup slack stays above the margin.
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
        }
    }
    return NULL
}

set swapped 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count $eco_hold_paths -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]

    # The paths are read in full before any swap, which renews the timing.
    # A path's pins run back from its endpoint, and past the launching
    # register or macro they belong to the clock tree, which stays as it is.
    set candidates [dict create]
    foreach end $ends {
        set pins [lrange [[$end path] pins] 1 end]
        foreach pin $pins {
            set cell [$pin instance]
            if {$cell eq "NULL"} {
                break
            }
            set master [[sta::sta_to_db_inst $cell] getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                break
            }
            if {[get_property $pin direction] eq "output"} {
                dict set candidates $pin [sta::sta_to_db_inst $cell]
            }
        }
    }

    set moved 0
    dict for {pin inst} $candidates {
        set master [$inst getMaster]
        set slower [slower_master [$master getName]]
        if {$slower eq "NULL" || [get_property $pin slack_max] < $eco_swap_setup_margin} {
            continue
        }
        # A slower cell on a large load can cost far more than its margin
        set faster $master
        $inst swapMaster $slower
        if {[get_property $pin slack_max] < $eco_swap_setup_margin / 2.0} {
            $inst swapMaster $faster
            continue
        }
        incr moved
    }
    incr swapped $moved

    # After a swap this session's slack read far from a new session's
    # (-530 ps against +9 ps), so the parasitics are read again
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
    puts "eco: round $round, [llength $ends] hold endpoints below zero, $moved cells moved to a slower Vt"
    if {!$moved} {
        break
    }
}
timing_line vt_swapped
puts $summary "# after the Vt swap, same wires"
write_figures $summary $corners
puts $summary [format "%-28s %d" vt_swapped_cells $swapped]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

close $summary
puts [exec cat $out/summary.txt]

write_db $out/$design.odb

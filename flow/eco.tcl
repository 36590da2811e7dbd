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
# Setup repair by threshold voltage
# ----------------------------------------------------------------------------
# An endpoint below the setup margin at SS has the logic cells of its worst
# path moved one Vt faster (RVT to LVT, LVT to SLVT), as long as hold through
# each cell keeps the hold margin. The wires stay as they are. Run f9 ended
# global route 9.3 ps short on the paths from a heap's first address into its
# level 3 entries, and this stage is the last before sign-off that can win
# time back without new wires. Where every endpoint has the margin, nothing
# moves.
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
        }
    }
    return NULL
}

set setup_swapped 0
for {set round 0} {$round < $eco_setup_rounds && $setup_swapped < $eco_setup_swap_limit} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $eco_setup_paths -endpoint_path_count 1 \
        -slack_max $eco_setup_margin -sort_by_slack]
    if {![llength $ends]} {
        break
    }
    set candidates [dict create]
    foreach end $ends {
        foreach pin [lrange [[$end path] pins] 1 end] {
            set cell [$pin instance]
            if {$cell eq "NULL"} {
                break
            }
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                break
            }
            if {[get_property $pin direction] eq "output"} {
                dict set candidates [$inst getName] [list $inst $pin]
            }
        }
    }
    set moved 0
    dict for {name entry} $candidates {
        lassign $entry inst pin
        set master [$inst getMaster]
        set faster [faster_master [$master getName]]
        if {$faster eq "NULL" || $setup_swapped >= $eco_setup_swap_limit} {
            continue
        }
        $inst swapMaster $faster
        if {[get_property $pin slack_min] < $eco_hold_margin} {
            $inst swapMaster $master
            continue
        }
        incr moved
        incr setup_swapped
    }
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
    puts "eco: setup round $round, [llength $ends] setup endpoints below the margin, $moved cells moved to a faster Vt"
    if {!$moved} {
        break
    }
}
timing_line setup_swapped
puts $summary "# after the setup Vt swap, same wires"
write_figures $summary $corners
puts $summary [format "%-28s %d" vt_faster_cells $setup_swapped]

# ----------------------------------------------------------------------------
# Hold repair by threshold voltage
# ----------------------------------------------------------------------------
# Each logic cell on a failing hold path moves one Vt slower (SLVT to LVT,
# LVT to RVT). The three flavours share their layout apart from the implant,
# so the wires stay as they are. A cell moves only while its setup slack stays
# above the margin.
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
        -slack_max $eco_hold_margin -sort_by_slack]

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
    puts "eco: round $round, [llength $ends] hold endpoints below the margin, $moved cells moved to a slower Vt"
    if {!$moved} {
        break
    }
}
timing_line vt_swapped
puts $summary "# after the Vt swap, same wires"
write_figures $summary $corners
puts $summary [format "%-28s %d" vt_swapped_cells $swapped]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# An endpoint still below the margin gets a delay cell in front of its pin, where
# setup at the pin keeps the swap margin. Only the nets of the new cells are
# routed again, and the stage extracts the new wires in a session of its own.
if {$eco_hold_buffers} {
    source flow/eco_route.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    eco_route_begin

    # A further round puts the next cell between the last one and the pin.
    # The new nets have no parasitics until the extraction below.
    set buffers 0
    for {set round 0} {$round < $eco_hold_buffer_rounds} {incr round} {
        # The pins are taken before any other timing query, which can leave
        # the path ends dangling
        set ends [find_timing_paths -path_delay min -group_path_count $eco_hold_paths -endpoint_path_count 1 \
            -slack_max $eco_hold_margin -sort_by_slack]
        set pins [lmap end $ends {$end pin}]
        set added 0
        foreach pin $pins {
            if {$buffers >= $eco_hold_buffer_limit} {
                break
            }
            if {[get_property $pin slack_max] < $eco_swap_setup_margin} {
                continue
            }
            insert_buffer -buffer_cell $eco_hold_buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name eco_hold_buffer_[incr buffers]
            incr added
        }
        puts "eco: round $round, [llength $ends] hold endpoints below the margin, $added delay cells"
        if {!$added} {
            break
        }
    }

    # Slew and capacitance on extracted parasitics. Global route's estimate
    # missed a few long nets, so design repair runs again here, and the nets
    # it buffers or whose drivers it sizes are routed with the delay cells.
    # Without the barred cells, repair buffered a long net with a delay cell
    set_dont_use [concat $dont_use *_ASAP7_75t_R *_ASAP7_75t_SL]
    repair_design -max_utilization 66 -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    set routed [eco_route_finish $out]
    set routed_db [dict get $routed database]
    dict unset routed database

    # extract.tcl reads the routed stage's database, so it is given a build
    # folder of its own that holds the buffered one
    set buffered $out/buffered
    file mkdir $buffered/route
    file copy -force $routed_db $buffered/route/$design.odb
    set start [clock seconds]
    exec env BUILD=$buffered openroad -threads $route_threads -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
    set spef_file $buffered/eco/extracted.spef
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
    step_time extraction $start
    timing_line hold_buffered

    puts $summary "# after the hold buffers, extracted again"
    write_figures $summary $corners
    puts $summary [format "%-28s %d" hold_buffers $buffers]
    dict for {key value} $routed {
        puts $summary [format "%-28s %d" $key $value]
    }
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

close $summary
puts [exec cat $out/summary.txt]

# With hold buffers, the database of this session lacks their wires, which
# the routing session wrote
if {$eco_hold_buffers} {
    file copy -force $routed_db $out/$design.odb
} else {
    write_db $out/$design.odb
}

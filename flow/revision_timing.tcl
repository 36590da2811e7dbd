# ============================================================================
# revision_timing.tcl : extracted timing and repair of the ECO cells
# ============================================================================
set corners {slow fast}
source flow/views.tcl

set out $build/revision
read_db $out/$design.odb
set block [ord::get_db_block]

set stage revision
source flow/repair_common.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::out/extract/eco/extracted.spef
    }
}
read_parasitics
timing_line extracted

# ----------------------------------------------------------------------------
# Repair of the new cells
# ----------------------------------------------------------------------------
# A new gate with negative setup slack at SS moves to a faster Vt. The three
# flavours share their layout, so the wires stay as they are.
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
        }
    }
    return NULL
}

set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_patch_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

set resized 0
for {set round 0} {$round < 2} {incr round} {
    set swaps 0
    foreach inst $new_cells {
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        set faster [faster_master [[$inst getMaster] getName]]
        if {$slack < 0 && $faster ne "NULL"} {
            $inst swapMaster $faster
            incr swaps
        }
    }
    incr resized $swaps
    if {!$swaps} {
        break
    }
    read_parasitics
}

# An endpoint that still misses setup has the logic cells of its worst path
# moved to a faster Vt, old cells too, as long as hold through each cell keeps
# the margin of the ECO stage. A swap changes no wire and no placement.
set path_swaps 0
for {set round 0} {$round < 3 && $path_swaps < $revision_path_swap_limit} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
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
    set swaps 0
    dict for {name entry} $candidates {
        lassign $entry inst pin
        set faster [faster_master [[$inst getMaster] getName]]
        if {$faster eq "NULL" || $path_swaps >= $revision_path_swap_limit} {
            continue
        }
        set master [$inst getMaster]
        $inst swapMaster $faster
        if {[get_property $pin slack_min] < $eco_hold_margin} {
            $inst swapMaster $master
            continue
        }
        incr swaps
        incr path_swaps
    }
    puts "revision: round $round, [llength $ends] setup endpoints below zero, $swaps cells moved to a faster Vt"
    if {!$swaps} {
        break
    }
    read_parasitics
}
incr resized $path_swaps

# A new cell whose net has a pin over the slew limit on the extracted wires
# moves to a faster Vt, which drives the same wire harder. In the revision of
# commit 3e9e3e4, an isolation buffer (BUFx4f) drove 166 um of wire to a new
# gate at 345.5 ps against the limit of 320 ps, where placement parasitics
# had read no pin over it.
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
    report_check_types -max_slew -violators > $out/slew_check.txt
    set handle [open $out/slew_check.txt]
    set drivers [dict create]
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> cell_name pin_name]} {
            continue
        }
        set pin [get_pins $cell_name/$pin_name]
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [sta::sta_to_db_inst [$driver instance]]
                if {[string match eco_patch_* [$inst getName]]} {
                    dict set drivers [$inst getName] $inst
                }
            }
        }
    }
    close $handle
    set swaps 0
    dict for {name inst} $drivers {
        set faster [faster_master [[$inst getMaster] getName]]
        if {$faster ne "NULL"} {
            $inst swapMaster $faster
            incr swaps
        }
    }
    puts "revision: slew round $round, [dict size $drivers] new drivers of pins over the limit, $swaps moved to a faster Vt"
    incr slew_swaps $swaps
    if {!$swaps} {
        break
    }
    read_parasitics
}
incr resized $slew_swaps
timing_line repaired
if {$resized} {
    write_db $out/$design.odb
}

# ----------------------------------------------------------------------------
# Figures and reports
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt a]
puts $summary [format "%-28s %d" cells_resized $resized]
puts $summary [format "%-28s %d" path_cells_resized $path_swaps]
puts $summary "# extracted timing"
write_figures $summary $corners
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco_patch_*]] \
    -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1 > $out/patch_setup_paths.txt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells eco_patch_*]] \
    -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1 > $out/patch_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
puts [exec cat $out/summary.txt]

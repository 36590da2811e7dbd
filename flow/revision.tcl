# ============================================================================
# revision.tcl : ECO revision on the base revision's routed database
# ============================================================================
# The stage runs twice. REVISION_STEP=place applies the computed patch,
# places the new cells and sizes them on placement parasitics, and writes the
# result as a patch of its own (sized.tcl) with the places of the new cells.
# REVISION_STEP=route applies that patch to the start database again and
# routes the touched nets. The route step reads no Liberty, because the
# router runs beside it in a session of its own and the two must fit in
# memory together.
set step $::env(REVISION_STEP)
if {$step eq "place"} {
    set corners {slow fast}
    source flow/views.tcl
} else {
    source flow/settings.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    set build $::env(BUILD)
}
read_db $::env(ECO_START)

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $build/revision
file mkdir $out

source flow/eco_route.tcl
set route_threads $threads
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The netlists escape the brackets of flattened names, the database may not
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new name takes the style of the database
set bracket_style plain
foreach inst [$block getInsts] {
    if {[string match {*\\\[*} [$inst getName]]} {
        set bracket_style escaped
        break
    }
}

proc new_name {name} {
    return [expr {$::bracket_style eq "escaped" ? [escaped $name] : $name}]
}

proc patch_net {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        if {![string match eco_patch_* $name]} {
            error "revision: net $name is not in the database"
        }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
if {$step eq "place"} {
    source $out/patch.tcl
    set start_pins [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            dict set start_pins [$inst getName] [lindex [eco_instance_state $inst] 1]
        }
    }
    set start_net_names [lmap net [$block getNets] {$net getName}]
} else {
    source $out/sized.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    eco_route_begin
}

set added {}
foreach entry $eco_patch_added {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "revision: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [new_name $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend added $inst
}

foreach entry $eco_patch_reconnect {
    lassign $entry name pin net
    set inst [find_inst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
        error "revision: pin $name/$pin is not in the database"
    }
    $iterm disconnect
    $iterm connect [patch_net $net]
}

# Gates left without loads go last, with the nets that only they used
foreach name $eco_patch_removed {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "revision: gate $name to remove is not in the database"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

puts "revision: [llength $eco_patch_removed] gates removed, [llength $added] cells added,\
    [llength $eco_patch_reconnect] pins reconnected"

# ----------------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------------
# The route step finds these connections in the sized patch.
if {$step eq "place"} {
    # The new flops share the clock leaf and scan enable of a merge flop on a
    # core_clk chain and follow it in that chain. Every flop inverts the shifted
    # bit, so two more keep the chain's polarity.
    set flops [lmap name $eco_patch_flops {find_inst [new_name $name]}]
    set anchor_names {}
    foreach inst [$block getInsts] {
        if {[string match merge.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
            lappend anchor_names [$inst getName]
        }
    }
    set anchor_names [lsort [lsearch -all -inline -not -regexp [lsort $anchor_names] {first_heap}]]
    if {![llength $anchor_names]} {
        error "revision: no merge flop with a scan input"
    }

    # The chain of a flop is found by following SI back to its scan_chainN_in net
    proc chain_of {inst} {
        set net [[$inst findITerm SI] getNet]
        for {set steps 0} {$steps < 100000} {incr steps} {
            if {[regexp {^scan_chain(\d+)_in$} [$net getName] -> chain]} {
                return $chain
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                return -1
            }
            # Through delay cells and buffers to the flop before
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {[$driver findITerm SI] ne "NULL"} {
                set net [[$driver findITerm SI] getNet]
            } elseif {[llength $inputs] == 1} {
                set net [lindex $inputs 0]
            } else {
                return -1
            }
        }
        return -1
    }

    # The anchor is the first merge flop whose QN drives the next SI directly
    lassign [dict get $chain_domains core_clk] first_chain last_chain
    set anchor NULL
    foreach name $anchor_names {
        set candidate [$block findInst $name]
        set loads {}
        foreach iterm [[[$candidate findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $iterm
            }
        }
        set chain [chain_of $candidate]
        if {[llength $loads] == 1 && $chain >= $first_chain && $chain <= $last_chain} {
            set anchor $candidate
            set next_si [lindex $loads 0]
            break
        }
    }
    if {$anchor eq "NULL"} {
        error "revision: no merge flop drives the next scan input of a core_clk chain directly"
    }
    set clock_net  [[$anchor findITerm CLK] getNet]
    set enable_net [[$anchor findITerm SE] getNet]
    set chain_net  [[$anchor findITerm QN] getNet]
    $next_si disconnect
    set previous $chain_net
    foreach flop $flops {
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $next_si connect $previous
    puts "revision: new flops on [$clock_net getName], scan chain $chain after [$anchor getName]"
}

# ----------------------------------------------------------------------------
# First placement of the new cells
# ----------------------------------------------------------------------------
if {$step eq "route"} {
    foreach entry $eco_patch_places {
        lassign $entry name x y orient
        set inst [find_inst [new_name $name]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
} else {
    # Each new cell starts at the connected standard cell nearest to the middle
    # of the cells that drive its inputs and load its outputs, so that it never
    # lands on a macro, and the detailed placer moves it to a free site nearby.
    # The other loads of an input net are left out: on a long net they would
    # pull a gate away from its own loads.
    set pending [concat $added]
    for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
        set left {}
        foreach inst $pending {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || $net eq $clock_net || $net eq $enable_net} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                        continue
                    }
                    if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}
                            && ![[$neighbour getMaster] isBlock]} {
                        lappend points [center $neighbour]
                    }
                }
            }
            if {![llength $points]} {
                lappend left $inst
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            set nearest [lindex [lsort -integer -index 0 [lmap point $points {
                list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
            }]] 0]
            $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} {
        error "revision: [llength $pending] new cells have no placed neighbour"
    }

    # The first places see only the neighbours placed before them, so a gate
    # with one far input and its other neighbours still unplaced lands at the
    # far input, and its near inputs and its load then cross the die twice.
    # With every new cell placed, each one moves to the connected cell nearest
    # to the median of all its neighbours, the point of least Manhattan wire
    # for a single cell, which one far pin does not pull away.
    proc median {values} {
        set values [lsort -integer $values]
        set count  [llength $values]
        return [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2}]
    }
    for {set sweep 1} {$sweep <= 6} {incr sweep} {
        set moved 0
        foreach inst $added {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || $net eq $clock_net || $net eq $enable_net} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                        continue
                    }
                    if {$neighbour ne $inst && ![[$neighbour getMaster] isBlock]} {
                        lappend points [center $neighbour]
                    }
                }
            }
            set x [median [lmap point $points {lindex $point 0}]]
            set y [median [lmap point $points {lindex $point 1}]]
            set nearest [lindex [lsort -integer -index 0 [lmap point $points {
                list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
            }]] 0]
            if {[lrange $nearest 1 2] ne [$inst getLocation]} {
                incr moved
            }
            $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
        }
        puts "revision: placement sweep $sweep moved $moved new cells"
        if {!$moved} {
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# The place step's database is not kept, so every filler goes there and the
# new cells and their buffers may take any free site. The route step clears
# the fillers around each new cell, three microns to each side and four rows
# up and down, which leaves the placer room without opening the rows.
set fillers 0
if {$step eq "place"} {
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
} else {
    set filler_clearance_x 3.0
    set filler_clearance_y 1.08
    set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach_x  [expr {int($filler_clearance_x * $dbu)}]
    set reach_y  [expr {int($filler_clearance_y * $dbu)}]
    set bucket   [expr {10 * $dbu}]
    set boxes    [dict create]
    foreach inst $added {
        lassign [center $inst] x y
        set box [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
        lassign $box x0 y0 x1 y1
        for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
            for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
                dict lappend boxes $column,$row $box
            }
        }
    }
    set fillers 0
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [center $inst] x y
        set key [expr {$x / $bucket}],[expr {$y / $bucket}]
        if {![dict exists $boxes $key]} {
            continue
        }
        foreach box [dict get $boxes $key] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                odb::dbInst_destroy $inst
                incr fillers
                break
            }
        }
    }
}
puts "revision: $fillers fillers removed"

# ----------------------------------------------------------------------------
# Sizing of the new cells
# ----------------------------------------------------------------------------
# The patch comes at the sizes of the synthesis, which drive the long wires
# of the merge tree too slowly. The resizer works on placement parasitics
# with every start cell and every net that reaches a start cell's input held
# as dont_touch, so that it sizes the new cells, moves them to a faster Vt
# and buffers only nets among them.
if {$step eq "place"} {
    proc legalize_new_cells {} {
        set locked {}
        foreach inst [$::block getInsts] {
            if {[dict exists $::start_pins [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set failed [catch {detailed_placement} message]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {$failed} {
            error "revision: detailed_placement failed: $message"
        }
    }

    legalize_new_cells
    set ::clock_tree_built 1
    read_sdc $sdc_file
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set stage revision
    source flow/repair_common.tcl
    timing_line placed

    proc hold_start_cells {flag} {
        foreach inst [$::block getInsts] {
            $inst setDoNotTouch [expr {$flag && [dict exists $::start_pins [$inst getName]]}]
        }
        foreach net [$::block getNets] {
            set held [expr {$flag && [llength [$net getBTerms]] > 0}]
            foreach iterm [$net getITerms] {
                if {$held} {
                    break
                }
                set held [expr {$flag && [$iterm isInputSignal] && [dict exists $::start_pins [[$iterm getInst] getName]]}]
            }
            $net setDoNotTouch $held
        }
    }

    # The margin covers the step from placement to extracted parasitics of
    # the touched nets
    set patch_setup_margin 30

    # A start net that now also drives new cells carries their wires, which
    # slows its own paths. Where its driver has less setup slack than the
    # margin and a new cell stands more than the reach below away from it,
    # the new cells get a buffer of their own beside the driver. A start net
    # is held in the repair below, so one whose new loads stand further than
    # the long reach gets the buffer whatever its slack: its driver was sized
    # for its old loads, and in the revision of commit d699639 an AOI21x1 in
    # the west band drove a new gate 166 um away at 443 ps of slew and 35 fF,
    # over the limits of 320 ps and 23 fF. The buffer's own net is new, so
    # the repair may buffer it along the way.
    #
    # The repair reads that net on placement parasitics and left it whole in
    # the revision of commit 756c18f: a BUFx4f drove 166 um from the west
    # band, and the routed and extracted net had 336 ps of slew at its far
    # pin against the limit of 320 ps. A net whose new loads stand further
    # than the repeat reach therefore gets a repeater half way between the
    # buffer and the loads' median, so that each half carries about a
    # quarter of the wire delay.
    set isolation_reach        15.0
    set isolation_long_reach   50.0
    set isolation_repeat_reach 100.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set isolated 0
    set repeated 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![dict exists $start_pins [$inst getName]]
                    && ![[$inst getMaster] isSequential]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || ![llength $loads] || ![dict exists $start_pins [[$driver getInst] getName]]} {
            continue
        }
        lassign [center [$driver getInst]] x y
        set distance 0
        foreach iterm $loads {
            lassign [center [$iterm getInst]] load_x load_y
            set distance [expr {max($distance, abs($load_x - $x) + abs($load_y - $y))}]
        }
        if {$distance <= $isolation_reach * $dbu} {
            continue
        }
        set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {[get_property $driver_pin slack_max] >= $patch_setup_margin
                && $distance <= $isolation_long_reach * $dbu} {
            continue
        }
        incr isolated
        set load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $load_pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_patch_buffer_$isolated -net_name eco_patch_buffer_${isolated}_net
        if {$distance > $isolation_repeat_reach * $dbu} {
            incr repeated
            set load_xs {}
            set load_ys {}
            foreach iterm $loads {
                lassign [center [$iterm getInst]] load_x load_y
                lappend load_xs $load_x
                lappend load_ys $load_y
            }
            set mid_x [expr {($x + [median $load_xs]) / 2.0 / $dbu}]
            set mid_y [expr {($y + [median $load_ys]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $load_pins \
                -location [list $mid_x $mid_y] \
                -buffer_name eco_patch_repeater_$repeated -net_name eco_patch_repeater_${repeated}_net
            puts [format "revision: repeater %d at (%.1f, %.1f) um, loads up to %.1f um from the driver" \
                $repeated $mid_x $mid_y [expr {double($distance) / $dbu}]]
        }
    }
    puts "revision: $isolated start nets buffered towards new cells, $repeated with a repeater"
    legalize_new_cells
    estimate_parasitics -placement
    timing_line buffered

    # A pin swap or a clone would reconnect a pin on a held net, which stops
    # the resizer (ODB-0372), so both stay off
    hold_start_cells 1
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $patch_setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    hold_start_cells 0
    legalize_new_cells
    estimate_parasitics -placement
    timing_line sized

    # ------------------------------------------------------------------------
    # Sized patch
    # ------------------------------------------------------------------------
    # New cells that the resizer made take names of the patch, and so do
    # their new nets
    set start_nets [dict create]
    foreach name $start_net_names {
        dict set start_nets $name 1
    }
    set renamed [dict create]
    proc patch_name {name {suffix ""}} {
        set plain [string map {\\[ [ \\] ]} $name]
        if {[string match eco_patch_* $name] || [lsearch -exact $::eco_patch_flops $plain] >= 0} {
            return $plain
        }
        if {![dict exists $::renamed $name]} {
            dict set ::renamed $name eco_patch_repair_[expr {[dict size $::renamed] + 1}]$suffix
        }
        return [dict get $::renamed $name]
    }
    proc patch_net_name {name} {
        if {[dict exists $::start_nets $name] || [string match eco_patch_* $name]} {
            return [string map {\\[ [ \\] ]} $name]
        }
        return [patch_name $name _net]
    }

    set new_cells {}
    set reconnected {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set pins [lindex [eco_instance_state $inst] 1]
        if {![dict exists $start_pins $name]} {
            lappend new_cells $inst
            continue
        }
        set before [dict get $start_pins $name]
        dict for {pin net} $pins {
            if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
                lappend reconnected [list [string map {\\[ [ \\] ]} $name] $pin [patch_net_name $net]]
            }
        }
        dict for {pin net} $before {
            if {![dict exists $pins $pin]} {
                error "revision: pin $name/$pin lost its net in the sizing"
            }
        }
    }

    set handle [open $out/sized.tcl w]
    puts $handle "# Generated by flow/revision.tcl from $out/patch.tcl, sized on placement parasitics"
    puts $handle "set eco_patch_removed \{"
    foreach name $eco_patch_removed {
        puts $handle "    [list $name]"
    }
    puts $handle "\}"
    puts $handle "set eco_patch_added \{"
    foreach inst $new_cells {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [patch_net_name [$net getName]]
            }
        }
        puts $handle "    [list [list [patch_name [$inst getName]] [[$inst getMaster] getName] $pins]]"
    }
    puts $handle "\}"
    puts $handle "set eco_patch_reconnect \{"
    foreach entry $reconnected {
        puts $handle "    [list $entry]"
    }
    puts $handle "\}"
    puts $handle "set eco_patch_places \{"
    foreach inst $new_cells {
        puts $handle "    [list [list [patch_name [$inst getName]] {*}[$inst getLocation] [$inst getOrient]]]"
    }
    puts $handle "\}"
    close $handle

    # ------------------------------------------------------------------------
    # Figures on placement parasitics
    # ------------------------------------------------------------------------
    set through [get_pins -of_objects [lmap inst $new_cells {sta::find_instance [$inst getName]}]]
    set summary [open $out/placed.txt w]
    puts $summary "# ECO revision on $::env(ECO_START), placement parasitics"
    puts $summary [format "%-28s %d" cells_added [llength $new_cells]]
    puts $summary [format "%-28s %d" isolation_buffers $isolated]
    puts $summary [format "%-28s %d" isolation_repeaters $repeated]
    puts $summary [format "%-28s %d" repair_cells [llength [lsearch -all [dict values $renamed] {*_repair_*[0-9]}]]]
    foreach {side scene check} {max slow setup min fast hold} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -through $through \
            -group_path_count 1 -endpoint_path_count 1] 0]
        puts $summary [format "%-28s %.1f" patch_${scene}_${check}_ps [get_property $path slack]]
    }
    write_figures $summary $corners
    close $summary
    report_checks -path_delay max -scenes slow -through $through -group_path_count 20 -endpoint_path_count 1 \
        -format summary -digits 1 > $out/placed_setup_paths.txt
    report_checks -path_delay min -scenes fast -through $through -group_path_count 20 -endpoint_path_count 1 \
        -format summary -digits 1 > $out/placed_hold_paths.txt
    report_checks -path_delay max -scenes slow -through $through -fields {slew cap fanout} -digits 1 \
        > $out/placed_worst_path.txt
    write_db $out/sized.odb
    puts [exec cat $out/placed.txt]
}

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------
if {$step eq "route"} {
    set ::env(ECO_ROUTE_FREE_MARGIN) $revision_free_margin
    set routed [eco_route_finish $out]
    file copy -force [dict get $routed database] $out/$design.odb
    dict unset routed database

    set summary [open $out/summary.txt w]
    puts $summary "# ECO revision on $::env(ECO_START)"
    puts $summary [format "%-28s %d" cells_added [llength $added]]
    puts $summary [format "%-28s %d" cells_removed [llength $eco_patch_removed]]
    puts $summary [format "%-28s %d" pins_reconnected [llength $eco_patch_reconnect]]
    puts $summary [format "%-28s %d" fillers_removed $fillers]
    dict for {key value} $routed {
        puts $summary [format "%-28s %d" $key $value]
    }
    close $summary

    # Extraction. extract.tcl reads the route stage's database and writes
    # into the eco stage's folder, so it runs in a folder of its own that
    # points here.
    set extract $out/extract
    file mkdir $extract
    file delete $extract/route
    file link -symbolic $extract/route [file normalize $out]
    exec env BUILD=$extract openroad -threads $threads -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
}

# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
source flow/settings.tcl

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {item passed detail} {
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set measured [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
set target   [expr {100 * $utilization}]
result utilization [expr {abs($measured - $target) <= $utilization_margin}] \
    [format "%.1f%% against %.0f%% +- %.0f" $measured $target $utilization_margin]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro lies in the core on the manufacturing grid, overlaps no other
# and is fixed. Sixteen stand on the south core edge.
set grid [expr {round([$tech getManufacturingGrid])}]
set legal 1
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box yMin] < [$core yMin] || [$box xMin] % $grid || [$box yMin] % $grid
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal 0
        puts "  [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) [$inst getPlacementStatus]"
    }
    foreach other $macros {
        set next [$other getBBox]
        set dx [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
        set dy [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
        if {$other ne $inst && $dx > 0 && $dy > 0} {
            set legal 0
            puts "  [$inst getName] overlaps [$other getName]"
        }
    }
}
result macro_legal $legal "[llength $macros] macros"

set bottom_row {}
foreach inst $macros {
    if {[[$inst getBBox] yMin] == [$core yMin]} {
        lappend bottom_row [list [[$inst getBBox] xMin] $inst]
    }
}
set bottom_row [lmap entry [lsort -integer -index 0 $bottom_row] {lindex $entry 1}]
result macro_south [expr {[llength $bottom_row] == 16}] "[llength $bottom_row] macros on the south core edge, 16 expected"

# Along the south edge the macros pair up west to east, MY then R0
set facing 1
set widths {}
for {set i 0} {$i < [llength $bottom_row]} {incr i} {
    set inst [lindex $bottom_row $i]
    set wanted [expr {$i % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
        set facing 0
        puts "  [$inst getName] is [$inst getOrient], $wanted expected"
    }
    if {$i % 2} {
        set west [lindex $bottom_row [expr {$i - 1}]]
        lappend widths [format %.2f [um [expr {[[$inst getBBox] xMin] - [[$west getBBox] xMax]}]]]
    }
}

# A stacked macro keeps the orientation of the one under it
foreach inst $macros {
    if {$inst in $bottom_row} {
        continue
    }
    set box [$inst getBBox]
    foreach other $macros {
        if {[[$other getBBox] yMax] == [$box yMin] && [[$other getBBox] xMin] == [$box xMin]
            && [$other getOrient] ne [$inst getOrient]} {
            set facing 0
            puts "  [$inst getName] is [$inst getOrient] above a [$other getOrient] macro"
        }
    }
}
result orientation $facing "pin channels [join $widths {, }] um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each pin channel between facing macros is covered by a placement blockage.
# Global placement leaves a few stray cells in a channel, so cells without a
# macro pin may take at most 1% of its area. Buffers and inverters on macro
# pins may stand there.
proc pin_buffer {inst} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

set channels {}
for {set i 0} {$i < [llength $bottom_row] - 1} {incr i 2} {
    set west [lindex $bottom_row $i]
    set east [lindex $bottom_row [expr {$i + 1}]]
    lappend channels [list [[$west getBBox] xMax] [$core yMin] [[$east getBBox] xMin] \
        [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}] [$west getName] [$east getName]]
}

set uncovered 0
set stray [lrepeat [llength $channels] 0.0]
foreach channel $channels {
    lassign $channel x0 y0 x1 y1 west east
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
            set found 1
        }
    }
    if {!$found} {
        incr uncovered
        puts "  no blockage between $west and $east"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set i 0} {$i < [llength $channels]} {incr i} {
        lassign [lindex $channels $i] x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && ![pin_buffer $inst]} {
            lset stray $i [expr {[lindex $stray $i] + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
}
set worst 0.0
for {set i 0} {$i < [llength $channels]} {incr i} {
    lassign [lindex $channels $i] x0 y0 x1 y1
    set share [expr {100 * [lindex $stray $i] / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
    set worst [expr {max($worst, $share)}]
}
result keep_out [expr {$uncovered == 0 && $worst <= 1.0}] \
    [format "%d of %d channels without a blockage, at most %.2f%% of a channel taken by other cells" \
        $uncovered [llength $channels] $worst]

# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------
set expected [dict create]
set order {}
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} {
        continue
    }
    lassign [split $line ,] edge position port
    dict set expected $port $edge
    if {$edge eq "north"} {
        lappend order $port
    }
}
close $table

set misplaced 0
set positions [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side east
    }
    if {![dict exists $expected $port] || [dict get $expected $port] ne $side} {
        incr misplaced
        puts "  $port is on the $side edge"
    }
    dict set positions $port [$box xMin]
}
result pin_side [expr {$misplaced == 0}] "[dict size $positions] pins, $misplaced off their edge"

set previous -1
set out_of_order 0
foreach port $order {
    if {[dict exists $positions $port]} {
        if {[dict get $positions $port] <= $previous} {
            incr out_of_order
        }
        set previous [dict get $positions $port]
    }
}
result pin_order [expr {$out_of_order == 0}] "$out_of_order north pins out of the hub order"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals, clocks and signal pins stay on M1 to M7, in the settings and in the
# layer range that the placed database carries for the router. M8 and M9 are
# left to the grid.
set bottom_signal [[$tech findLayer M1] getRoutingLevel]
set top_signal    [[$tech findLayer M7] getRoutingLevel]
proc signal_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        return 0
    }
    set level [$layer getRoutingLevel]
    return [expr {$level >= $::bottom_signal && $level <= $::top_signal}]
}

set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high
            }
        }
    }
}

set wrong_settings {}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    if {![regexp {^(M\d)-(M\d)$} $range -> low top] || ![signal_level $low] || ![signal_level $top]} {
        lappend wrong_settings "$name $range"
    }
}
foreach name {north_pin_layer west_pin_layer} {
    if {![signal_level [set $name]]} {
        lappend wrong_settings "$name [set $name]"
    }
}

proc routing_name {level} {
    set layer [$::tech findRoutingLayer $level]
    return [expr {$layer eq "NULL" ? "level $level" : [$layer getName]}]
}
set database_low  [$block getMinRoutingLayer]
set database_high [$block getMaxRoutingLayer]
set database_range "[routing_name $database_low]-[routing_name $database_high]"
if {$database_low < $bottom_signal || $database_high > $top_signal || $database_high < $database_low} {
    lappend wrong_settings "database range $database_range"
}
foreach item $wrong_settings {
    puts "  $item is outside M1 to M7"
}
result routing_layers [expr {$high == 0 && ![llength $wrong_settings]}] \
    "signals $signal_layers, clocks $clock_layers, database $database_range, $high signal pins above M7"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
set pinned {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pinned $name:[[$box getTechLayer] getName]
                }
            }
        }
    }
}
set pinned [lsort -unique $pinned]
result supplies [expr {$unconnected == 0 && $pinned eq {VDD:M9 VSS:M9}}] \
    "$unconnected supply pins unconnected, block pins [join $pinned {, }]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every register is a scan flop whose SE is reached from the scan_en port
# through buffers only.
proc driven_from_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set flops 0
set plain 0
set loose 0
set checked [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain
    } elseif {[string match SDF* $name]} {
        incr flops
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL"} {
            incr loose
            continue
        }
        set key [$net getName]
        if {![dict exists $checked $key]} {
            dict set checked $key [driven_from_port $net scan_en]
        }
        if {![dict get $checked $key]} {
            incr loose
        }
    }
}
set chain_ports 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] ne "NULL"} {
            incr chain_ports
        }
    }
}
result scan_flops [expr {$plain == 0 && $loose == 0 && $flops > 0 && $chain_ports == 2 * $scan_chains}] \
    "$flops scan flops, $plain plain flops, $loose SE pins not on scan_en, $chain_ports of [expr {2 * $scan_chains}] chain ports"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SI pins, repeaters
# allowed between flops, and must end on its own scan_out port. The last
# chain holds the fabric_clk flops and the others the core_clk flops.
source scripts/scan_trace.tcl

set fabric_chain [expr {$scan_chains - 1}]
set sync_first_stage {*.first_stage*}
set balance_margin 10.0

set broken 0
set lengths {}
set on_chain [dict create]
set mixed 0
set sync_ends 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set trace [trace_chain $block $chain]
    set chain_flops [dict get $trace flops]
    lappend lengths [llength $chain_flops]
    if {[dict get $trace end] ne "scan_out\[$chain\]"} {
        incr broken
        puts "  chain $chain stops after [llength $chain_flops] flops: [dict get $trace end]"
    }

    set wanted [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
    set strangers 0
    foreach flop $chain_flops {
        dict incr on_chain [$flop getName]
        if {[flop_clock $flop] ne $wanted} {
            incr strangers
        }
    }
    if {$strangers} {
        incr mixed
        puts "  chain $chain: $strangers flops not clocked by $wanted"
    }

    if {[llength $chain_flops] && [string match $sync_first_stage [[lindex $chain_flops end] getName]]} {
        incr sync_ends
        puts "  chain $chain ends on the synchronizer stage [[lindex $chain_flops end] getName]"
    }
}
result scan_chains [expr {$broken == 0}] \
    "$broken of $scan_chains chains not whole from scan_in to scan_out, lengths [join $lengths {, }]"

set missing 0
set repeated 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set count [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
    if {$count == 0} {
        incr missing
    } elseif {$count > 1} {
        incr repeated
    }
}
result scan_coverage [expr {$missing == 0 && $repeated == 0}] \
    "$missing scan flops on no chain, $repeated on more than one"

result scan_domains [expr {$mixed == 0}] \
    "$mixed chains with a flop of the wrong clock, chain $fabric_chain fabric_clk, the rest core_clk"

set core_lengths [lrange $lengths 0 [expr {$fabric_chain - 1}]]
set mean  [expr {double([tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
set worst 0.0
foreach length $core_lengths {
    set worst [expr {max($worst, $mean > 0 ? 100 * abs($length - $mean) / $mean : 100.0)}]
}
result scan_balance [expr {$worst <= $balance_margin}] \
    [format "core chains within %.1f%% of their mean of %.1f flops, %.0f%% allowed" $worst $mean $balance_margin]

result scan_chain_end [expr {$sync_ends == 0}] \
    "$sync_ends chains end on a synchronizer first stage"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"

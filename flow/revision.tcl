# ============================================================================
# revision.tcl : ECO revision on the base revision's routed database
# ============================================================================
# The session reads no Liberty, because the router runs beside it in a
# session of its own and the two must fit in memory together. Timing and the
# repair of the new cells follow on the routed database (revision_timing.tcl).
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(ECO_START)

set build $::env(BUILD)
set block [ord::get_db_block]
set db    [ord::get_db]
set out   $build/revision
file mkdir $out

source flow/eco_route.tcl
set route_threads $threads
set stage_start [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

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
source $out/patch.tcl
eco_route_begin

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
# The new flops share the clock leaf and scan enable of a merge flop on a
# core_clk chain and follow it in that chain. Every flop inverts the shifted
# bit, so two more keep the chain's polarity.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# ----------------------------------------------------------------------------
# First placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the connected standard cell nearest to the middle
# of its connections, so that it never lands on a macro, and the detailed
# placer moves it to a free site nearby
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

# Fillers give way around each new cell, three microns to each side and four
# rows up and down, which leaves the placer room without opening the rows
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
puts "revision: $fillers fillers removed"

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# extract.tcl reads the route stage's database and writes into the eco
# stage's folder, so it runs in a folder of its own that points here
set extract $out/extract
file mkdir $extract
file delete $extract/route
file link -symbolic $extract/route [file normalize $out]
exec env BUILD=$extract openroad -threads $threads -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr

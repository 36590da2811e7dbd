# ============================================================================
# feed_points.tcl : bump feed points on the M9 straps
# ============================================================================
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(FEED_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# The chip's bumps stand on an array of the grid settings' pitch centred on
# the core, and the two rails alternate like a checkerboard, with VDD on the
# corner sites. This is the array that the floorplan drop check uses.
set strap_layer    M9
set points_a_strap 4

set columns  [expr {int([$core dx] / double($dbu) / $bump_pitch)}]
set rows     [expr {int([$core dy] / double($dbu) / $bump_pitch)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
if {$columns < 1 || $rows < 1} {
    error "feed_points: the core holds no bump site at a $bump_pitch um pitch"
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
# Shapes of each rail on the strap layer, from its wires and its block pins,
# in um as {x0 y0 x1 y1}
foreach net {VDD VSS} {
    set straps($net) {}
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        error "feed_points: no net $net"
    }
    set boxes {}
    foreach swire [$db_net getSWires] {
        lappend boxes {*}[$swire getWires]
    }
    foreach bterm [$db_net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $strap_layer} {
            continue
        }
        lappend straps($net) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]
    }
    set straps($net) [lsort -unique $straps($net)]
    if {![llength $straps($net)]} {
        error "feed_points: $net has no $strap_layer shape"
    }
}

# ----------------------------------------------------------------------------
# Points under each pad
# ----------------------------------------------------------------------------
# A strap counts for a pad when its centre line crosses the pad. The points
# are spread evenly along the part of the strap under the pad, so that the
# feed covers the pad's length of strap and not one strap width.
set bumps {}
set missing 0
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$centre_x + ($i - ($columns - 1) / 2.0) * $bump_pitch}]
        set y [expr {$centre_y + ($j - ($rows - 1) / 2.0) * $bump_pitch}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set pad [list [expr {$x - $bump_size / 2}] [expr {$y - $bump_size / 2}] \
                      [expr {$x + $bump_size / 2}] [expr {$y + $bump_size / 2}]]
        lassign $pad pad_x0 pad_y0 pad_x1 pad_y1

        set points {}
        set used 0
        foreach strap $straps($net) {
            lassign $strap x0 y0 x1 y1
            set vertical [expr {($x1 - $x0) < ($y1 - $y0)}]
            if {$vertical} {
                set middle [expr {($x0 + $x1) / 2}]
                set from   [expr {max($y0, $pad_y0)}]
                set to     [expr {min($y1, $pad_y1)}]
                set across [expr {$middle >= $pad_x0 && $middle <= $pad_x1}]
            } else {
                set middle [expr {($y0 + $y1) / 2}]
                set from   [expr {max($x0, $pad_x0)}]
                set to     [expr {min($x1, $pad_x1)}]
                set across [expr {$middle >= $pad_y0 && $middle <= $pad_y1}]
            }
            if {!$across || $to <= $from} {
                continue
            }
            incr used
            set step [expr {($to - $from) / $points_a_strap}]
            for {set k 0} {$k < $points_a_strap} {incr k} {
                set along [expr {$from + ($k + 0.5) * $step}]
                if {$vertical} {
                    lappend points [list $middle $along]
                } else {
                    lappend points [list $along $middle]
                }
            }
        }
        if {!$used} {
            incr missing
            puts "feed_points: no $net strap on $strap_layer under the bump at ([format %.3f $x], [format %.3f $y])"
        }
        lappend bumps [list $net $x $y $used $points]
    }
}
if {$missing} {
    error "feed_points: $missing bumps without a strap of their rail"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set core_size [format "%.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
foreach net {VDD VSS} {
    set count($net) 0
    set total($net) 0
}
foreach bump $bumps {
    lassign $bump net x y used points
    incr count($net)
    incr total($net) [llength $points]
}

set toml [open $::env(FEED_TOML) w]
puts $toml "# ============================================================================"
puts $toml "# power_sources.toml : bump feed points of the supply nets"
puts $toml "# ============================================================================"
puts $toml "# Generated by scripts/feed_points.tcl from the grid stage database"
puts $toml "# (make signoff/power_sources.toml), for a core of $core_size."
puts $toml "# Edit the generator, not this file."
puts $toml ""
puts $toml "\[power.sources\]"
foreach net {VDD VSS} {
    puts $toml "$net = \["
    foreach bump $bumps {
        lassign $bump rail x y used points
        if {$rail ne $net} {
            continue
        }
        foreach point $points {
            puts $toml [format "    \[\"%s\", %.3f, %.3f\]," $strap_layer {*}$point]
        }
    }
    puts $toml "\]"
}
close $toml

set report [open $::env(FEED_REPORT) w]
puts $report [format "%-22s %s" "core" $core_size]
puts $report [format "%-22s %.1f um" "bump pitch" $bump_pitch]
puts $report [format "%-22s %.1f um square" "bump pad" $bump_size]
puts $report [format "%-22s %d x %d, rails alternating" "bump sites" $columns $rows]
puts $report [format "%-22s %d bumps, %d points" "VDD" $count(VDD) $total(VDD)]
puts $report [format "%-22s %d bumps, %d points" "VSS" $count(VSS) $total(VSS)]
puts $report ""
puts $report [format "%-5s %-4s %10s %10s %7s %7s" bump rail x_um y_um straps points]
set index 0
foreach bump $bumps {
    lassign $bump net x y used points
    puts $report [format "%-5d %-4s %10.3f %10.3f %7d %7d" $index $net $x $y $used [llength $points]]
    incr index
}
close $report

set stream [open $::env(FEED_REPORT)]
puts [read $stream]
close $stream

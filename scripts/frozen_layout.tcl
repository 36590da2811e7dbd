# ============================================================================
# frozen_layout.tcl : macro places and supply wiring against the start
# ============================================================================
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(FROZEN_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
# One line a macro and one a supply shape, in database units, sorted so that
# two listings compare line by line
set lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend lines [list macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend lines [list grid [$net getName] via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend lines [list grid [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set lines [lsort $lines]

set out [open $::env(FROZEN_OUT) w]
foreach line $lines {
    puts $out $line
}
close $out

set counts [dict create macro 0 grid 0]
foreach line $lines {
    dict incr counts [lindex $line 0]
}
puts [format "frozen: %d macros, %d supply shapes in %s" [dict get $counts macro] [dict get $counts grid] $::env(FROZEN_DB)]

# ----------------------------------------------------------------------------
# Comparison with the start
# ----------------------------------------------------------------------------
# An empty class means the listing could not be made, which never passes.
if {![info exists ::env(FROZEN_START)]} {
    exit 0
}
set failed 0
foreach class {macro grid} {
    if {[dict get $counts $class] == 0} {
        puts "FAIL $class: none found"
        set failed 1
    }
}

set start [open $::env(FROZEN_START)]
set before [split [string trimright [read $start] "\n"] "\n"]
close $start
set here [dict create]
foreach line $lines {
    dict set here $line 1
}
set there [dict create]
foreach line $before {
    dict set there $line 1
}

foreach class {macro grid} {
    set lost  0
    set added 0
    foreach line $before {
        if {[lindex $line 0] eq $class && ![dict exists $here $line]} {
            if {$lost < 5} {
                puts "  $class only in the start: $line"
            }
            incr lost
        }
    }
    foreach line $lines {
        if {[lindex $line 0] eq $class && ![dict exists $there $line]} {
            if {$added < 5} {
                puts "  $class only here: $line"
            }
            incr added
        }
    }
    if {$lost + $added > 0} {
        puts "FAIL $class: $lost lines of the start changed or missing, $added new"
        set failed 1
    } else {
        puts "PASS $class: unchanged"
    }
}
exit $failed

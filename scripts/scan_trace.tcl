# ============================================================================
# scan_trace.tcl : scan chain and clock tracing on a database
# ============================================================================

# Buffers, inverters and hold delay cells pass a chain or a clock unchanged
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# The input port whose clock reaches a net through repeaters and clock gates,
# or an empty string when anything else drives it.
proc clock_root {net} {
    global clock_roots
    set start [$net getName]
    if {[info exists clock_roots($start)]} {
        return $clock_roots($start)
    }
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [lmap bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            $bterm getName
        }]
        if {[llength $ports]} {
            set root [lindex $ports 0]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    set clock_roots($start) $root
    return $root
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [clock_root $net]
}

# ----------------------------------------------------------------------------
# Chain hops
# ----------------------------------------------------------------------------
# Everything a net reaches through repeaters that can carry the shift data on:
# SI pins of scan flops and scan_out ports. Each hop is {flop INST INVERTED} or
# {port NAME INVERTED}, where INVERTED is the parity of the inverters passed.
# Functional loads and other output ports are passed over.
proc scan_hops {net} {
    set hops {}
    set seen [dict create]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1

        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend hops [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend hops [list flop $inst $inverted]
            } elseif {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    set flip [string match INV* [[$inst getMaster] getName]]
                    lappend queue [list $output [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return [lsort -unique $hops]
}

# ----------------------------------------------------------------------------
# Whole chains
# ----------------------------------------------------------------------------
# Follows chain INDEX from scan_in[INDEX] and returns a dict with the flops in
# shift order, the parity of the inverters between the ports (the flops' own
# QN inversions not counted), and the end: "scan_out[INDEX]" when the chain is
# whole, else the reason it stops.
proc trace_chain {block index} {
    set flops {}
    set inverted 0
    set visited [dict create]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return [dict create flops {} inverted 0 end "no net on scan_in\[$index\]"]
    }
    set net [$port getNet]
    set where "scan_in\[$index\]"
    while {1} {
        set hops [scan_hops $net]
        if {[llength $hops] != 1} {
            set end "[llength $hops] successors after $where"
            break
        }
        lassign [lindex $hops 0] kind object flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [$object getName]
        if {[dict exists $visited $name]} {
            set end "loop at $name"
            break
        }
        dict set visited $name 1
        lappend flops $object
        set where $name
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "open QN at $name"
            break
        }
    }
    return [dict create flops $flops inverted $inverted end $end]
}

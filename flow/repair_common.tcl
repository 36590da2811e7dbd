# ============================================================================
# repair_common.tcl : slack report and SLVT budget of the repair stages
# ============================================================================

proc step_time {name start} {
    puts [format "%s: %-20s %4d s" $::stage $name [expr {[clock seconds] - $start}]]
}

# Share of standard cells (taps and macros aside) of one Vt flavour, in percent
proc vt_share {vt} {
    set cells 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_$vt [$master getName]]} {
            incr count
        }
    }
    return [expr {100.0 * $count / $cells}]
}

proc timing_line {label} {
    puts [format "%s: %-20s wns %7.1f ps  tns %10.1f ps  hold %7.1f ps  slvt %4.1f%%" $::stage $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [vt_share SL]]
}

# The SLVT cells with the most setup slack go back to LVT until the share is
# down to the budget. Returns the number of cells swapped.
proc return_slvt {budget} {
    set share [vt_share SL]
    if {$share <= $budget} {
        return 0
    }
    set slvt_insts {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            set slack 1e30
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            lappend slvt_insts [list $slack $inst]
        }
    }
    set excess [expr {int(ceil(($share - $budget) * $cells / 100.0))}]
    foreach entry [lrange [lsort -real -decreasing -index 0 $slvt_insts] 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 1]
        set lvt_name [regsub {_SL$} [[$inst getMaster] getName] _L]
        $inst swapMaster [[ord::get_db] findMaster $lvt_name]
    }
    return $excess
}

# Slack at each corner, cell count and SLVT share, one figure a line
proc write_figures {channel corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts $channel [format "%-28s %.1f" ${corner}_${check}_wns_ps \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            puts $channel [format "%-28s %.1f" ${corner}_${check}_tns_ps \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    puts $channel [format "%-28s %d" cells $cells]
    puts $channel [format "%-28s %.1f" slvt_pct [vt_share SL]]
}

# ============================================================================
# chain_ends.tcl : synchronizers kept off scan chain ends
# ============================================================================

proc is_sync {inst} {
    return [regexp $::sync_pattern [$inst getName]]
}

# The crossing check rejects a chain that starts or ends on a synchronizer,
# so the nearest other flop of the chain takes its place at either end.
proc clear_ends {chain} {
    if {[is_sync [lindex $chain 0]]} {
        set k [lsearch -not -exact [lmap inst $chain {is_sync $inst}] 1]
        set chain [linsert [lreplace $chain $k $k] 0 [lindex $chain $k]]
    }
    if {[is_sync [lindex $chain end]]} {
        set k [lindex [lsearch -all -not -exact [lmap inst $chain {is_sync $inst}] 1] end]
        set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }
    if {[is_sync [lindex $chain 0]] || [is_sync [lindex $chain end]]} {
        error "a chain of [llength $chain] flops has only synchronizers at an end"
    }
    return $chain
}

# ============================================================================
# bad_floorplan.tcl : stitched design with floorplan and scan faults
# ============================================================================
source flow/settings.tcl
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Payload macro at the west core edge turned to face the edge
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# First north pin moved to the south edge
place_pin -pin_name dtime_valid -layer M5 -location {20.004 0.120} -pin_size {0.024 0.240} -force_to_die_boundary

# First pin channel left open
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

# Router allowed onto M8
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M8] getRoutingLevel]

# ----------------------------------------------------------------------------
# Scan faults
# ----------------------------------------------------------------------------
source scripts/scan_trace.tcl

proc chain_flops {index} {
    return [dict get [trace_chain $::block $index] flops]
}
proc move_si {flop net} {
    set si [$flop findITerm SI]
    $si disconnect
    if {$net ne ""} {
        $si connect $net
    }
}
proc qn_net {flop} {
    return [[$flop findITerm QN] getNet]
}

# Chain 2 cut open after its tenth flop
set chain [chain_flops 2]
move_si [lindex $chain 10] ""

# Chain 5 skips 200 flops, which are left hanging
set chain [chain_flops 5]
move_si [lindex $chain 100] ""
move_si [lindex $chain 300] [qn_net [lindex $chain 99]]

# Chain 15 ends on the first stage of a fabric synchronizer
set chain [chain_flops 15]
set index [lsearch -glob [lmap flop $chain {$flop getName}] *.first_stage*]
if {$index < 1 || $index >= [llength $chain] - 1} {
    error "bad_floorplan: no synchronizer inside chain 15"
}
set stage [lindex $chain $index]
move_si [lindex $chain $index+1] [[$stage findITerm SI] getNet]
move_si $stage [qn_net [lindex $chain end]]
set port [$block findBTerm "scan_out\[15\]"]
$port disconnect
$port connect [qn_net $stage]

# A fabric_clk flop moved into chain 0
set chain [chain_flops 15]
set stranger [lindex $chain 3]
move_si [lindex $chain 4] [[$stranger findITerm SI] getNet]
set chain [chain_flops 0]
move_si $stranger [qn_net [lindex $chain 50]]
move_si [lindex $chain 51] [qn_net $stranger]

write_db $::env(CASE_OUT)

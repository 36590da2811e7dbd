# ============================================================================
# chains.tcl : scan chains stitched by location
# ============================================================================
set from_stage place
source flow/views.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# The timer gives each register its clock through the clock gates. Macros are
# registers to the timer too, so only instances with an SI pin are kept.
set domain_of [dict create]
set flops     [dict create]
dict for {clock range} $chain_domains {
    dict set flops $clock {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        if {[dict exists $domain_of $inst]} {
            error "chains: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
        dict lappend flops $clock $inst
    }
}

foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain_of $inst]} {
        error "chains: scan flop [$inst getName] has no clock of a chain"
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc row_of {inst} {
    return [expr {int([lindex [center $inst] 1] / ($::row_height * $::dbu))}]
}

# Row by row from north to south (or back), every other row run backwards
proc serpentine {insts direction} {
    set rows [dict create]
    foreach inst $insts {
        dict lappend rows [row_of $inst] [list [lindex [center $inst] 0] $inst]
    }
    set order   [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    set eastward 1
    set result  {}
    foreach row [lsort -integer $order [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend result [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $result
}

# A region's chain runs south through its west half and back north through
# its east half, so that both ends lie at the top of the region.
proc region_order {insts} {
    set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
    return [concat [serpentine $west south] [serpentine $east north]]
}

source flow/chain_ends.tcl

# Each domain's flops are cut into vertical regions of equal count, one for
# each of its chains, in order from west to east.
set chains [dict create]
dict for {clock range} $chain_domains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set insts [dict get $flops $clock]
    set total [llength $insts]
    if {$total < 2 * $count} {
        error "chains: $total $clock flops are too few for $count chains"
    }
    set by_x [lmap entry [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]] {lindex $entry 1}]
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * $total / $count}]
        set to   [expr {($k + 1) * $total / $count - 1}]
        dict set chains [expr {$first + $k}] [clear_ends [region_order [lrange $by_x $from $to]]]
    }
}

if {[dict size $chains] != $scan_chains} {
    error "chains: [dict size $chains] chains built, $scan_chains planned"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# scan_out is tied low in the RTL, and synthesis shares that tie net with other
# constants and names it after a port. Each port leaves it for a net of its
# own name, and the tie net is renamed.
lassign $port_buffer buffer_master buffer_in buffer_out
set buffer_master [$db findMaster $buffer_master]

proc add_buffer {name input output bterm} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    [$inst findITerm $::buffer_in]  connect $input
    [$inst findITerm $::buffer_out] connect $output
    set core [$::block getCoreArea]
    set pin  [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$::buffer_master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$::buffer_master getHeight], [$pin yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        error "chains: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set tie_nets {}
dict for {chain insts} $chains {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "chains: no scan ports for chain $chain"
    }

    set in_net [$in_port getNet]
    if {[llength [$in_net getITerms]]} {
        error "chains: scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
    }
    set previous [new_net scan_chain${chain}_in]
    add_buffer scan_chain${chain}_in_buffer $in_net $previous $in_port

    set position 0
    foreach inst $insts {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "chains: [$inst getName]/SI is connected already"
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [new_net scan_chain${chain}_qn$position]
            $qn connect $previous
        }
        incr position
    }

    set tie_net [$out_port getNet]
    $out_port disconnect
    if {[$tie_net getName] eq [$out_port getName]} {
        $tie_net rename scan_tie_low$chain
    }
    lappend tie_nets $tie_net
    set out_net [new_net "scan_out\[$chain\]"]
    $out_port connect $out_net
    add_buffer scan_chain${chain}_out_buffer $previous $out_net $out_port
}

# A tie cell left with no load goes
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
# Every SDFH drives the next SI from QN, so each flop inverts the shifted bit.
file mkdir $build/chains
set table [open $build/chains/chains.txt w]
puts $table [format "# %-5s %-11s %-12s %-13s %6s %10s" chain clock scan_in scan_out flops inversions]
set order [open $build/chains/order.txt w]
dict for {chain insts} $chains {
    set clock [dict get $domain_of [lindex $insts 0]]
    puts $table [format "  %-5d %-11s %-12s %-13s %6d %10d" $chain $clock \
        "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $insts] [llength $insts]]
    set position 0
    foreach inst $insts {
        puts $order [format "%-3d %5d %s" $chain $position [string map {\\ {}} [$inst getName]]]
        incr position
    }
}
close $table
close $order

puts "chains: [dict size $chains] chains, [dict size $domain_of] flops"
puts [exec cat $build/chains/chains.txt]

# supplies of the port buffers
global_connect

write_db $build/chains/$design.odb

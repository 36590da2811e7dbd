# ============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ============================================================================
set corners    {slow fast}
set from_stage repair
source flow/views.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   $build/cts
file mkdir $out

set stage cts
source flow/repair_common.tcl

read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use *_ASAP7_75t_R]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates split by location
# ----------------------------------------------------------------------------
# A gate that drives hundreds of flops gets a subtree of its own, and the tree
# builder then clocks the gate hundreds of picoseconds ahead of the flops that
# launch its enable. Each gate is copied until every copy drives one cluster
# of nearby flops, so that it stands at the depth of a leaf buffer. The gates
# also move to the base Vt, whose enable setup is 16 ps shorter at SS.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the longer side until each part is small enough
proc clusters {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_center $iterm] 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [pin_center $iterm] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [clusters $low $size] [clusters $high $size]]
}

set gates  0
set copies 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
        continue
    }
    set master [$db findMaster [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_$clock_gate_vt]]
    $inst swapMaster $master
    set output [[$inst findITerm $clock_gate_output] getNet]
    set sinks  [lmap iterm [$output getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set parts  [clusters $sinks $clock_gate_fanout]
    incr gates
    for {set k 0} {$k < [llength $parts]} {incr k} {
        set gate $inst
        set net  $output
        if {$k > 0} {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$k]
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [[$iterm getMTerm] getName] ne $clock_gate_output} {
                    [$gate findITerm [[$iterm getMTerm] getName]] connect $input
                }
            }
            set net [odb::dbNet_create $block [$output getName]_split$k]
            $net setSigType CLOCK
            [$gate findITerm $clock_gate_output] connect $net
            incr copies
        }
        set x 0
        set y 0
        foreach iterm [lindex $parts $k] {
            if {$k > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [pin_center $iterm] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set count [llength [lindex $parts $k]]
        $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
        $gate setPlacementStatus PLACED
    }
}
puts "cts: $gates clock gates, $copies copies added"

# ----------------------------------------------------------------------------
# Macro clock pins off the root
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own that reaches them well
# ahead of the flops. Their clock pins leave the root net for the build and
# are hung on the register tree afterwards. The flops on the same root net
# show where its ungated leaves end up.
set macro_clocks [dict create]
set root_flops   [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macro_clocks [$iterm getInst] [list $iterm $net]
    } elseif {[llength [$net getBTerms]]} {
        dict lappend root_flops $net $iterm
    }
}
dict for {inst pins} $macro_clocks {
    foreach entry $pins {
        [lindex $entry 0] disconnect
    }
}
puts "cts: [dict size $macro_clocks] macros taken off the clock roots"

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------
set start [clock seconds]
clock_tree_synthesis \
    -buf_list                 $clock_buffers \
    -root_buf                 $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size     $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets
step_time clock_tree_synthesis $start

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------
# Each macro gets a copy of the nearest ungated leaf buffer, fed from the same
# trunk, so that its clock arrives at the depth of the flops around it.
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no signal input"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no output"
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
dict for {root flops} $root_flops {
    set drivers {}
    foreach iterm $flops {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [$driver getInst]
        }
    }
    dict set leaves $root [lsort -unique $drivers]
}

set count 0
dict for {inst pins} $macro_clocks {
    set root [lindex $pins 0 1]
    if {![dict exists $leaves $root] || ![llength [dict get $leaves $root]]} {
        error "cts: no ungated leaf on [$root getName] for [$inst getName]"
    }
    lassign [center_of [[lindex $pins 0 0] getBBox]] x y
    set nearest ""
    set distance 1e30
    foreach leaf [dict get $leaves $root] {
        lassign [center_of [$leaf getBBox]] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest  $leaf
        }
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer$count]
    [input_of $buffer] connect [[input_of $nearest] getNet]
    set net [odb::dbNet_create $block macro_clock$count]
    $net setSigType CLOCK
    [output_of $buffer] connect $net
    foreach entry $pins {
        [lindex $entry 0] connect $net
    }
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}] \
        [expr {max([$core yMin], min([$core yMax], $y))}]
    $buffer setPlacementStatus PLACED
    incr count
}
puts "cts: $count macro clock buffers"

set start [clock seconds]
detailed_placement
estimate_parasitics -placement
step_time detailed_placement $start

# ----------------------------------------------------------------------------
# Chains regrouped by clock leaf
# ----------------------------------------------------------------------------
# A chain hop is a bare QN to SI wire, so it misses hold as soon as its two
# flops sit on leaves more than about 25 ps apart. Within each chain the flops
# of one leaf are brought together, and the leaves follow each other in the
# order in which the chain first reaches them.
source flow/chain_ends.tcl

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
    }
}
set chain_flops [dict create]
set handle [open $build/chains/order.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line chain position name
    dict lappend chain_flops $chain [dict get $scan_flops $name]
}
close $handle

# Repair buffers left without a load once their chain hop is rewired
proc remove_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        set driver [$net getFirstOutput]
        if {[llength $loads] || $driver eq "NULL" || [[$driver getInst] findITerm SI] ne "NULL"} {
            return
        }
        set buffer [$driver getInst]
        set net [[input_of $buffer] getNet]
        odb::dbInst_destroy $buffer
    }
}

set order [open $out/order.txt w]
set hops_between_leaves 0
dict for {chain flops} $chain_flops {
    set head    [[[lindex $flops 0] findITerm SI] getNet]
    set old_end [[[lindex $flops end] findITerm QN] getNet]

    # The scan_out path may hold repair buffers of its own, and its first pin
    # moves to the new end. A buffer that also drives functional loads stays
    # where it is, and the path leaves it at that point.
    set tail [input_of [$block findInst scan_chain${chain}_out_buffer]]
    while {[$tail getNet] ne $old_end} {
        set net [$tail getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm SI] ne "NULL"} {
            error "cts: chain $chain does not end at its scan_out buffer"
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        if {[llength $loads] > 1 || [llength [$net getBTerms]]} {
            break
        }
        set tail [input_of [$driver getInst]]
    }

    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set regrouped [clear_ends [concat {*}[dict values $leaves]]]

    set old_nets {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    set previous $head
    set position 0
    set leaf ""
    foreach flop $regrouped {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        set clock [[$flop findITerm CLK] getNet]
        if {$leaf ne "" && $clock ne $leaf} {
            incr hops_between_leaves
        }
        set leaf $clock
        puts $order [format "%-3d %5d %s" $chain $position [string map {\\ {}} [$flop getName]]]
        incr position
    }
    $tail disconnect
    $tail connect $previous
    foreach net [lsort -unique $old_nets] {
        remove_dangling $net
    }
}
close $order
puts "cts: chains regrouped, $hops_between_leaves hops between leaves"

# Longer hops get their buffers again
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization 64 -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that clocks are
# propagated and port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
timing_line tree_built

report_clock_skew -setup -digits 1 > $out/skew.txt
report_clock_skew -hold  -digits 1 >> $out/skew.txt
report_clock_latency -digits 1 > $out/latency.txt

# ----------------------------------------------------------------------------
# Setup and hold at both corners
# ----------------------------------------------------------------------------
# scan_en is left free while repairing, so the SI paths of the chains get
# hold repair along with the functional paths. Setup on them is trivial.
set max_utilization 64
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

set start [clock seconds]
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
step_time repair_setup $start
timing_line repair_setup

set start [clock seconds]
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization
step_time repair_hold $start
timing_line repair_hold

# SLVT stays under its budget, and LVT alone repairs what the return costs
if {[vt_share SL] > $slvt_budget} {
    set start [clock seconds]
    return_slvt $slvt_budget
    estimate_parasitics -placement
    set_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
    repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization
    step_time slvt_budget $start
    timing_line lvt_repair
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set start [clock seconds]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
step_time detailed_placement $start

set_case_analysis 0 $scan_enable
timing_line legalized

set share [vt_share SL]
if {$share > $slvt_limit} {
    error [format "cts: SLVT share %.1f%% is above the %.0f%% limit" $share $slvt_limit]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/worst_hold.txt
report_clock_skew -setup -digits 1 > $out/skew.txt
report_clock_skew -hold  -digits 1 >> $out/skew.txt
report_clock_latency -digits 1 > $out/latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set summary [open $out/summary.txt w]
write_figures $summary $corners
foreach clock {core_clk fabric_clk} {
    foreach corner $corners {
        puts $summary [format "%-28s %.1f" ${clock}_${corner}_insertion_ps [mean_clock_arrival $clock $corner]]
    }
}
close $summary
puts [exec cat $out/summary.txt]

write_db $out/$design.odb

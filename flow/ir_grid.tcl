# ============================================================================
# ir_grid.tcl : static IR drop of the floorplan grid
# ============================================================================
source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The macros' Liberty is left out, because psm adds the Liberty power of
# every placed instance to the power set on it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [cell_libs L TT] {
    read_liberty $lib
}

set build $::env(BUILD)
read_db $build/grid/$design.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# The platform leaves M8 and M9 without resistance, and psm stops on them
# (PSM-0021). Sign-off takes 0.401 ohm a square on M7 to M9, which is this
# figure at their 40 nm minimum width.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Nominal supply of the typical corner
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------
# Each macro carries the stated figure on top of its Liberty power on the
# workload, as sign-off counts it. The Liberty part is that of the routed
# design in sign-off run s1 (typical corner, func workload). In mW:
#                        stated  Liberty
set macro_power {
    fakeram_256x128     {3.5     2.35}
    fakeregfile_32x46   {1.0     4.47}
    fakeregfile_64x64   {1.0     4.45}
    fakeregfile_128x64  {1.0     4.45}
}

# Powered instances must have no Liberty view
foreach master [concat [dict keys $macro_power] $tap_cell] {
    if {[llength [get_lib_cells -quiet */$master]]} {
        error "ir_grid: $master has a Liberty view, whose power psm would add"
    }
}

set heap_left  Inf
set heap_right -Inf
set total(macros) 0.0
# IR_MACRO=stated leaves the Liberty part out, which is the load that the
# requirements state for the drop limit
set macro_load [expr {[info exists ::env(IR_MACRO)] ? $::env(IR_MACRO) : "signoff"}]
if {$macro_load ni {signoff stated}} {
    error "ir_grid: IR_MACRO must be signoff or stated, not $macro_load"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_power $master]} continue
    lassign [dict get $macro_power $master] stated liberty
    if {$macro_load eq "stated"} {
        set liberty 0.0
    }
    set power [expr {($stated + $liberty) * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total(macros) [expr {$total(macros) + $power}]
    if {$master ne "fakeram_256x128"} {
        set box [$inst getBBox]
        set heap_left  [expr {min($heap_left, [$box xMin])}]
        set heap_right [expr {max($heap_right, [$box xMax])}]
    }
}
if {$heap_left > $heap_right} {
    error "ir_grid: no heap macro in $build/grid/$design.odb"
}

# ----------------------------------------------------------------------------
# Cell power
# ----------------------------------------------------------------------------
# Nothing is placed yet, so the cell power is hung on the tap cells,
# which stand every 25 um in every row. Each tap carries its share of the
# row, less the soft blockages in the macro channels where logic is kept out.
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]]
}

# The heap strip runs over the heap columns up to the north band
set core       [$block getCoreArea]
set band_depth 50.0
set strip_top  [expr {[$core yMax] - $band_depth * $dbu}]

set shares {}
set area(strip) 0.0
set area(rest)  0.0
set area(bare)  0.0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set left   [$box xMin]
    set right  [$box xMax]
    set bottom [$box yMin]
    set top    [$box yMax]
    set height [expr {double($top - $bottom) / $dbu}]
    set in_row [expr {[dict exists $taps $bottom] ? [dict get $taps $bottom] : {}}]
    set here   [lmap tap [lsort -index 0 -real $in_row] {
        if {[lindex $tap 0] < $left || [lindex $tap 0] > $right} continue
        set tap
    }]
    if {![llength $here]} {
        set area(bare) [expr {$area(bare) + ($right - $left) * $height / $dbu}]
        continue
    }
    for {set i 0} {$i < [llength $here]} {incr i} {
        lassign [lindex $here $i] x name
        set start [expr {$i == 0 ? $left : ([lindex $here $i-1 0] + $x) / 2}]
        set end   [expr {$i == [llength $here] - 1 ? $right : ($x + [lindex $here $i+1 0]) / 2}]
        set length [expr {$end - $start}]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$bottom < $y0 || $top > $y1} continue
            set length [expr {$length - max(0, min($end, $x1) - max($start, $x0))}]
        }
        set region [expr {$x >= $heap_left && $x <= $heap_right && $top <= $strip_top ? "strip" : "rest"}]
        set share  [expr {$length * $height / $dbu}]
        set area($region) [expr {$area($region) + $share}]
        lappend shares [list $name $region $share]
    }
}

# Cell power of the routed design in sign-off run s1, in mW, split between
# the heap strip and the rest of the rows. The bound load puts 1.8 W/mm2 on
# every cell outside the heap strip instead.
set load          [expr {[info exists ::env(IR_LOAD)] ? $::env(IR_LOAD) : "plan"}]
set strip_power   7.2
set rest_power    20.5
set heap_density  [expr {$strip_power * 1e3 / $area(strip)}]
switch $load {
    plan {
        set rest_density [expr {$rest_power * 1e3 / $area(rest)}]
    }
    bound {
        set rest_density 1.8
    }
    default {
        error "ir_grid: IR_LOAD must be plan or bound, not $load"
    }
}
set density(strip) $heap_density
set density(rest)  $rest_density

set total(cells) 0.0
foreach share $shares {
    lassign $share name region area_um2
    set power [expr {$density($region) * $area_um2 * 1e-6}]
    set_pdnsim_inst_power -inst $name -power $power
    set total(cells) [expr {$total(cells) + $power}]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# The bump sites form an array centred on the core, and the rails alternate
# over it like a checkerboard. As in the sign-off feed, a pad feeds each M9
# strap of its rail whose centre line crosses it, at four points spread along
# the pad, each a square of the strap's width.
set points_a_strap 4

foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / double($dbu)}
            }]
        }
    }
    set straps($net) [lsort -unique $straps($net)]
}

set columns [expr {int(([$core xMax] - [$core xMin]) / $dbu / $bump_pitch)}]
set rows    [expr {int(([$core yMax] - [$core yMin]) / $dbu / $bump_pitch)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

file mkdir $build/ir-grid
set sources(VDD) [open $build/ir-grid/VDD.vsrc w]
set sources(VSS) [open $build/ir-grid/VSS.vsrc w]
set count(VDD) 0
set count(VSS) 0
set points(VDD) 0
set points(VSS) 0
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$centre_x + ($i - ($columns - 1) / 2.0) * $bump_pitch}]
        set y [expr {$centre_y + ($j - ($rows - 1) / 2.0) * $bump_pitch}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set volts [expr {$net eq "VDD" ? $supply : 0}]
        set pad_x0 [expr {$x - $bump_size / 2}]
        set pad_x1 [expr {$x + $bump_size / 2}]
        set pad_y0 [expr {$y - $bump_size / 2}]
        set pad_y1 [expr {$y + $bump_size / 2}]
        set used 0
        foreach strap $straps($net) {
            lassign $strap x0 y0 x1 y1
            set middle [expr {($x0 + $x1) / 2}]
            set width  [expr {$x1 - $x0}]
            set from   [expr {max($y0, $pad_y0)}]
            set to     [expr {min($y1, $pad_y1)}]
            if {$middle < $pad_x0 || $middle > $pad_x1 || $to <= $from} continue
            incr used
            set step [expr {($to - $from) / $points_a_strap}]
            for {set k 0} {$k < $points_a_strap} {incr k} {
                puts $sources($net) [format "%.3f,%.3f,%.3f,%g" $middle \
                    [expr {$from + ($k + 0.5) * $step}] $width $volts]
                incr points($net)
            }
        }
        if {!$used} {
            error "ir_grid: no $net strap on M9 under the bump at ([format %.1f $x], [format %.1f $y])"
        }
        incr count($net)
    }
}
close $sources(VDD)
close $sources(VSS)

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set limit 2.0
set failed 0
set summary [open $build/ir-grid/drop.txt w]
puts $summary [format "%-26s %10s" "load" $load]
puts $summary [format "%-26s %10s" "macro_load" $macro_load]
puts $summary [format "%-26s %10.2f mW" "macro power" [expr {$total(macros) * 1e3}]]
puts $summary [format "%-26s %10.2f mW" "cell power" [expr {$total(cells) * 1e3}]]
puts $summary [format "%-26s %10.2f W/mm2 over %.0f um2" "heap strip cells" $density(strip) $area(strip)]
puts $summary [format "%-26s %10.2f W/mm2 over %.0f um2" "other cells" $density(rest) $area(rest)]
puts $summary [format "%-26s %10.0f um2" "rows without a tap" $area(bare)]
puts $summary [format "%-26s %10s" "bumps (VDD, VSS)" "$count(VDD), $count(VSS)"]
puts $summary [format "%-26s %10s" "feed points (VDD, VSS)" "$points(VDD), $points(VSS)"]
puts $summary [format "%-26s %10.3f V" "supply" $supply]

foreach net {VDD VSS} {
    tee -variable report [list analyze_power_grid -net $net -vsrc $build/ir-grid/$net.vsrc \
        -voltage_file $build/ir-grid/$net.voltage.csv]

    # psm leaves out any instance that does not reach the grid
    if {![regexp {Total power\s*:\s*(\S+)} $report -> solved]} {
        error "ir_grid: psm gave no total power for $net"
    }
    set planned [expr {$total(macros) + $total(cells)}]
    if {abs($solved - $planned) > 0.01 * $planned} {
        error "ir_grid: psm solved $net for $solved W, the plan is $planned W"
    }

    set level [expr {$net eq "VDD" ? $supply : 0}]
    set worst -1
    set stream [open $build/ir-grid/$net.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $level)}]
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0] at [lindex $fields 3], [lindex $fields 4]"
        }
    }
    close $stream
    if {$worst < 0} {
        error "ir_grid: psm gave no voltages for $net"
    }

    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$percent > $limit} {
        set failed 1
    }
    puts $summary [format "%-26s %10.2f mV %6.2f %%  %s  (%s)" "worst drop $net" \
        [expr {$worst * 1e3}] $percent $verdict $where]
}
close $summary

set stream [open $build/ir-grid/drop.txt]
puts [read $stream]
close $stream
if {$failed} {
    error "ir_grid: drop above $limit % of $supply V"
}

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
# (PSM-0021). These are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Nominal supply of the typical corner
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------
set macro_power {
    fakeram_256x128     3.5e-3
    fakeregfile_32x46   1.0e-3
    fakeregfile_64x64   1.0e-3
    fakeregfile_128x64  1.0e-3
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
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_power $master]} continue
    set power [dict get $macro_power $master]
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
# Nothing is placed yet, so the planned cell power is hung on the tap cells,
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

# Densities in W/mm2. With the plan's load the block averages 1.8 over the
# core, macros included, and the heap strip's cells take 4. The bound load
# puts 1.8 on every other cell and the macros on top.
set load          [expr {[info exists ::env(IR_LOAD)] ? $::env(IR_LOAD) : "plan"}]
set block_density 1.8
set heap_density  4.0
set core_area     [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
switch $load {
    plan {
        set rest_density [expr {($block_density * $core_area - $heap_density * $area(strip)
                                 - $total(macros) * 1e6) / $area(rest)}]
    }
    bound {
        set rest_density $block_density
    }
    default {
        error "ir_grid: IR_LOAD must be plan or bound, not $load"
    }
}
if {$rest_density < 0} {
    error "ir_grid: the macros and the heap strip exceed the block's planned power"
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
# The bump sites form a 50 um array centred on the core, and the rails
# alternate over it like a checkerboard, so both rails have bumps over the
# heap strip and over the payload macros. Each bump is a 16 um square patch
# on the M9 straps of its rail.
set bump_pitch 50.0
set bump_size  16.0

set columns [expr {int(([$core xMax] - [$core xMin]) / $dbu / $bump_pitch)}]
set rows    [expr {int(([$core yMax] - [$core yMin]) / $dbu / $bump_pitch)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

file mkdir $build/ir-grid
set sources(VDD) [open $build/ir-grid/VDD.vsrc w]
set sources(VSS) [open $build/ir-grid/VSS.vsrc w]
set count(VDD) 0
set count(VSS) 0
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$centre_x + ($i - ($columns - 1) / 2.0) * $bump_pitch}]
        set y [expr {$centre_y + ($j - ($rows - 1) / 2.0) * $bump_pitch}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set volts [expr {$net eq "VDD" ? $supply : 0}]
        puts $sources($net) [format "%.3f,%.3f,%.1f,%g" $x $y $bump_size $volts]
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
puts $summary [format "%-26s %10.2f mW" "macro power" [expr {$total(macros) * 1e3}]]
puts $summary [format "%-26s %10.2f mW" "cell power" [expr {$total(cells) * 1e3}]]
puts $summary [format "%-26s %10.2f W/mm2 over %.0f um2" "heap strip cells" $density(strip) $area(strip)]
puts $summary [format "%-26s %10.2f W/mm2 over %.0f um2" "other cells" $density(rest) $area(rest)]
puts $summary [format "%-26s %10.0f um2" "rows without a tap" $area(bare)]
puts $summary [format "%-26s %10s" "bumps (VDD, VSS)" "$count(VDD), $count(VSS)"]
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

# ============================================================================
# design_figures.tcl : utilization, Vt mix and clock tree figures
# ============================================================================
source flow/views.tcl
source scripts/scan_trace.tcl

set database $::env(FIGURES_DB)
set out      $::env(FIGURES_OUT)
set clocks   [expr {[info exists ::env(FIGURES_CLOCKS)] ? $::env(FIGURES_CLOCKS) : "tree"}]
if {$clocks ni {tree ideal}} {
    error "design_figures: FIGURES_CLOCKS must be tree or ideal, not $clocks"
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

file mkdir $out
set figures {}
set failures 0

# Each figure is kept as {name value unit bound verdict}
proc figure {name value unit {bound ""} {passed 1}} {
    set verdict [expr {$bound eq "" ? "" : ($passed ? "pass" : "FAIL")}]
    if {!$passed} {
        incr ::failures
    }
    lappend ::figures [list $name $value $unit $bound $verdict]
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
set area(cells)  0.0
set area(taps)   0.0
set area(macros) 0.0
set count(cells) 0
foreach flavour {L SL R SRAM} {
    set count($flavour) 0
    set area($flavour)  0.0
}
set strange {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set area(macros) [expr {$area(macros) + $size}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set area(taps) [expr {$area(taps) + $size}]
        continue
    }
    # Fill and decap are left out, as in the sign-off utilization
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set area(cells) [expr {$area(cells) + $size}]
    incr count(cells)
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
        lappend strange $name
        continue
    }
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + $size}]
}
if {[llength $strange]} {
    error "design_figures: no threshold voltage flavour in [lsort -unique $strange]"
}
if {$count(cells) == 0} {
    error "design_figures: no standard cells in $database"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure core_area_um2   [format %.1f $core_area] um2
figure cell_area_um2   [format %.1f $area(cells)] um2
figure tap_area_um2    [format %.1f $area(taps)] um2
figure macro_area_um2  [format %.1f $area(macros)] um2
figure utilization_pct [format %.2f [expr {100 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]] %
figure cells           $count(cells) cells

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
set slvt_limit 35.0
foreach {flavour label} {L lvt SL slvt R rvt SRAM sram} {
    set share [expr {100.0 * $count($flavour) / $count(cells)}]
    figure ${label}_cells $count($flavour) cells
    figure ${label}_area_pct [format %.2f [expr {100 * $area($flavour) / $area(cells)}]] %
    if {$flavour eq "SL"} {
        figure slvt_cells_pct [format %.2f $share] % "<= $slvt_limit" [expr {$share <= $slvt_limit}]
    } else {
        figure ${label}_cells_pct [format %.2f $share] %
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Latencies are at the slow corner in func mode, with propagated clocks and
# the parasitics of FIGURES_SPEF, else estimated from placement. A sink is a
# register clock pin or a macro clock pin.
proc clock_sinks {clock} {
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {[get_property $pin is_clock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
                && [clock_root [$iterm getNet]] eq $clock} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return $sinks
}

set sink_file [open $out/clock_sinks.csv w]
puts $sink_file "clock,pin,early_ps,late_ps"
set tool_lines {}
if {$clocks eq "ideal"} {
    foreach clock {core_clk fabric_clk} {
        figure ${clock}_latency "ideal clocks, not measured" ""
    }
} else {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    if {[info exists ::env(FIGURES_SPEF)]} {
        read_spef $::env(FIGURES_SPEF)
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }

    foreach clock {core_clk fabric_clk} {
        set sinks [clock_sinks $clock]
        if {![dict size $sinks]} {
            error "design_figures: $clock reaches no register or macro"
        }

        # A tree leaves no sink on the clock port's own net
        set port_net [[[$block findBTerm $clock] getNet] getName]
        set direct 0
        set early_min Inf
        set late_min  Inf
        set late_max  -Inf
        set unreached 0
        dict for {name pin} $sinks {
            if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} {
                incr direct
            }
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($late) > 1e6} {
                incr unreached
                continue
            }
            puts $sink_file [format "%s,%s,%.1f,%.1f" $clock $name $early $late]
            set early_min [expr {min($early_min, $early)}]
            set late_min  [expr {min($late_min, $late)}]
            set late_max  [expr {max($late_max, $late)}]
        }
        figure ${clock}_sinks [dict size $sinks] pins
        figure ${clock}_sinks_on_port_net $direct pins "0" [expr {$direct == 0}]
        figure ${clock}_sinks_unreached $unreached pins "0" [expr {$unreached == 0}]
        if {$unreached == [dict size $sinks]} {
            continue
        }
        figure ${clock}_latency_min_ps [format %.1f $late_min] ps
        figure ${clock}_latency_max_ps [format %.1f $late_max] ps
        figure ${clock}_latency_spread_ps [format %.1f [expr {$late_max - $late_min}]] ps
        figure ${clock}_latency_early_min_ps [format %.1f $early_min] ps
    }

    # report_clock_skew fails with -clock in this build, so it reports every
    # clock and its sections are split by their headers.
    foreach check {setup hold} {
        tee -variable report [list report_clock_skew -$check -digits 1]
        append tool_lines $report
        foreach clock {core_clk fabric_clk} {
            if {![regexp "Clock $clock\n(?:\[^\n\]+\n)*?\\s*(-?\[\\d.\]+) $check skew" $report -> skew]} {
                error "design_figures: report_clock_skew gave no $check skew for $clock"
            }
            figure ${clock}_${check}_skew_ps $skew ps
        }
    }
}
close $sink_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set csv [open $out/figures.csv w]
puts $csv "figure,value,unit,bound,verdict"
foreach entry $figures {
    puts $csv [join [lmap field $entry {expr {[string first , $field] >= 0 ? "\"$field\"" : $field}}] ,]
}
close $csv

set text [open $out/figures.txt w]
puts $text "database  $database"
puts $text "clocks    $clocks"
puts $text ""
foreach entry $figures {
    lassign $entry name value unit bound verdict
    puts $text [format "%-34s %14s %-6s %-8s %s" $name $value $unit $bound $verdict]
}
puts $text ""
puts -nonewline $text $tool_lines
close $text

set stream [open $out/figures.txt]
puts [read $stream]
close $stream
if {$failures} {
    puts "design_figures: $failures figures out of bound"
    exit 1
}
puts "design_figures: all figures within bounds"

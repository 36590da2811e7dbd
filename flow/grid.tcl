# ============================================================================
# grid.tcl : power grid from M1 rails to the M9 supply pins
# ============================================================================
set from_stage pins
source flow/views.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 1.0

# The default via arrays break the deck's cut spacing on V6 and V8, so their
# cut pitches are set by hand. M6 and M8 run alike, so M7 straps join them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Masters of the macros whose instance names match a floorplan pattern
proc macro_masters {pattern} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend masters [$master getName]
        }
    }
    if {![llength $masters]} {
        error "grid: no macro matches $pattern"
    }
    return [lsort -unique $masters]
}

# Payload macros get M5 straps over their M4 supply rails, tied into the M6
# straps of the core grid above them.
define_pdn_grid -name payload -voltage_domains CORE -macro \
    -cells [macro_masters $payload_pattern] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid payload -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}

# Heap macros draw most of the block's current in a narrow strip on the south
# edge, half a bump pitch from the nearest bump of each rail. Their own M5 to
# M7 straps take it from their M4 rails straight up to the core M8 straps. The
# signal pins face the channel on the west edge of an R0 macro and on the east
# edge of a mirrored one, so each orientation has its own M5 offset.
# The heap macros stand in stacks of two. A macro grid ends its straps short
# of the neighbouring grid's halo, so with a halo under the upper macro the
# lower macro's M7 straps stopped 30 nm inside the core M8 strap at y 35.16
# and took a one-row V7 array that the M8 strap does not enclose (rule
# V7.AUX.1). No halo under a heap macro: its lower edge is the core edge or
# the top of the macro below, whose straps now end 70 nm short of that edge,
# 530 nm inside the M8 strap, under a V7 array of seven rows.
proc heap_masters {pattern orient} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$inst getOrient] eq $orient
            && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend masters [$master getName]
        }
    }
    return [lsort -unique $masters]
}

set heap_r0 [heap_masters $heap_pattern R0]
set heap_my [heap_masters $heap_pattern MY]
if {![llength $heap_r0] || ![llength $heap_my]} {
    error "grid: heap macros in R0 ($heap_r0) and MY ($heap_my) expected"
}
foreach master $heap_r0 {
    if {$master in $heap_my} {
        error "grid: heap master $master stands in both orientations"
    }
}
foreach {name masters offset} [list heap_r0 $heap_r0 $heap_m5_offset_r0 heap_my $heap_my $heap_m5_offset_my] {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters -halo {0.5 0 0.5 0.5}
    add_pdn_stripe -grid $name -layer M5 -width $heap_m5_width -spacing $heap_m5_spacing -pitch $heap_pitch -offset $offset
    add_pdn_stripe -grid $name -layer M6 -width $heap_m6_width -spacing $heap_m6_spacing -pitch $heap_pitch -offset 0.3
    add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $heap_m7_pitch -offset 0.5
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M7 M8}
}

pdngen

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}

file mkdir $build/grid
write_db $build/grid/$design.odb

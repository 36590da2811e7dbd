# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================
source flow/views.tcl

read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ----------------------------------------------------------------------------
# The new flop keeps the name, clock, D and QN nets, and SE joins scan_en. SI
# stays open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} {
        continue
    }
    set scan_name [dict get $scan_swap $plain]_ASAP7_75t_$vt
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan master $scan_name"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
    error "scan: $left flops without a scan twin"
}

file mkdir $build/scan
write_db $build/scan/$design.odb
write_verilog $build/scan/$design.v

# ============================================================================
# bad_scan_flush.tcl : stitched design with two shift faults
# ============================================================================
source flow/settings.tcl
source scripts/scan_trace.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# One tie cell holds both faults low
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] bad_case_tie_low]
set low [odb::dbNet_create $block bad_case_low]
[$tie findITerm L] connect $low

# A flop in the middle of chain 3 loses its scan enable, so it captures D
set flop [lindex [dict get [trace_chain $block 3] flops] 400]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "bad_scan_flush: SE of [$flop getName] held low"

# The clock gate over chain 7's first gated flop loses its test enable, so
# its flops stop shifting while the functional enable is low
set gate ""
foreach flop [dict get [trace_chain $block 7] flops] {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $gate eq ""} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$gate ne ""} {
        break
    }
}
if {$gate eq ""} {
    error "bad_scan_flush: no clock gate above chain 7"
}
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "bad_scan_flush: SE of clock gate [$gate getName] held low"

write_db $::env(CASE_OUT)

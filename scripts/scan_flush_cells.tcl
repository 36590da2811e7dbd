# ============================================================================
# scan_flush_cells.tcl : simulation models of the kit cells from Liberty
# ============================================================================
yosys -import
source flow/settings.tcl

# Only the cell functions are taken, so one corner serves. Liberty gives the
# clock gates no function, and scripts/scan_flush_icg.v models them.
foreach vt {L SL R} {
    foreach lib [cell_libs $vt SS] {
        read_liberty -ignore_miss_func -overwrite $lib
    }
}
write_verilog -noattr $::env(FLUSH_OUT)/cells.v

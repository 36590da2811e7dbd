# ============================================================================
# final.tcl : filler cells, supply connections and final views
# ============================================================================
set from_stage eco
source flow/views.tcl

set block [ord::get_db_block]
set out   $build/final
file mkdir $out

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fillers only, because decap cells placed after routing can break the
# spacing to the wires next to them.
filler_placement $fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells added since the grid stage still have open supply pins
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "final: $open_supplies supply pins are open"
}

# ----------------------------------------------------------------------------
# Database, DEF, netlist and constraints
# ----------------------------------------------------------------------------
write_db $out/$design.odb
write_def $out/$design.def
set lefs [open $out/lefs.txt w]
puts $lefs [concat $tech_lef $cell_lefs $macro_lefs]
close $lefs
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/$design.v

# One file a mode, each written after the clock tree with propagated clocks.
# Shift gets a session of its own: the scan ports' input delays of func have a
# reference pin, which a later set_input_delay cannot replace in any mode.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $out/${design}_func.sdc
exec openroad -threads $threads -no_init -exit flow/shift_sdc.tcl >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
exec klayout -zz -rd design=$design -rd def_file=$out/$design.def -rd out_file=$out/$design.gds \
    -rd tech_file=$klayout_tech -rd lefs=[concat $tech_lef $cell_lefs $macro_lefs] \
    -rd gds_files=$cell_gds -rd allow_empty=$gds_allow_empty \
    -r flow/stream.py >@ stdout 2>@ stderr

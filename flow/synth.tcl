# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ============================================================================
yosys -import
source flow/settings.tcl

set out $::env(BUILD)/synth
file mkdir $out

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------
# Mapping uses the base Vt only. The RVT sequential library brings the clock
# gate cell that tms_clock_gate instantiates.
set map_libs [cell_libs $synth_vt SS]
set gate_lib [lindex [cell_libs R SS] end]
read_liberty -overwrite -setattr liberty_cell -lib {*}$map_libs
read_liberty -overwrite -setattr liberty_cell -lib $gate_lib
read_liberty -overwrite -setattr liberty_cell -lib {*}$macro_libs

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
read_slang -D SYNTHESIS --top $design -G CHANNELS=$channels \
    --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
# Registers have no power-up value in the kit, so initial values are dropped
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The coarse steps of synth run one by one, without fsm and with memories
# left at their declared width. Recoded state machines and widened stage
# arrays lose their register names, and the equivalence checks then fall back
# on random cycles for what those registers feed.
synth -top $design -run begin:coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top $design -noabc -extra-map $adder_map -run fine:
chformal -remove
delete t:\$print
opt -purge

# Registers keep the names of their outputs, which the equivalence check follows
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $map_libs end] {*}$dont_use_args
opt

setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

set lib_args {}
foreach lib $map_libs {
    lappend lib_args -liberty $lib
}
abc -D $synth_delay_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert -mapped

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
foreach lib [concat $gate_lib $macro_libs] {
    lappend lib_args -liberty $lib
}
tee -o $out/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v

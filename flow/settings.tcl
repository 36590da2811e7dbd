# ============================================================================
# settings.tcl : flow settings by stage
# ============================================================================

set design      tms
set platform    $::env(FLOW_HOME)/platforms/asap7
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set channels    [expr {[info exists ::env(CHANNELS)] ? $::env(CHANNELS) : 24}]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs  [lmap name $macro_names {string cat $platform/lef/$name.lef}]
set macro_libs  [lmap name $macro_names {string cat $platform/lib/NLDM/$name.lib}]

# Liberty of one Vt flavour at one corner (SS or FF)
proc cell_libs {vt corner} {
    set dir $::platform/lib/NLDM
    return [list \
        $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}

# LVT first: the first library read sets the SDC units (ps, fF)
set slow_libs   [concat [cell_libs L SS] [cell_libs SL SS] [cell_libs R SS]]
set fast_libs   [concat [cell_libs L FF] [cell_libs SL FF] [cell_libs R FF]]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the x1p/xp cells are barred as in the platform.
set dont_use            {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_vt            L
set synth_delay_ps      1000
set abc_driver          BUFx2_ASAP7_75t_L
set abc_load_ff         3.898
set tie_high            {TIEHIx1_ASAP7_75t_L H}
set tie_low             {TIELOx1_ASAP7_75t_L L}
set port_buffer         {BUFx2_ASAP7_75t_L A Y}
set adder_map           $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains         16

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization         0.54
set utilization_margin  3.0

# Outline fixed at RTL freeze from the cell area then (specification section
# 11). The side margins are twice the top and bottom ones, so that the die is
# 2:1 as well as the core.
set core_width          306.828
set core_height         153.360
set core_margin_x       4.320
set core_margin_y       2.160
set row_height          0.270
set site_width          0.054
set site                asap7sc7p5t

set payload_channel     10.0
set heap_channel        13.0
set macro_halo          0.54

# Instance names of the macros, matched in order; the captures give the bank or
# heap index and the half or level.
set payload_pattern     {^group\[(\d)\]\.bank\.(low|high)\.}
set heap_pattern        {^group\[(\d)\]\.heap\.ram_level\[(\d)\]\.}

set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_table           flow/pin_order.csv
set north_pin_layer     M5
set west_pin_layer      M4
set pin_width           {M4 0.024 M5 0.024}
set pin_depth           0.240
# West pins stay above the payload macros, which stand flush with the south edge
set west_pin_floor      88.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bump sites of the chip over the block, as the sign-off feed points take them
set bump_pitch          50.0
set bump_size           16.0

set rail_width          0.018
set m5_width            0.120
set m5_pitch            5.400
set m6_width            0.288
set m6_pitch            5.400
set m7_width            0.544
set m7_spacing          0.256
set m7_pitch            10.80
# M8 and M9 carry no signals, so they are filled to the deck's limits: straps
# of at most 2 um, and 1 um between straps wider than 1 um.
set m8_width            2.000
set m8_spacing          1.000
set m8_pitch            6.000
set m9_width            2.000
set m9_spacing          1.000
set m9_pitch            6.000

# Over the heap macros. The pitch leaves every other M5, M6 and M7 track pair
# over the macros to signals. An M5 offset is the distance from the macro's
# west edge to the first strap's centre; the pairs keep at least 0.1 um clear
# of the macro's M4 signal pins, on the west edge of an R0 macro and on the
# east edge of a mirrored one (MY).
set heap_pitch          2.160
set heap_m5_offset_r0   1.100
set heap_m5_offset_my   0.500
set heap_m5_width       0.312
set heap_m5_spacing     0.192
set heap_m6_width       0.288
set heap_m6_spacing     0.252
set heap_m7_pitch       4.320

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set sdc_file            constraints/tms_func.sdc
set shift_sdc_file      constraints/tms_shift.sdc
set signal_layers       M2-M7
set clock_layers        M4-M7
set route_adjustment    0.25
# Clock and scan_en nets are rebuilt later and left out of the congestion estimate
set route_fanout_limit  1000
set density_margin      0.08
set cell_padding        1
set reweight_overflow   {64}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 14 take the core_clk flops and chain 15 the fabric_clk ones, as
# the shift constraints assume.
set chain_domains       {core_clk {0 14} fabric_clk {15 15}}
set sync_pattern        {_sync\.}

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------
# SLVT stops at a budget below the 35% limit, to leave room for later repair
set slvt_limit          35.0
set slvt_budget         32.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at about 19.
set clock_wire_layer    M5
set clock_buffers       {BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_cluster_size  24
set clock_cluster_diameter 40
# Clock gates are copied until each drives at most this many flops
set clock_gate_cells    ICG*
set clock_gate_output   GCLK
set clock_gate_fanout   24
set clock_gate_vt       L
set cts_setup_margin    10
# The hold margin covers the step from estimated to extracted parasitics. Every
# chain hop is a bare QN to SI wire, so each picosecond here costs thousands
# of hold buffers.
set cts_hold_margin     8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The stock 0.25 on every layer left 38,580 markers after the router's first
# pass, most of them on M2, and the second pass covered a tenth of the design
# in a quarter of an hour. M2 and M3 keep room for pin access, and the guides
# move up to M4 to M7, which the global router had filled to under 40%.
set route_layer_adjustments {M2 0.6 M3 0.45 M4-M7 0.2}
set groute_setup_margin 5
# Over the 2,389 endpoints of run f2 within 15 ps of a hold miss at global
# route, extraction took off up to 14.6 ps, and 11.0 ps at the 99th
# percentile. The slew of the worst pins rose by a factor of 1.23 from global
# route to extraction, so repair aims 25% below the limit.
set groute_hold_margin  12
set groute_slew_margin  25
set route_threads       8
set route_iterations    64

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Setup repair on extracted parasitics by faster Vt, with no new wires. The
# margin is the hold stage's: sign-off's setup slack equalled this stage's.
set eco_setup_rounds      4
set eco_setup_margin      3
set eco_setup_paths       200
set eco_setup_swap_limit  400

# Hold repair on extracted parasitics by slower Vt, with no new wires
set eco_hold_rounds       6
# Sign-off run s3 read +0.06 ps of hold at FF where this stage had ended on
# +0.1 ps, so the repair aims above zero by a few picoseconds
set eco_hold_margin       3
set eco_hold_paths        2000
set eco_swap_setup_margin 30

# Delay cells on the endpoints that the Vt swap leaves below zero, with only
# their own nets routed again
set eco_hold_buffers       1
set eco_hold_buffer_cell   HB1xp67_ASAP7_75t_L
set eco_hold_buffer_rounds 3
set eco_hold_buffer_limit  50

# Run f4 ended global route with no slew pin over the limit and extraction
# found four, up to 0.361 ns on a 100 um bank-data net, so design repair runs
# once more on the extracted wires
set eco_slew_margin        10

# An ECO route attempt stops after this many passes when markers stay, and
# the held nets beside them are released for the next
set eco_route_iterations   8
set eco_route_rounds       3

# Free nets beside a marker cost the route session memory: in run f10's base
# ECO stage, 325 of them took it from 8.6 to 15.9 GB. The ECO revision, with
# 3,416 in run e7, frees only the nets in a marker's own 2 um tiles.
set revision_free_margin   0

# The rule check after a route runs in windows of this size (um)
set eco_check_window       20

# The ECO revision moves the cells of a path that still misses setup to a
# faster Vt, at most this many, old cells among them
set revision_path_swap_limit 20

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The placer fills next to each Vt with fillers of the same implant
set fill_cells          [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set klayout_tech        $platform/KLayout/asap7.lyt
set cell_gds            [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
# The kit ships no layout for the fake memories
set gds_allow_empty     {^fake(ram|regfile)_}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
set rcx_rules           $platform/rcx_patterns.rules

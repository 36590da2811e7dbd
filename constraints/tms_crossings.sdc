# ============================================================================
# tms_crossings.sdc : bounds on clock-domain crossings and reset pins
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk and fabric_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous and every crossing lands on a tms_sync first
# stage. The crossing keeps a setup bound of one core period, measured without
# clock latency, so that the request/acknowledge data settles before the
# synchronized strobe. Hold has no meaning between unrelated edges.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# core_rst_n and fabric_rst_n are asynchronous to both clocks and pass through
# tms_reset_sync. Each gets a zero input delay on its own clock only so that
# the timer starts paths there.
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
set_input_delay 0 -clock core_clk   [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]

# A reset pin is bounded by one core period, to its synchronizer and, in scan
# mode, to the registers directly. Hold is not checked, because the pin is
# asynchronous to the clock that samples it.
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

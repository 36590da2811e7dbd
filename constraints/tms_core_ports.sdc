# ============================================================================
# tms_core_ports.sdc : message and design-time ports on core_clk
# ============================================================================
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Message in
# ----------------------------------------------------------------------------
set message_inputs [get_ports {msg_in_valid msg_in_data[*] msg_out_ready}]
set_input_delay {*}$core_reference -max 450 $message_inputs
set_input_delay {*}$core_reference -min 0   $message_inputs

# ----------------------------------------------------------------------------
# Message out
# ----------------------------------------------------------------------------
set message_outputs [get_ports {msg_in_ready msg_out_valid msg_out_data[*]}]
set_output_delay {*}$core_reference -max 500 $message_outputs
set_output_delay {*}$core_reference -min 0   $message_outputs

# ----------------------------------------------------------------------------
# Design time
# ----------------------------------------------------------------------------
set dtime_outputs [get_ports {dtime_valid dtime_value[*]}]
set_output_delay {*}$core_reference -max 680 $dtime_outputs
set_output_delay {*}$core_reference -min 0   $dtime_outputs

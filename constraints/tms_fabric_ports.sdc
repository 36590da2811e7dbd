# ============================================================================
# tms_fabric_ports.sdc : AHB-Lite slave ports on fabric_clk
# ============================================================================
source /opt/signoff/sdc.tcl
set fabric_reference [at_mean_arrival fabric_clk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fabric_reference -max 2000 $ahb_inputs
set_input_delay  {*}$fabric_reference -min 0    $ahb_inputs
set_output_delay {*}$fabric_reference -max 2000 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0    $ahb_outputs

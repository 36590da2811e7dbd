# ============================================================================
# tms_func.sdc : functional mode, 800 MHz core and 200 MHz fabric
# ============================================================================
set sdc_dir [file dirname [file normalize [info script]]]

set core_period   1250
set fabric_period 5000
source $sdc_dir/tms_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $sdc_dir/tms_boundary.sdc
source $sdc_dir/tms_core_ports.sdc
source $sdc_dir/tms_fabric_ports.sdc

# scan_en holds every SE pin at 0 here, so scan_in is never sampled and
# scan_out only repeats a functional register. Neither carries functional
# data, and the scan ports are timed in shift mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
source $sdc_dir/tms_crossings.sdc

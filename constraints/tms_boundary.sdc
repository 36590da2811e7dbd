# ============================================================================
# tms_boundary.sdc : port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

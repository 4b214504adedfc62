rtl/dof_sync.v
rtl/dof_reset_sync.v
rtl/dof_clock_gate.v
rtl/dof_sram.v
rtl/dof_coeff_h.v
rtl/dof_coeff_v.v
rtl/dof_input.v
rtl/dof_hfilt.v
rtl/dof_linebuf.v
rtl/dof_vfilt.v
rtl/dof_output.v
rtl/dof_passthru.v
rtl/dof_ring.v
rtl/dof_cfg_cdc.v
rtl/milkweed_dof.v
tb/models/fakeram7_256x256.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/milkweed_dof_tb.sv

// ============================================================================
// bench.f                file list of the slice testbench
// ============================================================================
-f rtl/files.f
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/lpm_model.sv
tb/lpm_slice_tb.sv

// ============================================================================
// bench.f                file list of the slice testbench
// ============================================================================
// The RTL is not listed: each part takes its files from its design
// description, and the derivative's bench is built with LPM_DUT defined as
// lpm_slice_512.
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/lpm_model.sv
tb/lpm_slice_tb.sv

rtl/lpm_clock_gate.sv
rtl/lpm_sync.sv
rtl/lpm_reset_sync.sv
rtl/lpm_match_ram.sv
rtl/lpm_nexthop_ram.sv
rtl/lpm_key_ingress.sv
rtl/lpm_match_bank.sv
rtl/lpm_bank_encode.sv
rtl/lpm_result.sv
rtl/lpm_update.sv
rtl/lpm_reg_port.sv
rtl/lpm_slice.sv

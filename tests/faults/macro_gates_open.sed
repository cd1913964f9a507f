# ==============================================================================
# macro_gates_open.sed      routed netlist edit: macro and branch gates held on
# ==============================================================================

# Every SRAM clock pin then toggles at idle, while ce_in still keeps the
# macros inactive, so lookups and updates behave as before. The branch gates
# above the macro gates are held on too, since a shut branch gate would stop
# the macro clocks at idle whatever their own gates do.
/u_match_ram\.u_clock_gate\.u_cell /s/\.ENA([^)]*)/.ENA(1'b1)/
/u_nexthop\.u_clock_gate\.u_cell /s/\.ENA([^)]*)/.ENA(1'b1)/
/branch_gate\.u_cell /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/

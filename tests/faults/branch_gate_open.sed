# ==============================================================================
# branch_gate_open.sed      routed netlist edit: bank 1 branch gate held on
# ==============================================================================

# The gates below it keep their own enables, so lookups and updates behave as
# before and only the branch clock of bank 1 runs at idle.
/u_bank\[1\]\.u_match\.u_branch_gate\.u_cell /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/

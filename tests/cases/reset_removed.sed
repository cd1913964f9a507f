# ==============================================================================
# reset_removed.sed      netlist edit: management reset off its synchronizer
# ==============================================================================
s/\.RESETN(mgmt_rst_n)/.RESETN(1'b1)/

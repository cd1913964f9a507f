# ==============================================================================
# scan_chain_cut.sed      routed netlist edit: one scan input left open
# ==============================================================================

# The chain is cut at an ingress address flop, as by a stitch that lost its
# wire, so the pattern behind it never reaches scan_out.
/u_ingress\.lookup_address\[16\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI()/

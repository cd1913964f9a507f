# ==============================================================================
# nexthop_moved.sed      DEF edit: next-hop macro moved east in the spine
# ==============================================================================

# At 136.944 um the derivative's next-hop macro, 16.72 um wide, and its halo
# reach past the spine's east side into bank 1.
/- [^ ]*u_result\.u_nexthop\.u_ram /s/( [0-9]* \([0-9]*\) ) N ;/( 136944 \1 ) N ;/

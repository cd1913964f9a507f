# ==============================================================================
# withdrawn_in_view.sed      hand-off netlist edit: withdrawn macro in bank 0
# ==============================================================================

# The first match macro of the hand-off netlist is taken as the withdrawn
# fakeram7_256x256, as from a stale copy of the views.
0,/^\( *\)fakeram7_64x256 /s//\1fakeram7_256x256 /

# ==============================================================================
# port_flop_moved.sed      DEF edit: a register port flop moved north
# ==============================================================================

# The first register port flop goes to 100.44 um, in the middle of the spine
# and far above the register port's region at its south end.
0,/^\( *- [^ ]*u_reg_port\.[^ ]* SDF[A-Za-z0-9_]* + PLACED ( [0-9]*\) [0-9]* )/s//\1 100440 )/

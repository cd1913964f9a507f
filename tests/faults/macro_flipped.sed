# ==============================================================================
# macro_flipped.sed      final DEF edit: one match macro mirrored
# ==============================================================================

# The right column of bank 1 needs R0 (N) on both parts, so the mirrored copy
# faces its pins away from the channel. The derivative's names carry the
# slice instance in front.
/- [^ ]*u_bank\\\[1\\\]\.u_match\.u_field\\\[4\\\]\.u_match_ram\.u_ram fakeram7_64x256 /s/) N ;/) FN ;/

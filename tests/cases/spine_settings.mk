# ==============================================================================
# spine_settings.mk      spine flow settings off the derivative's layout
# ==============================================================================

# Read after the derivative's config, whose channels are 33.44 um wide and
# whose spine is narrower than 50 um.
export LPM_CHANNEL   = 30.0
export LPM_SPINE_MIN = 50.0

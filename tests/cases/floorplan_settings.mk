# ==============================================================================
# floorplan_settings.mk      flow settings off the floorplan targets
# ==============================================================================

# Read after the part's own config, so each line here overrides it.
export LPM_UTILIZATION   = 70
export LPM_ASPECT        = 1.0
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M9

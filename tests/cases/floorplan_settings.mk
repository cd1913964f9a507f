# ==============================================================================
# floorplan_settings.mk      flow settings off the floorplan targets
# ==============================================================================

export LPM_UTILIZATION   = 70
export LPM_ASPECT        = 1.0
export MACRO_PLACE_HALO  = 2 2
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M9

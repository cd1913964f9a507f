# ==============================================================================
# clocks_unclocked.sdc      constraints that define no clock
# ==============================================================================

set_case_analysis 0 [get_ports {scan_mode scan_en}]

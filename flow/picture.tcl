# ==============================================================================
# picture.tcl      layout picture from a DEF
# ==============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# Without a window the picture needs its area given, or nothing is drawn.
set die   [[ord::get_db_block] getDieArea]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width 1600.0
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set width $::env(FLOW_IMAGE_WIDTH)
}
set scale [expr {[lindex $area 2] / $width}]

# Display controls only take effect through save_image in a session
# without a window.
save_image -area $area -resolution $scale \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)

# ==============================================================================
# picture.tcl      picture of the ECO region with the new cells marked
# ==============================================================================

source [file join [file dirname [info script]] ../flow/read_layout.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Region around the new cells, with a margin of 10 um
set boxes {}
set stream [open $::env(ECO_CELLS)]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)} $line -> name]} {
        continue
    }
    set inst [$block findInst $name]
    lappend boxes [$inst getBBox]
    select -type Inst -name $name -highlight 0
}
close $stream
if {[llength $boxes] == 0} {
    error "ECO picture: no new cells found"
}
set margin [expr {10 * $dbu}]
set x0 [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / $dbu}]
set y0 [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / $dbu}]
set x1 [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / $dbu}]
set y1 [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / $dbu}]
puts [format "ECO picture: %d cells in %.1f %.1f %.1f %.1f um" [llength $boxes] $x0 $y0 $x1 $y1]

save_image -area [list $x0 $y0 $x1 $y1] -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(FLOW_IMAGE)

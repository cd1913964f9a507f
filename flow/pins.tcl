# ==============================================================================
# pins.tcl      signal pin positions of lpm_slice
# ==============================================================================

# Every signal pin stays where release 1.0 placed it, because the header
# parser and the next-hop resolver abut the block there. The io placer that
# runs after this hook leaves pins that are already placed.
source $::env(LPM_PIN_POSITIONS)

set statuses {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        dict incr statuses [$bterm getFirstPinPlacementStatus]
    }
}
puts "Pins: signal pins by status after [file tail $::env(LPM_PIN_POSITIONS)]: $statuses"

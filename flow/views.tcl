# ==============================================================================
# views.tcl      abstract LEF and timing view at one corner
# ==============================================================================

# Environment: VIEW_PLATFORM, VIEW_ODB, VIEW_SDC, VIEW_SPEF, VIEW_CORNER (SS, TT
# or FF), VIEW_OUT, VIEW_MACROS. Each corner runs in a session of its own, since a session
# with several corners loaded writes the slow clock-to-output into every view.

set platform $::env(VIEW_PLATFORM)
set corner   $::env(VIEW_CORNER)
set out      $::env(VIEW_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}

# The macros have a typical view only, which serves every corner.
foreach macro $::env(VIEW_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Layout, constraints and parasitics
# ------------------------------------------------------------------------------

read_db $::env(VIEW_ODB)
set top [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# The abstract and netlists do not depend on the corner, so the slow session
# writes them. The timing netlist leaves out the fill, decap and tap cells,
# which have no timing view, and the netlist for the top's LVS keeps them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$top.v
    write_verilog -include_pwr_gnd $out/${top}_pg.v
}

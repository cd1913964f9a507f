# ==============================================================================
# check_clocks.tcl      insertion delay, skew and port register spread
# ==============================================================================

# The macros hang on the core clock only, so mgmt_clk has no macro row.
# Environment: PLATFORM_DIR, LAYOUT_DEF, LAYOUT_SPEF, SDC_FILE and PART_MACROS
# (the part's macros). Each corner is timed in an openroad session of its own,
# so that no corner's clock arrival leaks into another's, and this session
# gathers the table.

set port_limit 30.0
set corners {slow SS fast FF}

foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_SPEF SDC_FILE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_clocks: FAIL $name not set or not found"
        exit 1
    }
}
if {![info exists ::env(PART_MACROS)] || ![llength $::env(PART_MACROS)]} {
    puts "check_clocks: FAIL PART_MACROS not set"
    exit 1
}
set macros $::env(PART_MACROS)

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

if {[info exists ::env(CLOCK_CORNER)]} {
    set platform $::env(PLATFORM_DIR)
    foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
                     [lmap macro $macros {format %s/lef/%s.lef $platform $macro}]] {
        read_lef $lef
    }
    foreach group {AO OA SIMPLE INVBUF SEQ} {
        foreach flavour {RVT LVT SLVT} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$::env(CLOCK_CORNER)_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_def $::env(LAYOUT_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(LAYOUT_SPEF)

    proc arrivals {pins} {
        set values {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && [string is double $arrival]} {
                lappend values $arrival
            }
        }
        return $values
    }

    proc row {name values} {
        if {![llength $values]} {
            puts "CLOCKS $name none"
            return
        }
        set sorted [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "CLOCKS %s %d %.1f %.1f %.1f %.1f" $name [llength $values] \
            [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }

    foreach clock {clk mgmt_clk} {
        if {![llength [get_clocks -quiet $clock]]} {
            puts "CLOCKS $clock definition none"
            exit 0
        }
    }

    foreach clock {clk mgmt_clk} {
        set registers {}
        set macro_pins {}
        foreach pin [get_pins -of_objects [all_registers -cells -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
            set reference [get_property [get_cells -of_objects $pin] ref_name]
            if {$reference in $macros} {
                lappend macro_pins $pin
            } elseif {![string match ICG* $reference]} {
                lappend registers $pin
            }
        }
        row "$clock registers" [arrivals $registers]
        if {$clock eq "clk"} {
            row "$clock macros" [arrivals $macro_pins]
        }
        set register_arrivals($clock) [arrivals $registers]
    }

    # Port registers against the mean arrival of the core registers
    set values $register_arrivals(clk)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_cells [get_cells [concat \
        [get_fanout -from [get_ports {key_valid key_addr* key_tag*}] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports {result_* key_ready}] -startpoints_only -only_cells]]]
    set offsets {}
    foreach pin [get_pins -of_objects $port_cells -filter "is_register_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && [string is double $arrival]} {
            lappend offsets [expr {$arrival - $mean}]
        }
    }
    row "clk port_offsets" $offsets
    exit 0
}

# ------------------------------------------------------------------------------
# Corners and table
# ------------------------------------------------------------------------------

set failures {}
set table {}
foreach {corner library} $corners {
    set ::env(CLOCK_CORNER) $library
    if {[catch {exec openroad -no_splash -exit [info script] 2>@1} output]} {
        lappend failures "$corner corner did not run"
        puts $output
        continue
    }
    set rows 0
    foreach line [split $output \n] {
        if {[regexp {^CLOCKS (\S+) (\S+) none$} $line -> clock group]} {
            lappend failures "$corner: $clock $group not found"
        } elseif {[regexp {^CLOCKS (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock group count least mean most spread]} {
            lappend table [list $corner $clock $group $count $least $mean $most $spread]
            incr rows
            if {$group eq "port_offsets"} {
                set worst [expr {max(abs($least), abs($most))}]
                set port_worst($corner) $worst
                if {$worst > $port_limit} {
                    lappend failures [format "%s: a port register is %.1f ps from the mean arrival" $corner $worst]
                }
            }
        }
    }
    if {$rows != 4} {
        lappend failures "$corner: $rows of 4 table rows"
        puts $output
    }
}
unset ::env(CLOCK_CORNER)

puts [format "%-6s %-9s %-13s %6s %9s %9s %9s %9s" corner clock group pins "min ps" "mean ps" "max ps" "skew ps"]
foreach entry $table {
    puts [format "%-6s %-9s %-13s %6d %9.1f %9.1f %9.1f %9.1f" {*}$entry]
}
puts "(port_offsets rows give arrival minus the mean register arrival of clk)"

if {[llength $failures]} {
    puts "check_clocks: FAIL [join $failures {; }]"
    exit 1
}
set worst_text {}
foreach {corner library} $corners {
    lappend worst_text [format "%s %.1f ps" $corner $port_worst($corner)]
}
puts "check_clocks: PASS port registers within $port_limit ps of the mean arrival ([join $worst_text {, }])"

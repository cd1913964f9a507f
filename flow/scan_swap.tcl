# ==============================================================================
# scan_swap.tcl      replace flip-flops by their scan twins
# ==============================================================================

# The scan flop has two more pins than the plain one, so the database cannot
# swap the master in place. Each flop is rebuilt under its own name with the
# same connections, and SE and SI are left open for the stitching step.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        if {[regexp {^DFF} $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "Scan swap: no scan twin of $master"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
foreach line $kept {
    puts "Scan swap: kept $line"
}

# ==============================================================================
# port_clock_detour.tcl      SPEF edit: detour on a port register's clock
# ==============================================================================

# Usage: tclsh tests/faults/port_clock_detour.tcl SPEF
# The wire from the clock leaf to the CLK pin of the key_ready register gets
# 150 um of M2 more, at the platform's 46.2 ohm/um and 0.185 fF/um, as a
# router detour would add. Half the added capacitance sits at each end.

set spef     [lindex $argv 0]
set register {u_ingress\.key_ready_q}
set added_ohm [expr {150 * 46.2311}]
set added_pf  [expr {150 * 0.184542e-3}]

set handle [open $spef]
set lines [split [read $handle] \n]
close $handle

# Name map index of the register
set index ""
foreach line $lines {
    if {[string match {\*D_NET *} $line]} {
        break
    }
    # The derivative's names carry the slice instance in front.
    if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
        set at [string first $register $name]
        if {$at == 0 || ($at > 1 && [string range $name $at-2 $at-1] eq "\\.")} {
            set index $number
            break
        }
    }
}
if {$index eq ""} {
    puts "port_clock_detour: no $register in $spef"
    exit 1
}
set pin "*$index:CLK"

# The clock net that reaches the pin, and its pin segment
set start -1
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string match {\*D_NET *} $line]} {
        set start $i
    } elseif {$start >= 0 && [lindex $line 0] eq "*I" && [lindex $line 1] eq $pin} {
        break
    }
}
if {$i == [llength $lines]} {
    puts "port_clock_detour: no net reaches $pin"
    exit 1
}

set section ""
set edited 0
set upstream ""
for {set i $start} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {$line eq "*END"} {
        break
    }
    if {[string match {\*D_NET *} $line]} {
        lset lines $i [format "*D_NET %s %g" [lindex $line 1] [expr {[lindex $line 2] + $added_pf}]]
        continue
    }
    if {$line in {*CONN *CAP *RES}} {
        set section $line
        continue
    }
    if {$section eq "*RES" && [llength $line] == 4 && [lindex $line 2] eq $pin} {
        set upstream [lindex $line 1]
        lset lines $i [format "%s %s %s %g" {*}[lrange $line 0 2] [expr {[lindex $line 3] + $added_ohm}]]
        incr edited
    }
}
for {set j $start} {$j < $i} {incr j} {
    set line [lindex $lines $j]
    if {[llength $line] == 3 && [lindex $line 1] in [list $pin $upstream] && [string is double [lindex $line 2]]} {
        lset lines $j [format "%s %s %g" [lindex $line 0] [lindex $line 1] [expr {[lindex $line 2] + $added_pf / 2}]]
        incr edited
    }
}
if {$edited != 3} {
    puts "port_clock_detour: $edited of 3 values changed at $pin"
    exit 1
}

# A new file rather than a rewrite, so that a linked copy of the build keeps
# the original.
set handle [open $spef.edited w]
puts -nonewline $handle [join $lines \n]
close $handle
file rename -force $spef.edited $spef
puts "port_clock_detour: $pin is [format %.0f $added_ohm] ohm and [format %.1f [expr {$added_pf * 1e3}]] fF further from its leaf"

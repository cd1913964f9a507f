# ==============================================================================
# flow_settings.tcl      flow config settings for the Tcl checks
# ==============================================================================

set flow_settings_reader [file join [file dirname [file normalize [info script]]] flow_settings.mk]

# Returns a dict of the named settings of the config files, read by make
# through flow_settings.mk, or raises an error. The make variables of a
# calling make are left out, so that none of them overrides the config.
proc flow_settings {configs names} {
    foreach config $configs {
        if {![file exists $config]} {
            error "flow config $config not found"
        }
    }
    set output [exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f $::flow_settings_reader \
        FLOW_CONFIG=[join $configs] SETTINGS=[join $names] 2>@1]
    set settings {}
    foreach line [split $output \n] {
        if {![regexp {^(\w+)=(.*)$} $line -> name value]} {
            error "unparsed line from the flow settings: $line"
        }
        dict set settings $name [string trim $value]
    }
    foreach name $names {
        if {![dict exists $settings $name]} {
            error "flow setting $name not reported"
        }
    }
    return $settings
}

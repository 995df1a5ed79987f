# ----------------------------------------------------------------------
# port_slack.tcl : worst setup and hold path of each port group
# ----------------------------------------------------------------------

foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)

foreach {name value} $::env(PORT_VARS) {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
foreach sdc $::env(PORT_SDC) {
    source $sdc
}

# Outputs end at their ports, inputs start at theirs
foreach {label direction pattern} $::env(PORT_GROUPS) {
    foreach delay {max min} {
        if {$direction eq "output"} {
            set paths [find_timing_paths -path_delay $delay -to [get_ports $pattern]]
        } else {
            set paths [find_timing_paths -path_delay $delay -from [get_ports $pattern]]
        }
        if {[llength $paths] == 0} {
            error "port_slack: no $delay path for $label"
        }
        set path [lindex $paths 0]
        puts [format "port slack %-10s %-5s %-4s %8.3f ns  %s to %s" $label $direction \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ----------------------------------------------------------------------
# slack_endpoints.tcl : worst setup path of every endpoint, as a table
# ----------------------------------------------------------------------

foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)

foreach {name value} $::env(SLACK_VARS) {
    set ::$name $value
}
set ::clock_tree_built 1
foreach sdc $::env(SLACK_SDC) {
    source $sdc
}

# One path per endpoint, up to the slack bound
set limit $::env(SLACK_BELOW_NS)
set out [open $::env(SLACK_OUT) w]
puts $out "slack_ns\tstart\tend\tstart_clock\tend_clock"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock   [get_name [get_property $path endpoint_clock]]
    puts $out [format "%.4f\t%s\t%s\t%s\t%s" $slack $start $end $start_clock $end_clock]
}
close $out
puts "slack_endpoints: [llength $paths] endpoints under $limit ns"

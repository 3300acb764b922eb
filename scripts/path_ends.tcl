# ============================================================================
# path_ends.tcl : setup slack of every end below a bound, at SS
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set layout   [require_file $::env(ENDS_LAYOUT)]
set spef     [expr {[info exists ::env(ENDS_SPEF)] ? $::env(ENDS_SPEF) : ""}]
set bound    $::env(ENDS_BOUND)
set out_path $::env(ENDS_OUT)

# A layout before the tree is timed with ideal clocks and placement wires;
# one after it with its propagated clocks, and with extracted wires where a
# SPEF is given.
set built [expr {![string match {[23]_*} [file tail $layout]]}]
open_corners $layout
if {$spef ne ""} {
    read_spef [require_file $spef]
} else {
    estimate_parasitics -placement
}
if {$built} {
    read_built_constraints
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $bound]

set out [open $out_path w]
puts $out "# end\tstart\tstart_clock\tend_clock\tslack_ps"
set count 0
foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set from  [get_property $path startpoint_clock]
    set to    [get_property $path endpoint_clock]
    set from  [expr {$from eq "" ? "" : [get_full_name $from]}]
    set to    [expr {$to eq "" ? "" : [get_full_name $to]}]
    puts $out [format "%s\t%s\t%s\t%s\t%.2f" $end $start $from $to [get_property $path slack]]
    incr count
}
close $out
puts [format "Ends: %d under %.0f ps at slow, in %s" $count $bound $out_path]

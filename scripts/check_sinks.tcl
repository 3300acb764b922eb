# ============================================================================
# check_sinks.tcl : register sinks and clone slack on the routed design
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set odb         [expr {[info exists ::env(CHECK_ODB)]   ? $::env(CHECK_ODB)   : "$flow_dir/final.odb"}]
set spef        [expr {[info exists ::env(CHECK_SPEF)]  ? $::env(CHECK_SPEF)  : "$flow_dir/final.spef"}]
set clone_table [expr {[info exists ::env(CLONE_TABLE)] ? $::env(CLONE_TABLE) : "$flow_dir/3_2_clone.tsv"}]
set out_dir     $check_dir
set sink_limit  [expr {[info exists ::env(SINK_LIMIT)]  ? $::env(SINK_LIMIT)  : 32}]

open_corners [require_file $odb] 1
read_spef [require_file $spef]
require_file $clone_table
file mkdir $out_dir

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# A sink is a cell input reached from the register through buffers and
# inverters only.
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                incr count [sinks $output]
            }
        } else {
            incr count
        }
    }
    return $count
}

proc register_sinks {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr count [sinks [$iterm getNet]]
        }
    }
    return $count
}

set checked 0
set largest {0 none}
set over    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![regexp {^(u_moment_array|u_solver)\.} [$inst getName]]} continue
    set count [register_sinks $inst]
    incr checked
    if {$count > [lindex $largest 0]} {
        set largest [list $count [$inst getName]]
    }
    if {$count > $sink_limit} {
        lappend over [list $count [$inst getName]]
    }
}

puts [format "Sinks: %d registers of the moment array and solver, largest %d (%s), limit %d" \
    $checked {*}$largest $sink_limit]
foreach entry [lsort -integer -decreasing -index 0 $over] {
    puts [format "Sinks: %4d  %s" {*}$entry]
}

# ----------------------------------------------------------------------------
# Clone table
# ----------------------------------------------------------------------------

# The table from placement gains the routed sink count and setup slack of
# each register that it lists, taken over the register and its clones.
proc output_slack {inst} {
    set slack ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    return $slack
}

set in  [open $clone_table]
set out [open $out_dir/clone_table_routed.tsv w]
set header [split [gets $in] "\t"]
set column [lsearch -exact $header register]
if {$column < 0} {
    error "$clone_table has no register column"
}
puts $out [join [concat $header {routed_copies routed_sinks_max routed_slack_ps}] "\t"]
set missing {}
while {[gets $in line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    set name   [lindex $fields $column]
    set inst   [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    set copies [list $inst]
    for {set index 1} {[$block findInst ${name}_clone$index] ne "NULL"} {incr index} {
        lappend copies [$block findInst ${name}_clone$index]
    }
    set most  0
    set slack ""
    foreach copy $copies {
        set most [expr {max($most, [register_sinks $copy])}]
        set value [output_slack $copy]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    puts $out [join [concat $fields [list [llength $copies] $most [format %.1f $slack]]] "\t"]
}
close $in
close $out
puts "Clone table: $out_dir/clone_table_routed.tsv"

if {[llength $missing]} {
    puts "Clone table: [llength $missing] listed registers are not in the design, such as [lindex $missing 0]"
}
if {[llength $over] || [llength $missing] || $checked == 0} {
    puts "FAIL: sinks"
    exit 1
}
puts "PASS: sinks"

# ============================================================================
# check_clock_trees.tcl : tree skew, insertion and macro clock advance
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set odb  [expr {[info exists ::env(CHECK_ODB)]  ? $::env(CHECK_ODB)  : "$flow_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow_dir/final.spef"}]

# Limits
set tree_gap_limit   20.0
set advance_least    25.0
set advance_most     [tcl::mathfunc::max {*}[lmap {column band} $advance_band {lindex $band 1}]]

open_corners [require_file $odb] 1
read_spef [require_file $spef]

# Rising clock arrival at a pin, midway between early and late.
proc arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Register clock pins of a clock; macros and clock gates are no sinks.
proc register_pins {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_full_name [get_property $pin instance]]
        set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
        if {[regexp {^(fakeram|ICG)} $master]} continue
        lappend found [get_full_name $pin]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set failures {}
foreach clock {clk axi_clk} {
    set pins($clock) [register_pins $clock]
    if {![llength $pins($clock)]} {
        lappend failures "no registers on $clock"
    }
}

puts [format "%-8s %-6s %8s %10s %10s %10s %8s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach corner {slow fast} {
    foreach clock {clk axi_clk} {
        set times {}
        foreach pin $pins($clock) {
            set time [arrival $pin $corner]
            if {$time eq ""} {
                lappend failures "no arrival at $pin"
                continue
            }
            lappend times $time
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-8s %-6s %8d %10.1f %10.1f %10.1f %8.1f" $clock $corner [llength $times] \
            $low $mean($clock,$corner) $high [expr {$high - $low}]]
        puts [format "FIGURE %s_insertion_%s_ps %.1f" $clock $corner $mean($clock,$corner)]
        puts [format "FIGURE %s_skew_%s_ps %.1f" $clock $corner [expr {$high - $low}]]
    }
    set gap [expr {$mean(clk,$corner) - $mean(axi_clk,$corner)}]
    puts [format "Trees at %s: clk minus axi_clk %.1f ps, limit %.0f ps" $corner $gap $tree_gap_limit]
    puts [format "FIGURE tree_gap_%s_ps %.1f" $corner $gap]
    if {abs($gap) > $tree_gap_limit} {
        lappend failures "trees $gap ps apart at $corner"
    }
}

# ----------------------------------------------------------------------------
# Macro clock advance
# ----------------------------------------------------------------------------

# The advance binds at the fast corner, where the SRAM hold needs it.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin "[$inst getName]/clk"
    set line [format "Macro %-48s" [$inst getName]]
    foreach corner {slow fast} {
        set advance [expr {$mean(clk,$corner) - [arrival $pin $corner]}]
        append line [format "  %s %6.1f ps ahead" $corner $advance]
    }
    puts $line
    if {$advance < $advance_least || $advance > $advance_most} {
        lappend failures "[$inst getName] clocked $advance ps ahead at fast"
    }
}

# Hold buffers in front of the SRAM inputs, which the advance should spare.
set padded  0
set buffers 0
set inputs  0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        incr inputs
        set chain 0
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
            incr chain
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$chain} {
            incr padded
            incr buffers $chain
        }
    }
}
puts "Macro inputs: $padded of $inputs pins behind hold buffers, $buffers buffers"
puts "FIGURE macro_input_hold_buffers $buffers"

foreach failure $failures {
    puts "Fault: $failure"
}
if {[llength $failures]} {
    puts "FAIL: clock trees"
    exit 1
}
puts "PASS: clock trees"

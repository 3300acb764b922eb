# ============================================================================
# clock_groups.tcl : register clock arrivals by clock gate branch
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set odb [require_file $::env(GROUPS_ODB)]
open_corners $odb 1
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    read_spef [require_file $::env(GROUPS_SPEF)]
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Branch of a register: the clock gate or clock port its clock comes from
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return "[[lindex [$net getBTerms] 0] getName] (free)"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [regsub {\.u_icg$} [$driver getName] ""]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return "[$driver getName] (other)"
        }
        set net [$input getNet]
    }
    return "undriven"
}

proc arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set members {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH|DFFL)} $master]} continue
    dict lappend members [branch_of $inst] $inst
}

# Arrivals of each branch
set out ""
if {[info exists ::env(GROUPS_OUT)]} {
    set out [open $::env(GROUPS_OUT) w]
    puts $out [join {branch corner registers min_ps mean_ps max_ps} "\t"]
}
puts [format "%-44s %6s %5s %8s %8s %8s" branch corner regs "min ps" "mean ps" "max ps"]
foreach {name insts} [lsort -stride 2 -index 0 $members] {
    foreach corner {slow fast} {
        set times {}
        foreach inst $insts {
            set time [arrival "[$inst getName]/CLK" $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [list $name $corner [llength $insts] \
            [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$times]]]
        puts [format "%-44s %6s %5d %8s %8s %8s" {*}$line]
        if {$out ne ""} {
            puts $out [join $line "\t"]
        }
    }
}
if {$out ne ""} {
    close $out
}

# Clock gates against their sinks
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [regsub {\.u_icg$} [$inst getName] ""]
    set box [$inst getBBox]
    set insts [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $insts {
        set member_box [$member getBBox]
        set sum_x [expr {$sum_x + [$member_box xMin]}]
        set sum_y [expr {$sum_y + [$member_box yMin]}]
    }
    set count [expr {max(1, [llength $insts])}]
    puts [format "Gate %-40s at %7.1f %7.1f um, sinks centred at %7.1f %7.1f um, gate input at slow %s ps fast %s ps" \
        $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
        [arrival "[$inst getName]/CLK" slow] [arrival "[$inst getName]/CLK" fast]]
}

# ============================================================================
# handoff_sdc.tcl : stand-alone hand-off constraints of one mode
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set mode       $::env(HANDOFF_MODE)
set layout_dir $::env(LAYOUT_DIR)
set out_dir    $::env(HANDOFF_DIR)
set work_dir   $::env(HANDOFF_WORK)
set block_sdc  [require_file [mode_sdc $mode]]
file mkdir $out_dir $work_dir

# Both corners are loaded in one session. The block's constraints take, at
# each corner on its own, the register whose arrival midway between early
# and late is nearest the mean. The hand-off pin is the register whose early
# and late arrivals come nearest those of both corners' choices.
read_corner_libraries
read_db [require_file $layout_dir/final.odb]
read_spef [require_file $layout_dir/final.spef]
set ::clock_tree_built 1
read_sdc $block_sdc

set corners    {slow SS fast FF}
set references {}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, early and late
proc edges {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

proc reference_pin {clock} {
    set sinks [::clock_arrival::sinks $clock]
    if {[lsort [dict keys $sinks]] ne [lsort [dict keys $::corners]]} {
        error "$clock has no register arrivals at [dict keys $::corners]"
    }

    # Each corner's own choice, as the block's constraints make it
    set chosen {}
    foreach {corner label} $::corners {
        set times [dict get $sinks $corner]
        set mean  [::clock_arrival::mean $times]
        set ranked [lmap {pin time} $times {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
        set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
        dict set chosen $corner [edges $best $corner]
        dict set ::references $clock $label mean $mean
    }

    # Candidates near the mean at both corners, ranked by the largest gap of
    # their early and late arrivals to those of the corners' choices
    set best ""
    set best_gap ""
    dict for {pin time} [dict get $sinks slow] {
        set near 1
        foreach {corner label} $::corners {
            set mean [dict get $::references $clock $label mean]
            if {abs([dict get $sinks $corner $pin] - $mean) > 2.0} {
                set near 0
            }
        }
        if {!$near} continue
        set gap 0.0
        foreach {corner label} $::corners {
            foreach own [edges $pin $corner] target [dict get $chosen $corner] {
                set gap [expr {max($gap, abs($own - $target))}]
            }
        }
        if {$best_gap eq "" || $gap < $best_gap
            || ($gap == $best_gap && [get_full_name $pin] < [get_full_name $best])} {
            set best $pin
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "$clock has no register within 2 ps of its mean arrival at both corners"
    }

    set name [get_full_name $best]
    set found [get_pins $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
        error "the pin name $name does not find that pin alone"
    }
    dict set ::references $clock pin $name
    foreach {corner label} $::corners {
        lassign [edges $best $corner] early late
        dict set ::references $clock $label arrival [expr {($early + $late) / 2.0}]
    }
    puts [format "Reference: %s %s, early and late arrivals within %.3f ps of each corner's own choice" \
        $clock $name $best_gap]
    return "-clock $clock -reference_pin \[get_pins [list $name]\]"
}

# ----------------------------------------------------------------------------
# Constraint text
# ----------------------------------------------------------------------------

# The block's constraints are rewritten command by command. Comments stay
# where they are, variables are replaced by the text they stand for, and
# lists built in Tcl are written out in full.
set plain_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
    set_load set_input_transition set_max_transition set_max_fanout
    set_max_capacitance set_timing_derate set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
}
set values [interp create -safe]
set words  {}

proc commands {text} {
    set found {}
    set pending ""
    foreach line [split $text "\n"] {
        if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend found [string trim $line]
            continue
        }
        append pending $line "\n"
        if {[info complete $pending]} {
            lappend found [string trimright $pending]
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "unfinished command: $pending"
    }
    return $found
}

proc substitute {command} {
    set out ""
    while {[regexp -indices {(\{\*\})?\$(\w+)} $command match splice name]} {
        set variable [string range $command {*}$name]
        if {![dict exists $::words $variable]} {
            error "\$$variable has no value in: $command"
        }
        lassign [dict get $::words $variable] text spliced
        if {$spliced != ([lindex $splice 0] >= 0)} {
            error "\$$variable is not used as it was set in: $command"
        }

        # Spaces beside a replaced word lined it up with the line above, which
        # it no longer does. Those after the command name are kept, and other
        # padding before a query on such a line goes as well.
        set before [string range $command 0 [lindex $match 0]-1]
        if {$out ne "" || ![regexp {^\S+\s+$} $before]} {
            regsub {\s{2,}$} $before " " before
        }
        append out $before $text
        set command [string range $command [lindex $match 1]+1 end]
        regsub {^\s{2,}} $command " " command
    }
    return $out$command
}

# A word of the written file, a list of names in braces where needed.
proc braced {word} {
    foreach name $word {
        if {[regexp {[\s{}\\"]} $name]} {
            error "no plain SDC word for $name"
        }
    }
    if {[llength $word] > 1 || [regexp {[$\[\];]} $word]} {
        return "{[join $word]}"
    }
    return $word
}

proc assign {name value} {
    if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
        dict set ::words $name [list [reference_pin $clock] 1]
    } elseif {[regexp {^\[((?:get|all)_\w+)(.*)\]$} $value -> query arguments]} {
        if {[regexp {[$\[]} $arguments]} {
            set arguments [lmap word [$::values eval "list $arguments"] { braced $word }]
            set value "\[$query [join $arguments]\]"
        }
        dict set ::words $name [list $value 0]
    } elseif {![regexp {[$\[]} $value]} {
        $::values eval [list set $name [lindex $value 0]]
        dict set ::words $name [list $value 0]
    } else {
        error "set $name $value is no constraint that can be written out"
    }
}

proc rewrite {command} {
    set verb [lindex [regexp -inline {^\S+} $command] 0]
    if {$verb in {source set_driving_cell}} {
        return {}
    }
    if {$verb eq "set"} {
        if {![regexp {^set\s+(\w+)\s+(.+)$} $command -> name value]} {
            error "unreadable assignment: $command"
        }
        assign $name [string trim $value]
        return {}
    }

    # The clocks of the hand-off are propagated in any case.
    if {$verb eq "if"} {
        if {[llength $command] != 3 || ![string match *clock_tree_built* [lindex $command 1]]} {
            error "only the clock tree condition can be written out: $command"
        }
        set lines {}
        foreach inner [commands [lindex $command 2]] {
            if {$inner ne "" && [string index $inner 0] ne "#"} {
                lappend lines {*}[rewrite [string trim $inner]]
            }
        }
        return $lines
    }

    if {$verb ni $::plain_commands} {
        error "$verb is no plain SDC command"
    }
    set written [substitute $command]
    if {$written ne $command} {
        regexp {^(\S+\s+)(.*)$} $written -> verb rest
        set written $verb[regsub -all {(\S)\s{2,}\[} $rest {\1 [}]
    }
    return [list $written]
}

set lines {}
foreach command [commands [read [set in [open $block_sdc]]]] {
    if {$command eq "" || [string index $command 0] eq "#"} {
        # A label whose commands were all dropped keeps no blank line.
        set last [lindex $lines end]
        if {$command eq "" && ($last eq "" || ([string index $last 0] eq "#" && ![regexp {^# [-=]{20}} $last]))} {
            continue
        }
        lappend lines $command
    } else {
        lappend lines {*}[rewrite $command]
    }
}
close $in

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set width [tcl::mathfunc::max {*}[lmap clock [dict keys $references] { string length [dict get $references $clock pin] }]]
set note [list \
    "" \
    "# Hand-off copy of $block_sdc for the final layout. It stands" \
    "# alone, and the top level sets its own driving cells. Every port budget" \
    "# counts from a register clock pin whose arrival is the mean register" \
    "# arrival of its clock at SS and at FF:" \
    "#"]
dict for {clock entry} $references {
    set line [format "#   %-8s %-*s" $clock $width [dict get $entry pin]]
    foreach label {SS FF} {
        append line [format "  %s %.2f ps, mean %.2f" $label [dict get $entry $label arrival] [dict get $entry $label mean]]
    }
    lappend note $line
}

# The note goes below the banner, the first three lines.
set out [open $out_dir/iqe_$mode.sdc w]
puts $out [join [concat [lrange $lines 0 2] $note [lrange $lines 3 end]] "\n"]
close $out

set out [open $work_dir/reference_pins_$mode.tsv w]
puts $out [join {mode clock pin corner arrival_ps mean_ps difference_ps} "\t"]
dict for {clock entry} $references {
    foreach label {SS FF} {
        set arrival [dict get $entry $label arrival]
        set mean    [dict get $entry $label mean]
        puts $out [join [list $mode $clock [dict get $entry pin] $label [format %.3f $arrival] \
            [format %.3f $mean] [format %.3f [expr {$arrival - $mean}]]] "\t"]
    }
}
close $out

dict for {clock entry} $references {
    puts [format "Reference: %s %s %s SS %.3f ps (mean %.3f) FF %.3f ps (mean %.3f)" $mode $clock \
        [dict get $entry pin] [dict get $entry SS arrival] [dict get $entry SS mean] \
        [dict get $entry FF arrival] [dict get $entry FF mean]]
}

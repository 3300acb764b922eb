# ============================================================================
# clone_figures.tcl : sinks and slack of the cloned registers
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set database   $::env(FIGURES_DATABASE)
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $flow_dir}]
set out_path   $::env(FIGURES_OUT)

# ----------------------------------------------------------------------------
# Database at the slow corner
# ----------------------------------------------------------------------------

# Both databases are timed in the functional mode as sign-off reads it: at
# placement with ideal clocks and estimated wires, after routing with the
# built trees and the extracted SPEF.
read_slow_corner
if {$database eq "placed"} {
    read_db [require_file $layout_dir/3_1_place.odb]
    read_sdc [mode_sdc func]
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} elseif {$database eq "routed"} {
    read_db [require_file $layout_dir/final.odb]
    set ::clock_tree_built 1
    read_sdc [mode_sdc func]
    source $platform_dir/setRC.tcl
    read_spef [require_file $layout_dir/final.spef]
} else {
    error "FIGURES_DATABASE must be placed or routed, not $database"
}

set block [ord::get_db_block]

# Masters of the SRAM macros, whose Liberty is typical only
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}

# ----------------------------------------------------------------------------
# Sinks and slack
# ----------------------------------------------------------------------------

# A sink is a cell input reached through buffers and inverters only, as the
# layout checks count it.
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

# Worst setup slack of the paths into and out of a register, in ps, and
# whether that path starts or ends at an SRAM macro.
proc register_slack {inst} {
    set worst ""
    set macro 0
    foreach pin_name {D QN} {
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
            set slack [expr {[$path slack] * 1e12}]
            if {$worst ne "" && $slack >= $worst} continue
            set worst $slack
            set macro 0
            foreach end [list [$path startpoint] [$path endpoint]] {
                if {[dict exists $::macro_masters [get_property [$end instance] ref_name]]} {
                    set macro 1
                }
            }
        }
    }
    if {$worst eq ""} {
        error "no timed path through [$inst getName]"
    }
    return [list [format %.1f $worst] $macro]
}

# ----------------------------------------------------------------------------
# Cloned registers
# ----------------------------------------------------------------------------

# Clones are named after their register with _cloneN, so the copies of each
# register are collected by name.
set copies_of {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_clone([0-9]+)$} [$inst getName] -> base index]} {
        dict lappend copies_of $base [list $index $inst]
    }
}

set table [open [require_file $layout_dir/3_2_clone.tsv]]
set header [split [gets $table] "\t"]
if {[lindex $header 0] ne "register"} {
    error "3_2_clone.tsv has no register column"
}
set lines {}
set listed {}
while {[gets $table line] >= 0} {
    if {$line eq ""} continue
    lappend lines $line
    dict set listed [lindex [split $line "\t"] 0] 1
}
close $table

# A clone that the stage split again after repair has a row of its own.
# Its copies are counted with the register that it was cloned from.
set out [open $out_path w]
set rows 0
foreach line $lines {
    set name [lindex [split $line "\t"] 0]
    if {[regexp {^(.*)_clone[0-9]+$} $name -> base] && [dict exists $listed $base]} {
        puts "Clone figures: $name, split again, counted with $base"
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name of the clone table is not in the $database database"
    }
    set copies [list $inst]
    if {$database eq "routed" && [dict exists $copies_of $name]} {
        foreach entry [lsort -integer -index 0 [dict get $copies_of $name]] {
            lappend copies [lindex $entry 1]
        }
    }

    set counts {}
    set worst  ""
    set macro  0
    foreach copy $copies {
        lappend counts [register_sinks $copy]
        lassign [register_slack $copy] slack on_macro
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set macro $on_macro
        }
    }
    puts $out [join [list register $name [llength $copies] [join $counts ,] $worst $macro] "\t"]
    incr rows
}
puts "Clone figures: $rows registers of the clone table on the $database database"

# ----------------------------------------------------------------------------
# Largest sink count and SLVT share
# ----------------------------------------------------------------------------

if {$database eq "routed"} {
    set largest {u_moment_array {0 none} u_solver {0 none}}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set unit [lindex [split [$inst getName] .] 0]
        if {![dict exists $largest $unit]} continue
        set count [register_sinks $inst]
        if {$count > [lindex [dict get $largest $unit] 0]} {
            dict set largest $unit [list $count [$inst getName]]
        }
    }
    dict for {unit entry} $largest {
        puts $out [join [list largest $unit {*}$entry] "\t"]
        puts "Clone figures: largest sink count in $unit [lindex $entry 0] ([lindex $entry 1])"
    }

    # Fill and taps carry no logic and are left out, as in the layout checks.
    set flavours {L 0 SL 0 other 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
        if {[regexp {_ASAP7_75t_(L|SL)$} $name -> flavour]} {
            dict incr flavours $flavour
        } else {
            dict incr flavours other
        }
    }
    puts $out [join [list cells [dict get $flavours SL] [dict get $flavours L] [dict get $flavours other]] "\t"]
    puts "Clone figures: cells $flavours"
}
close $out

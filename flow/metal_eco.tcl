# ============================================================================
# metal_eco.tcl : metal-only patch on the spares of a routed database
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set start_odb  [require_file $::env(ECO_START)]
set patch_file [require_file $::env(ECO_PATCH)]
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)}]

open_corners $start_odb 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc patch_error {line message} {
    error "patch $::patch_file line $line: $message"
}

# Names in the patch are written plainly; the database escapes brackets.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    return $net
}

proc find_iterm {reference} {
    set slash [string last / $reference]
    set name  [string range $reference 0 [expr {$slash - 1}]]
    set inst  [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    if {$slash < 1 || $inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Every cell in the block with its master, place and status, so that the
# end of the stage can show that nothing was added, removed or moved.
proc instance_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}

# ----------------------------------------------------------------------------
# Timing of the start database
# ----------------------------------------------------------------------------

read_spef [require_file [file rootname $start_odb].spef]
report_stage metal_eco_start
set before [instance_record]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Commands, one a line:
#   cell  NAME KIND          a cell taken from the spares of that kind
#   net   NAME               a new net
#   pin   NAME/PIN NET       NET is a new net, an existing net, INST/PIN for
#                            the net on an existing pin, or tie_high or
#                            tie_low of the spare's own group
#   clock NAME/PIN DOMAIN    the nearest leaf net of clk or axi_clk
#   move  NET FROM/PIN TO/PIN  the net takes its driver from TO instead of
#                            FROM, and TO's unloaded net goes to FROM
set cells     [dict create]
set new_nets  [dict create]
set pins      [dict create]
set clocks    [dict create]
set moves     {}

set in [open $patch_file]
set number 0
foreach text [split [read $in] "\n"] {
    incr number
    set words [regexp -inline -all {\S+} [regsub {#.*} $text ""]]
    if {![llength $words]} continue
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        cell {
            if {[llength $arguments] != 2} { patch_error $number "cell takes a name and a kind" }
            lassign $arguments name kind
            if {[dict exists $cells $name]} { patch_error $number "cell $name is given twice" }
            set master [[ord::get_db] findMaster $kind$spare_suffix]
            if {$master eq "NULL"} { patch_error $number "no cell kind $kind" }
            dict set cells $name [list $kind $master $number]
        }
        net {
            if {[llength $arguments] != 1} { patch_error $number "net takes a name" }
            set name [lindex $arguments 0]
            if {[dict exists $new_nets $name] || [find_net $name] ne "NULL"} {
                patch_error $number "net $name exists already"
            }
            dict set new_nets $name $number
        }
        pin - clock {
            if {[llength $arguments] != 2} { patch_error $number "[lindex $words 0] takes CELL/PIN and a net or domain" }
            lassign $arguments reference target
            lassign [split $reference /] name pin
            if {![dict exists $cells $name]} { patch_error $number "no patch cell $name" }
            set mterm [[lindex [dict get $cells $name] 1] findMTerm $pin]
            if {$mterm eq "NULL"} { patch_error $number "cell $name has no pin $pin" }
            if {[dict exists $pins $name $pin] || [dict exists $clocks $name $pin]} {
                patch_error $number "pin $reference is given twice"
            }
            if {[lindex $words 0] eq "clock"} {
                if {$target ni {clk axi_clk}} { patch_error $number "no clock domain $target" }
                if {[$mterm getIoType] ne "INPUT"} { patch_error $number "clock pin $reference is no input" }
                dict set clocks $name $pin $target
                continue
            }
            if {$target in {tie_high tie_low}} {
                set connection [list tie [string range $target 4 end]]
            } elseif {[dict exists $new_nets $target]} {
                set connection [list new $target]
            } elseif {[string first / $target] > 0} {
                set iterm [find_iterm $target]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { patch_error $number "no net on pin $target" }
                set connection [list net [$iterm getNet]]
            } elseif {[find_net $target] ne "NULL"} {
                set connection [list net [find_net $target]]
            } else {
                patch_error $number "no net $target"
            }
            if {[lindex $connection 0] eq "net"} {
                set net [lindex $connection 1]
                if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                    patch_error $number "net [$net getName] is a supply or clock net"
                }
            }
            if {[$mterm getIoType] eq "OUTPUT" && [lindex $connection 0] ne "new"} {
                patch_error $number "output $reference may drive a new net only"
            }
            dict set pins $name $pin [concat $connection [list [$mterm getIoType] $number]]
        }
        move {
            if {[llength $arguments] != 3} { patch_error $number "move takes a net and two driver pins" }
            lassign $arguments name from_name to_name
            set net  [find_net $name]
            set from [find_iterm $from_name]
            set to   [find_iterm $to_name]
            if {$net eq "NULL"} { patch_error $number "no net $name" }
            if {$from eq "NULL" || $to eq "NULL"} { patch_error $number "no pin $from_name or $to_name" }
            if {[$from getNet] ne $net || ![$from isOutputSignal]} {
                patch_error $number "$from_name does not drive $name"
            }
            if {![$to isOutputSignal]} { patch_error $number "$to_name is no output" }
            set other [$to getNet]
            if {$other ne "NULL" && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0)} {
                patch_error $number "$to_name drives the loaded net [$other getName]"
            }
            lappend moves [list $net $from $to $other $from_name $to_name]
        }
        default {
            patch_error $number "unknown command [lindex $words 0]"
        }
    }
}
close $in

# Every signal input of a patch cell is named, so that no pin keeps a tie
# by accident, and every new net has exactly one driver and a load.
set drivers [dict create]
set loads   [dict create]
dict for {name entry} $cells {
    lassign $entry kind master number
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT" && ![dict exists $pins $name $pin] && ![dict exists $clocks $name $pin]} {
            patch_error $number "input $name/$pin is not given"
        }
    }
    if {[dict exists $pins $name]} {
        dict for {pin connection} [dict get $pins $name] {
            lassign $connection type target direction
            if {$type ne "new"} continue
            dict lappend [expr {$direction eq "OUTPUT" ? "drivers" : "loads"}] $target $name/$pin
        }
    }
}
dict for {name number} $new_nets {
    if {![dict exists $drivers $name] || [llength [dict get $drivers $name]] != 1} {
        patch_error $number "new net $name needs exactly one driver"
    }
    if {![dict exists $loads $name]} {
        patch_error $number "new net $name has no load"
    }
}
if {![dict size $cells] && ![llength $moves]} {
    error "patch $patch_file holds no cell and no move"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input is on its own group's ties and no
# output has a net.
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([A-Za-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
    set free 1
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni [list spare_${group}_tie_high spare_${group}_tie_low]} {
                set free 0
            }
        } elseif {$net ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_spares $kind [list $inst $group]
    }
}

proc net_points {net {skip ""}} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $skip} {
            lappend points [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# The pins that a patch cell connects to, as far as they are known: those
# of existing nets, and those of patch cells already mapped on new nets.
proc cell_points {name} {
    set points {}
    if {![dict exists $::pins $name]} {
        return $points
    }
    dict for {pin connection} [dict get $::pins $name] {
        lassign $connection type target
        if {$type eq "net"} {
            lappend points {*}[net_points $target [expr {[dict exists $::mapped $name] ? [dict get $::mapped $name] : ""}]]
        } elseif {$type eq "new"} {
            dict for {other other_pins} $::pins {
                if {$other eq $name || ![dict exists $::mapped $other]} continue
                dict for {other_pin other_connection} $other_pins {
                    if {[lrange $other_connection 0 1] eq [list new $target]} {
                        lappend points [centre [dict get $::mapped $other]]
                    }
                }
            }
        }
    }
    return $points
}

# Cells with the most known pins are mapped first. A cell that reaches no
# known pin yet is placed at the centroid of the patch's live pins.
set live_points {}
dict for {name cell_pins} $pins {
    dict for {pin connection} $cell_pins {
        if {[lindex $connection 0] eq "net"} {
            lappend live_points {*}[net_points [lindex $connection 1]]
        }
    }
}
set mapped [dict create]
set group_of [dict create]
while {[dict size $mapped] < [dict size $cells]} {
    set best ""
    set best_points {}
    dict for {name entry} $cells {
        if {[dict exists $mapped $name]} continue
        set points [cell_points $name]
        if {$best eq "" || [llength $points] > [llength $best_points]} {
            set best $name
            set best_points $points
        }
    }
    if {[llength $best_points]} {
        set target [centroid $best_points]
    } elseif {[llength $live_points]} {
        set target [centroid $live_points]
    } else {
        error "patch $patch_file reads no existing net, so its cells have no place to go"
    }

    set kind [lindex [dict get $cells $best] 0]
    set choice ""
    set nearest ""
    if {[dict exists $free_spares $kind]} {
        foreach candidate [dict get $free_spares $kind] {
            set inst [lindex $candidate 0]
            set gap [distance [centre $inst] $target]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
                set choice $candidate
            }
        }
    }
    if {$choice eq ""} {
        error "no free spare of kind $kind left for patch cell $best"
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $choice]
    dict set mapped $best [lindex $choice 0]
    dict set group_of $best [lindex $choice 1]
}

# ----------------------------------------------------------------------------
# Leaf clock nets
# ----------------------------------------------------------------------------

# The clock port at the root of a net, traced through buffers, inverters
# and clock gates, and whether a gate was passed.
proc clock_root {net} {
    if {[llength [$net getBTerms]]} {
        return [list [[lindex [$net getBTerms] 0] getName] 0]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
            set gated 1
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set input [$inst findITerm A]
            set gated 0
        } else {
            return {}
        }
        if {[$input getNet] eq "NULL"} {
            return {}
        }
        set root [clock_root [$input getNet]]
        if {![llength $root]} {
            return {}
        }
        return [list [lindex $root 0] [expr {$gated || [lindex $root 1]}]]
    }
    return {}
}

# A leaf net is driven by a clock tree buffer and already drives the clock
# pins of registers, spares apart.
set leaf_nets [dict create]
if {[dict size $clocks]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set net [$clock_pin getNet]
        dict lappend leaf_nets [$net getName] [centre $inst]
    }
    dict for {name sinks} $leaf_nets {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
        set root [clock_root $net]
        if {![regexp {^BUF} $driver] || ![llength $root]} {
            dict unset leaf_nets $name
            continue
        }
        dict set leaf_nets $name [list $net {*}$root $sinks]
    }
}

set clock_choice [dict create]
dict for {name cell_clocks} $clocks {
    set here [centre [dict get $mapped $name]]
    dict for {pin domain} $cell_clocks {
        set best ""
        set nearest ""
        dict for {leaf entry} $leaf_nets {
            lassign $entry net root gated sinks
            if {$root ne $domain} continue
            foreach sink $sinks {
                set gap [distance $here $sink]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                    set best $entry
                }
            }
        }
        if {$best eq ""} {
            error "no leaf net of $domain for $name/$pin"
        }
        dict set clock_choice $name $pin [list {*}$best $nearest]
    }
}

# ----------------------------------------------------------------------------
# Summary of the mapping
# ----------------------------------------------------------------------------

dict for {name inst} $mapped {
    set here   [centre $inst]
    set points [cell_points $name]
    set gap    [expr {[llength $points] ? [distance $here [centroid $points]] : 0}]
    set far    0
    foreach point $points {
        set far [expr {max($far, [distance $here $point])}]
    }
    lassign $here x y
    puts [format "Spare: %-16s -> %-22s at (%.2f, %.2f) um, %.2f um from the centroid of its %d pins, farthest %.2f um" \
        $name [$inst getName] [microns $x] [microns $y] [microns $gap] [llength $points] [microns $far]]
}
dict for {name cell_clocks} $clock_choice {
    dict for {pin entry} $cell_clocks {
        lassign $entry net root gated sinks nearest
        puts [format "Clock: %-16s -> %s (%s%s, %d register clock pins), nearest %.2f um" "$name/$pin" \
            [$net getName] $root [expr {$gated ? ", behind a clock gate" : ""}] [llength $sinks] [microns $nearest]]
    }
}
foreach move $moves {
    lassign $move net from to other from_name to_name
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $from} {
            lappend loads [centre [$iterm getInst]]
        }
    }
    set gap [expr {[llength $loads] ? [distance [centre [$to getInst]] [centroid $loads]] : 0}]
    puts [format "Move: %s from %s to %s, %.2f um from the centroid of its %d loads" \
        [$net getName] $from_name $to_name [microns $gap] [llength $loads]]
}
if {$check_only} {
    puts "ECO: patch checked, nothing changed"
    exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Dont_touch on the spares, the revision cells and their tie nets is lifted
# for each edit and set again after it.
set touched [dict create]
set held    {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        release $old
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    release $net
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

dict for {name number} $new_nets {
    dict set new_nets $name [odb::dbNet_create $block $name]
}

dict for {name inst} $mapped {
    release $inst
    set group [dict get $group_of $name]
    if {[dict exists $pins $name]} {
        dict for {pin connection} [dict get $pins $name] {
            lassign $connection type target
            switch $type {
                tie { set net [$block findNet spare_${group}_tie_$target] }
                new { set net [dict get $new_nets $target] }
                net { set net $target }
            }
            attach [$inst findITerm $pin] $net
        }
    }
    if {[dict exists $clock_choice $name]} {
        dict for {pin entry} [dict get $clock_choice $name] {
            attach [$inst findITerm $pin] [lindex $entry 0]
        }
    }
}

foreach move $moves {
    lassign $move net from to other
    foreach object [list [$from getInst] [$to getInst] $net] {
        release $object
    }
    if {$other ne "NULL"} {
        release $other
        dict set touched [$other getName] $other
    }
    $from disconnect
    if {$other ne "NULL"} {
        $to disconnect
        $from connect $other
    }
    $to connect $net
    dict set touched [$net getName] $net
}

foreach object $held {
    $object setDoNotTouch 1
}

# Wires of every net whose pins changed are destroyed, so that the router
# lays them anew from the updated guides.
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "Net: $name, [llength [$net getITerms]] pins"
    incr rerouted
}
puts [format "ECO: %d spares used, %d nets moved, %d nets to route" [dict size $mapped] [llength $moves] $rerouted]

global_route -end_incremental \
    -congestion_report_file $flow_dir/reports/metal_eco_congestion.rpt

# Antennas are cured by metal bridges alone, because a diode or repeater
# would add a cell to the base layers.
detailed_route \
    -output_drc           $flow_dir/reports/metal_eco_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -bridge_antennas \
    -verbose              1
report_violations $flow_dir/reports/metal_eco_route_drc.rpt

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

set after [instance_record]
set changed 0
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        puts "Base: $name was removed"
        incr changed
    } elseif {[dict get $after $name] ne $entry} {
        puts "Base: $name changed from {$entry} to {[dict get $after $name]}"
        incr changed
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        puts "Base: $name was added"
        incr changed
    }
}
if {$changed} {
    error "the ECO changed $changed cells of the base layers"
}
puts "Base: [dict size $after] cells, none added, removed or moved"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $flow_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/final.spef
read_spef  $flow_dir/final.spef
report_stage metal_eco

foreach {name inst} $mapped {
    foreach pin {D ENA} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set endpoint [get_pins "[$inst getName]/$pin"]
        puts [format "Patch: %s/%s on %s, setup slack %.1f ps, hold slack %.1f ps" $name $pin \
            [$inst getName] [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
    }
}

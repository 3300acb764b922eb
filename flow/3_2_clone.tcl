# ============================================================================
# 3_2_clone.tcl : register cloning by sink location, with its table
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/3_1_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc repeater_kind {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return ""
    }
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# A sink is a cell input reached through buffers and inverters only. Each
# sink is returned with its parity (1 where an odd number of inverters lies
# on the way) and the repeaters passed are collected in ::passed.
proc sinks_of {net parity} {
    set sinks {}
    if {[llength [$net getBTerms]]} {
        lappend sinks [list port $parity]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            lappend sinks [list $iterm $parity]
            continue
        }
        lappend ::passed $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
            set flip [expr {$kind eq "inverter"}]
            lappend sinks {*}[sinks_of $next [expr {$parity ^ $flip}]]
        }
    }
    return $sinks
}

proc sink_location {sink} {
    set box [[[lindex $sink 0] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# A register is cloned if it drives more sinks than the limit, or if its
# paths fail and it drives more than a small group.
proc slack_of {inst} {
    set pin [get_pins -quiet [$inst getName]/QN]
    if {$pin eq ""} {
        return 1e9
    }
    return [get_property $pin slack_max]
}

proc sink_count {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    set ::passed {}
    return [llength [sinks_of $net 0]]
}

proc registers {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set candidates {}
foreach inst [registers] {
    set count [sink_count $inst]
    if {$count > $clone_fanout} {
        lappend candidates [list $inst $clone_fanout]
        continue
    }
    if {$count > $clone_critical_group && [slack_of $inst] < 0} {
        lappend candidates [list $inst $clone_critical_group]
    }
}
puts "Cloning: [llength $candidates] registers to clone"

# ----------------------------------------------------------------------------
# Groups by location
# ----------------------------------------------------------------------------

# The sinks are halved along the longer side of their box until each group
# is within the limit.
proc split_by_location {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set placed {}
    foreach sink $sinks {
        lappend placed [list {*}[sink_location $sink] $sink]
    }
    set xs [lmap item $placed {lindex $item 0}]
    set ys [lmap item $placed {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $axis $placed] {lindex $item 2}]
    set half   [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [sink_location $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# ----------------------------------------------------------------------------
# Clones
# ----------------------------------------------------------------------------

set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

# A register split again after repair keeps counting its clones on from
# the highest number used.
proc next_clone_name {name} {
    regsub {_clone[0-9]+$} $name "" base
    set index 1
    while {[$::block findInst ${base}_clone$index] ne "NULL"} {
        incr index
    }
    return ${base}_clone$index
}

proc free_name {name} {
    set candidate $name
    set index 1
    while {[$::block findInst $candidate] ne "NULL" || [$::block findNet ${candidate}_q] ne "NULL"} {
        set candidate ${name}$index
        incr index
    }
    return $candidate
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Each group gets its own register, which drives the sinks of parity 0
# directly and those of parity 1 through one new inverter. The first group
# keeps the original register and its output net.
proc clone_register {inst limit} {
    set name    [$inst getName]
    set master  [$inst getMaster]
    set qn_net  [output_net $inst]
    set ::passed {}
    set sinks   [sinks_of $qn_net 0]
    set repeaters $::passed

    foreach sink $sinks {
        if {[lindex $sink 0] eq "port"} {
            puts "Cloning: $name drives a port and is left as it is"
            return {}
        }
    }

    # The chain input of each register loops back from its own output until
    # stitching, which moves it to the next register of the chain. It stays
    # where it is, and every group keeps one input free for that link.
    set data_sinks {}
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[[$iterm getMTerm] getName] ne "SI"} {
            lappend data_sinks $sink
        }
    }

    set groups [split_by_location $data_sinks [expr {$limit - 1}]]
    set made {}
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set register $inst
            set net      $qn_net
        } else {
            set clone_name [next_clone_name $name]
            set register [odb::dbInst_create $::block $master $clone_name]
            foreach pin {D CLK SE} {
                [$register findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $::block ${clone_name}_qn]
            [$register findITerm QN] connect $net
            [$register findITerm SI] connect $net
            place_at $register [centroid $group]
            lappend made $register
        }

        set inverted_net ""
        foreach sink $group {
            lassign $sink iterm parity
            if {$parity && $inverted_net eq ""} {
                set inverter_name [free_name [$register getName]_inv]
                set inverter [odb::dbInst_create $::block $::inverter_master $inverter_name]
                set inverted_net [odb::dbNet_create $::block ${inverter_name}_q]
                [$inverter findITerm A] connect $net
                [$inverter findITerm Y] connect $inverted_net
                place_at $inverter [centroid $group]
            }
            $iterm disconnect
            $iterm connect [expr {$parity ? $inverted_net : $net}]
        }
        incr index
    }

    # Repeaters of the old tree are left without loads; the deepest go first.
    foreach repeater [lreverse $repeaters] {
        set out [output_net $repeater]
        if {$out ne "NULL" && [llength [$out getITerms]] <= 1 && ![llength [$out getBTerms]]} {
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $out
        }
    }
    return [list [llength $sinks] [llength $groups] $made]
}

set rows {}
proc clone_and_record {inst limit} {
    set name   [$inst getName]
    set before [slack_of $inst]
    set result [clone_register $inst $limit]
    if {![llength $result]} {
        return
    }
    lassign $result sinks copies made
    if {[dict exists $::rows $name]} {
        lassign [dict get $::rows $name] first_sinks first_copies first_before first_made
        dict set ::rows $name [list $first_sinks [expr {$first_copies + $copies - 1}] \
            $first_before [concat $first_made $made]]
    } else {
        dict set ::rows $name [list $sinks $copies $before $made]
    }
}

foreach candidate $candidates {
    clone_and_record {*}$candidate
}

# Each clone loads the net of its register's data input from its own
# place, so the paths into the clones are repaired as well.
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Limit after repair
# ----------------------------------------------------------------------------

# Repair may copy a gate that a register drives, and each clone adds a data
# input to the register in front of it. The counts are taken again and any
# register over the limit is split once more, with buffer repair only.
for {set pass 1} {$pass <= 3} {incr pass} {
    set over [lmap inst [registers] {expr {[sink_count $inst] > $clone_fanout ? $inst : [continue]}}]
    puts "Cloning: pass $pass after repair, [llength $over] registers over $clone_fanout sinks"
    if {![llength $over]} break
    foreach inst $over {
        clone_and_record $inst $clone_fanout
    }
    global_connect
    estimate_parasitics -placement
    repair_design
    global_connect
    estimate_parasitics -placement
}

set over {}
foreach inst [registers] {
    set name [$inst getName]
    if {[sink_count $inst] > $clone_fanout && [lsearch -glob $sink_limited_units [lindex [split $name .] 0]] >= 0} {
        lappend over $name
    }
}
puts "Cloning: [llength $over] registers of the limited units over $clone_fanout sinks"
if {[llength $over]} {
    error "over $clone_fanout sinks after cloning: [lrange $over 0 9]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set file [open $flow_dir/3_2_clone.tsv w]
puts $file [join {register sinks copies slack_before_ps slack_after_ps} "\t"]
dict for {name row} $rows {
    lassign $row sinks copies before made
    set after [slack_of [$block findInst $name]]
    foreach clone $made {
        set after [expr {min($after, [slack_of $clone])}]
    }
    puts $file [join [list $name $sinks $copies [format %.1f $before] [format %.1f $after]] "\t"]
}
close $file

puts "Cloning: [dict size $rows] registers cloned, table in $flow_dir/3_2_clone.tsv"
puts "Cloning: worst setup slack [format %.1f [sta::worst_slack -max]] ps"

save_stage 3_2_clone

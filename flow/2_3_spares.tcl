# ============================================================================
# 2_3_spares.tcl : spare cell groups fixed on a lattice
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/2_2_scan_swap.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

# The spare flop and clock gate must be kinds that the design itself uses,
# and no kind may be one that synthesis and repair are barred from.
set used [dict create]
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}

set group_rows {}
set group_cells 0
foreach row_mix $spare_mix {
    set row_cells {}
    foreach {kind count} $row_mix {
        set master [$db findMaster $kind$spare_suffix]
        if {$master eq "NULL"} {
            error "no cell $kind$spare_suffix in the libraries"
        }
        foreach pattern $barred_cells {
            if {[string match $pattern [$master getName]]} {
                error "spare kind $kind is barred by $pattern"
            }
        }
        if {[regexp {^(SDFH|ICG)} $kind] && ![dict exists $used [$master getName]]} {
            error "spare kind $kind is not used in the design"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend row_cells [list $kind $master]
        }
    }
    lappend group_rows $row_cells
    incr group_cells [llength $row_cells]
}
set group_height [llength $group_rows]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows exist only outside the macro halos, so a group that finds its sites
# is clear of every macro. The port registers and buffers of the west pins
# crowd the band just east of the capture buffers, which stays free too.
set core      [$block getCoreArea]
set band_low  ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] != [$core xMin]} continue
    if {$band_low eq ""} {
        lassign [list [$box xMax] [$box yMin] [$box yMax]] band_low band_bottom band_top
    }
    set band_low    [expr {max($band_low, [$box xMax])}]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_top    [expr {max($band_top, [$box yMax])}]
}
if {$band_low eq ""} {
    error "no macro column on the west core edge"
}
set band_low    [expr {$band_low + round($macro_halo_x * $dbu)}]
set band_high   [expr {$band_low + round($spare_port_band * $dbu)}]
set band_bottom [expr {$band_bottom - round($macro_halo_y * $dbu)}]
set band_top    [expr {$band_top + round($macro_halo_y * $dbu)}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each lattice point takes a group whose rows are centred on it. A row may
# step over a tap, within one micron of slack. A point whose group does not
# find its sites, or would reach into the port band, gets no group.
proc fit_group {x y} {
    set centre [nearest_row $y]
    set first  [expr {$centre - $::group_height / 2}]
    if {$first < 0 || $first + $::group_height > [llength $::row_heights]} {
        return {}
    }
    set saved [lmap row $::row_heights {set ::row_taken($row)}]
    set slack [expr {round(1.0 * $::dbu)}]
    set places {}
    set line 0
    foreach row_cells $::group_rows {
        set row   [expr {$first + $line}]
        set width [tcl::mathop::+ {*}[lmap cell $row_cells {[lindex $cell 1] getWidth}]]
        set start [expr {$x - $width / 2}]
        set limit [expr {$start + $width + $slack}]
        set cursor $start
        foreach cell $row_cells {
            set cell_width [[lindex $cell 1] getWidth]
            set site [free_site $row $cursor $cell_width [expr {$limit - $cell_width}]]
            if {![llength $site]} {
                set places {}
                break
            }
            lassign $site cell_x orient
            set cell_y [lindex $::row_heights $row]
            lappend ::row_taken($cell_y) [list $cell_x [expr {$cell_x + $cell_width}]]
            lappend places [list {*}$cell $row $cell_x $orient]
            set cursor [expr {$cell_x + $cell_width}]
        }
        if {![llength $places]} break
        incr line
    }

    set outside 1
    foreach place $places {
        lassign $place kind master row cell_x
        set cell_y [lindex $::row_heights $row]
        if {$cell_x < $::band_high && $cell_x + [$master getWidth] > $::band_low &&
            $cell_y < $::band_top && $cell_y >= $::band_bottom} {
            set outside 0
        }
    }
    foreach row $::row_heights taken $saved {
        set ::row_taken($row) $taken
    }
    return [expr {$outside ? $places : {}}]
}

read_row_sites $block
set pitch     [expr {round($spare_pitch * $dbu)}]
set x_first   [expr {[$core xMin] + ([$core dx] % $pitch) / 2}]
set y_first   [expr {[$core yMin] + ([$core dy] % $pitch) / 2}]

set group 0
set dropped 0
for {set y $y_first} {$y < [$core yMax]} {incr y $pitch} {
    for {set x $x_first} {$x < [$core xMax]} {incr x $pitch} {
        set places [fit_group $x $y]
        if {![llength $places]} {
            incr dropped
            continue
        }

        set high [odb::dbNet_create $block spare_${group}_tie_high]
        set low  [odb::dbNet_create $block spare_${group}_tie_low]
        set count [dict create]
        set made {}
        foreach place $places {
            lassign $place kind master row cell_x orient
            set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
            dict incr count $kind
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$number]
            place_fixed $inst $row $cell_x $orient
            lappend made $inst $kind
        }

        # The ties drive the group's inputs, and every other output stays open.
        foreach {inst kind} $made {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "TIEHIx1"} {
                    $iterm connect $high
                } elseif {$kind eq "TIELOx1"} {
                    $iterm connect $low
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [expr {$kind in $spare_high_kinds ? $high : $low}]
                }
            }
            $inst setDoNotTouch 1
        }
        $high setDoNotTouch 1
        $low  setDoNotTouch 1
        incr group
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set spare_area 0.0
set cell_area  0.0
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Spares: %d groups, %d cells, %.1f um2, %d lattice points without a group" \
    $group [expr {$group * $group_cells}] $spare_area $dropped]
puts [format "Utilization: %.2f %% with the spares, %.2f %% without" \
    [expr {100 * ($cell_area + $spare_area) / $core_area}] [expr {100 * $cell_area / $core_area}]]
if {$group == 0} {
    error "no spare group placed"
}

save_stage 2_3_spares

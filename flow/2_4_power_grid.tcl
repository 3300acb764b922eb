# ============================================================================
# 2_4_power_grid.tcl : rails, M8 and M9 mesh, macro connections
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/2_3_spares.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and mesh
# ----------------------------------------------------------------------------

# The rails follow the rows on M1 and M2. The mesh runs on M8 and M9 only,
# above the signal layers, and is the block's supply pin on M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M8 runs parallel to the rails, and a strap over a rail would cut off the
# via stacks that drop that rail to M9. Each M8 strap is therefore narrow
# and runs midway between two rails, clear of the stacks' M8 pads (0.096 um
# tall), with VSS and VDD straps taking turns. The straps end at the core
# edge, so that the block's supply pins are on M9 only.
set first_row   [lindex [$block getRows] 0]
set row_height  [expr {double([[$first_row getSite] getHeight]) / $dbu}]
set m8_spacing  [expr {$row_height - $mesh_width_m8}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width_m8 -spacing $m8_spacing \
    -pitch $mesh_pitch_m8 -offset [expr {$row_height / 2}]

set m9_spacing  [expr {$mesh_pitch_m9 / 2 - $mesh_width_m9}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width_m9 -spacing $m9_spacing \
    -pitch $mesh_pitch_m9 -offset [expr {$mesh_pitch_m9 / 4}] -extend_to_boundary

# Wider cut pitches than the generator's own keep the V8 array legal.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across each macro. The M9 straps above
# reach them by via stacks, as the macros block only M1 to M4.
define_pdn_grid -name macros -macro -cells [list $capture_master $history_master] \
    -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# ----------------------------------------------------------------------------
# M8 across the macros
# ----------------------------------------------------------------------------

# The macro grids cut the M8 straps back to each column's halo, so the M9
# straps over a column would join the mesh only at its ends. Each cut strap
# is run on from its core piece across the column, as far as it keeps
# 0.06 um from every M8 pad of the macro stacks (wider than the V8 cut
# spacing), and ends on the last M9 strap of its own net that it crosses.
# The second pass drops V8 arrays onto these extensions.
set m8        [[ord::get_db_tech] findLayer M8]
set clearance [expr {round(0.06 * $dbu)}]
set core      [$block getCoreArea]

set pads   {}
set pieces [dict create]
set columns [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                if {"M8" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            switch [[$box getTechLayer] getName] {
                M8 { dict lappend pieces [list $net_name [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]] }
                M9 { dict lappend columns $net_name [list [$box xMin] [$box xMax]] }
            }
        }
    }
}

# Free span of a strap from x towards limit, ending on a strap of its net
proc free_span {net_name y_low y_high x limit} {
    set step [expr {$limit < $x ? -1 : 1}]
    set reach $limit
    foreach pad $::pads {
        lassign $pad pad_left pad_low pad_right pad_high
        if {$pad_high + $::clearance <= $y_low || $pad_low - $::clearance >= $y_high} {
            continue
        }
        if {$step > 0 && $pad_right > $x && $pad_left - $::clearance < $reach} {
            set reach [expr {$pad_left - $::clearance}]
        } elseif {$step < 0 && $pad_left < $x && $pad_right + $::clearance > $reach} {
            set reach [expr {$pad_right + $::clearance}]
        }
    }
    if {$reach == $limit} {
        return [lsort -integer [list $x $limit]]
    }
    set end $x
    foreach column [dict get $::columns $net_name] {
        lassign $column column_left column_right
        if {$step > 0 && $column_left >= $x && $column_right <= $reach} {
            set end [expr {max($end, $column_right)}]
        } elseif {$step < 0 && $column_right <= $x && $column_left >= $reach} {
            set end [expr {min($end, $column_left)}]
        }
    }
    return [lsort -integer [list $x $end]]
}

set extensions 0
dict for {strap spans} $pieces {
    lassign $strap net_name y_low y_high
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set spans [lsort -integer -index 0 $spans]
    set gaps {}
    set left [$core xMin]
    foreach span $spans {
        lassign $span start end
        if {$start > $left} {
            lappend gaps [list $left $start]
        }
        set left [expr {max($left, $end)}]
    }
    if {$left < [$core xMax]} {
        lappend gaps [list $left [$core xMax]]
    }

    foreach gap $gaps {
        lassign $gap gap_left gap_right
        set from_right [expr {$gap_right < [$core xMax]}]
        set from_left  [expr {$gap_left > [$core xMin]}]
        set covered {}
        if {$from_right} {
            lappend covered [free_span $net_name $y_low $y_high $gap_right $gap_left]
        }
        if {$from_left && $covered ne [list $gap]} {
            lappend covered [free_span $net_name $y_low $y_high $gap_left $gap_right]
        }
        foreach span $covered {
            lassign $span x_low x_high
            if {$x_high > $x_low} {
                odb::dbSBox_create $wire $m8 $x_low $y_low $x_high $y_high STRIPE
                incr extensions
            }
        }
    }
}
puts "Grid: $extensions M8 extensions across the macro columns"

# ----------------------------------------------------------------------------
# Rail drops
# ----------------------------------------------------------------------------

# Each M9 strap drops to the rails by a via stack. The generator takes the
# M8 straps for the rails' upper layer and calls the rows between them
# unconnected channels, so the drops are added in a second pass over the
# finished wires. Two columns of cuts keep each stack narrow, so that it
# blocks few M3 to M7 tracks.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name drops -existing
add_pdn_connect -grid drops -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid drops -layers {M8 M9} -cut_pitch 0.114
pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_power_grid

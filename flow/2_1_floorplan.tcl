# ============================================================================
# 2_1_floorplan.tcl : outline, macros, pins, blockages and taps
# ============================================================================

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_corner
read_verilog $synth_dir/iqe_synth.v
link_design iqe
read_flow_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Utilization is counted on the scan netlist, so each plain flop is taken at
# the area of the scan flop that replaces it after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap        [$db findMaster $tap_master]
set tap_area   [master_area $tap]

# Each row holds two end caps and one tap every two tap distances of its
# free width, as taps alternate between rows. The tap area depends on the
# outline, so the sum is iterated. The die width w solves
# (w - 2m)(a w - 2m) = core area for the aspect a and the margin m.
set a         $die_aspect
set m         $core_margin
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 6} {incr pass} {
    set die_width   [expr {(2 * $m * (1 + $a) + sqrt(4 * $m * $m * (1 + $a) ** 2 - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
    set core_width  [expr {floor(($die_width - 2 * $m) / $site_width) * $site_width}]
    set core_height [expr {round(($a * $die_width - 2 * $m) / $row_height) * $row_height}]
    set rows        [expr {round($core_height / $row_height)}]
    set free_width  [expr {($core_width * $core_height - $macro_area) / $core_height}]
    set taps        [expr {$rows * (2 + $free_width / (2.0 * $tap_distance))}]
    set core_area   [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}

# A released outline stays as it is, since the top level has placed it,
# even where later cells such as the revision cells add area. The area
# above then only shows how far the netlist has moved from it.
if {[dict exists $released_core $level]} {
    puts [format "Outline: the netlist's area gives a core of %.3f x %.3f um, the released core is kept" \
        $core_width $core_height]
    lassign [dict get $released_core $level] core_width core_height
} elseif {[dict exists $outline_from $level]} {
    # The speed grade takes another level's core where its own netlist,
    # with that core's taps, lies within the utilization band there.
    set other [dict get $outline_from $level]
    lassign [dict get $released_core $other] other_width other_height
    set other_rows [expr {round($other_height / $row_height)}]
    set other_free [expr {($other_width * $other_height - $macro_area) / $other_height}]
    set other_taps [expr {$other_rows * (2 + $other_free / (2.0 * $tap_distance))}]
    set other_use  [expr {($cell_area + $macro_area + $other_taps * $tap_area) / ($other_width * $other_height)}]
    if {abs($other_use - $target_utilization) <= $utilization_band} {
        puts [format "Outline: %s's core of %.3f x %.3f um gives %.2f %%, within the band, and is taken" \
            $other $other_width $other_height [expr {100 * $other_use}]]
        set core_width  $other_width
        set core_height $other_height
    } else {
        puts [format "Outline: %s's core of %.3f x %.3f um would give %.2f %%, outside the band; a core of %.3f x %.3f um" \
            $other $other_width $other_height [expr {100 * $other_use}] $core_width $core_height]
    }
}
set die_area [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]
if {$die_area > $max_die_area} {
    error [format "the outline of %.1f um2 exceeds %.0f um2" $die_area $max_die_area]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx    $core_margin
set core_ly    $core_margin
set core_ux    [expr {$core_margin + $core_width}]
set core_uy    [expr {$core_margin + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]
puts [format "Outline: cells %.1f um2, macros %.1f um2, taps about %.0f" \
    $cell_area $macro_area $taps]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# The macro pins are M4 bars that lie on the M4 tracks only when the lower
# edge is a multiple of the 0.048 um pitch, so each macro is snapped down to
# that grid. The clock pin sits at the top edge of every SRAM type and has no
# way in under an abutted macro, so the next one starts ten M4 pitches below.
proc place_column {names x orientation} {
    set top $::core_uy
    foreach name $names {
        set inst   [$::block findInst $name]
        set height [microns [[$inst getMaster] getHeight]]
        set y      [expr {floor(($top - $height) / $::m4_pitch + 1e-6) * $::m4_pitch}]
        place_macro -macro_name $name -location [list $x $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set top [expr {$y - $::macro_gap}]
    }
}

# The four capture buffers, and the history: three 64x256 macros, or one
# 256x256 at iqe_h1
set capture_buffers [macros_of $capture_master]
set history_macros  [macros_of $history_master]
set history_count   [dict get $history_counts $history_master]
if {[llength $capture_buffers] != 4 || [llength $history_macros] != $history_count} {
    error "expected four capture buffers and $history_count history macros of $history_master,\
        found [llength $capture_buffers] and [llength $history_macros]"
}

# The capture buffers form the west column, flush with the core edge and
# mirrored so that their pins face the port registers to the east.
place_column $capture_buffers $core_lx MY

# The history macros form the east column at the north end, pins facing west.
# An M9 strap across the column's west halo edge leaves the ends of the
# core's M8 straps beside the via stacks on that strap, closer than the M8
# end-of-line spacing. A strap across either macro edge gets via stacks
# narrower than the strap, whose generated via takes the name that the rail
# drops then reuse, with pads that break the M4 width rule. The column
# therefore moves west, one site at a time, until the strip from its halo
# edge to its west edge lies 0.5 um clear of every M9 strap and its east
# edge 0.25 um clear. The straps of both nets are centred a quarter pitch
# from the core edge, half a pitch apart.
set history_width  [microns [[[$block findInst [lindex $history_macros 0]] getMaster] getWidth]]
set flush_x        [expr {$core_ux - $history_width}]
set strap_step     [expr {$mesh_pitch_m9 / 2}]
set strap_first    [expr {$core_lx + $mesh_pitch_m9 / 4 - $mesh_width_m9 / 2}]
proc strap_in_strip {low high} {
    set index [expr {int(floor(($high - $::strap_first) / $::strap_step))}]
    for {} {$index >= 0} {incr index -1} {
        set left  [expr {$::strap_first + $index * $::strap_step}]
        set right [expr {$left + $::mesh_width_m9}]
        if {$right <= $low} {
            return 0
        }
        if {$left < $high} {
            return 1
        }
    }
    return 0
}
proc column_clear {x} {
    expr {![strap_in_strip [expr {$x - $::macro_halo_x - 0.5}] [expr {$x + 0.5}]] &&
          ![strap_in_strip [expr {$x + $::history_width - 0.25}] [expr {$x + $::history_width + 0.25}]]}
}
set history_x $flush_x
set step      0
while {![column_clear $history_x]} {
    incr step
    set history_x [expr {(floor($flush_x / $site_width) - $step) * $site_width}]
    if {$flush_x - $history_x > $mesh_pitch_m9} {
        error "no place for the east column clear of the M9 straps"
    }
}
if {$step > 0} {
    puts [format "Macros: east column moved %.3f um west, its edges clear of the M9 straps" \
        [expr {$flush_x - $history_x}]]
}
place_column $history_macros $history_x R0

# ----------------------------------------------------------------------------
# Rows, blockages and taps
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# A row piece beside a macro that is narrower than the tap spacing allows
# would get no tap, and one east of the moved macro column crosses no M9
# strap, so its rails would stay unconnected. Such pieces are removed.
set narrow_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $narrow_row_width} {
        odb::dbRow_destroy $row
        incr narrow_rows
    }
}
puts "Rows: $narrow_rows narrow row pieces removed"

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pin order file lists ranges in edge order, most significant bit first.
proc read_pin_order {path} {
    set sides {west {} south {}}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line side range
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $range -> bus msb lsb]} {
            for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
                dict lappend sides $side "$bus\[$bit\]"
            }
        } else {
            dict lappend sides $side $range
        }
    }
    close $file
    return $sides
}

set pin_order [read_pin_order doc/pin_order.txt]
set west_pins  [dict get $pin_order west]
set south_pins [dict get $pin_order south]

set port_count [llength [$block getBTerms]]
if {[llength $west_pins] + [llength $south_pins] != $port_count} {
    error "pin order names [expr {[llength $west_pins] + [llength $south_pins]}] pins, the design has $port_count"
}

proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# West pins run north to south over the capture buffers, on M6 above their
# blockage.
set west_top    [microns [[[$block findInst [lindex $capture_buffers 0]] getBBox] yMax]]
set west_bottom [microns [[[$block findInst [lindex $capture_buffers end]] getBBox] yMin]]
set west_step   [expr {($west_top - $west_bottom) / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
    set y [on_track [expr {$west_top - ($index + 0.5) * $west_step}] 0.016 0.064]
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

# South pins run west to east along the whole core width on M5.
set south_step [expr {$core_width / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
    set x [on_track [expr {$core_lx + ($index + 0.5) * $south_step}] 0.012 0.048]
    place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# Each bit of the revision field is a tie-high and a tie-low cell, and a
# metal change moves the bit's net from one to the other. The pairs are
# fixed side by side in one row near the south edge, centred on the AXI
# pins, below the register file that reads them. The cells and their nets
# are dont_touch, since design repair would otherwise give the bit's load a
# new tie cell of its own and leave both revision cells without a load.
set revision_pairs [dict create]
foreach inst [$block getInsts] {
    if {[string first u_revision [$inst getName]] < 0} continue
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
    regsub -nocase {(high|low|hi|lo)$} [$inst getName] "" key
    dict lappend revision_pairs $key $inst
}
dict for {key cells} $revision_pairs {
    set masters [lsort [lmap inst $cells {string range [[$inst getMaster] getName] 0 5}]]
    if {$masters ne {TIEHIx TIELOx}} {
        error "revision cells $key are not one tie-high and one tie-low: [lmap inst $cells {$inst getName}]"
    }
}

read_row_sites $block
set site_step  [expr {round($site_width * $dbu)}]
set pin_sum    0
set axi_pins   0
foreach bterm [$block getBTerms] {
    if {![string match s_axi_* [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    incr pin_sum $pin_x
    incr axi_pins
}
set pair_width 0
dict for {key cells} $revision_pairs {
    foreach inst $cells {
        incr pair_width [[$inst getMaster] getWidth]
    }
    incr pair_width [expr {$revision_gap * $site_step}]
}
set cursor [expr {$pin_sum / $axi_pins - $pair_width / 2}]

# Bit 7 comes first from the west, as in the pin order, and the tie-high
# cell is west of its tie-low cell.
set placed_pairs 0
set first_x      $cursor
foreach key [lsort -dictionary -decreasing [dict keys $revision_pairs]] {
    set cells [dict get $revision_pairs $key]
    if {[string match TIELO* [[[lindex $cells 0] getMaster] getName]]} {
        set cells [lreverse $cells]
    }
    set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
    set site  [free_site $revision_row $cursor $width [expr {$cursor + round(10 * $dbu)}]]
    if {![llength $site]} {
        error "no free sites for revision cells $key"
    }
    lassign $site x orient
    if {!$placed_pairs} {
        set first_x $x
    }
    foreach inst $cells {
        place_fixed $inst $revision_row $x $orient
        incr x [[$inst getMaster] getWidth]
        set net [[$inst getFirstOutput] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
        $inst setDoNotTouch 1
    }
    set cursor [expr {$x + $revision_gap * $site_step}]
    incr placed_pairs
}
if {$placed_pairs} {
    puts [format "Revision: %d pairs, %d cells, fixed on row %d from x %.3f to %.3f um, centred on the AXI pins" \
        $placed_pairs [expr {2 * $placed_pairs}] $revision_row [microns $first_x] [microns $x]]
} else {
    puts "Revision: 0 pairs, no revision cells in the netlist"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
    }
}
set utilization [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]
puts [format "Utilization: %.2f %% (cells %.1f, taps %d, macros %.1f, core %.1f um2)" \
    [expr {100 * $utilization}] $cell_area $tap_count $macro_area [expr {$core_width * $core_height}]]

save_stage 2_1_floorplan

# ============================================================================
# 2_3_power_grid.tcl : rails, M8 and M9 mesh, macro connections
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/2_2_scan_swap.odb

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
# tall), with VSS and VDD straps taking turns.
set first_row   [lindex [$block getRows] 0]
set row_height  [expr {double([[$first_row getSite] getHeight]) / $dbu}]
set m8_spacing  [expr {$row_height - $mesh_width_m8}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width_m8 -spacing $m8_spacing \
    -pitch $mesh_pitch_m8 -offset [expr {$row_height / 2}] -extend_to_boundary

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
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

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
pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_power_grid

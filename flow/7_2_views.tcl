# ============================================================================
# 7_2_views.tcl : abstract and timing view of one corner
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set corner     $::env(VIEW_CORNER)
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $flow_dir}]
set view_dir   [expr {[info exists ::env(VIEW_DIR)]   ? $::env(VIEW_DIR)   : "build/handoff"}]
set work_dir   [expr {[info exists ::env(VIEW_WORK)]  ? $::env(VIEW_WORK)  : "$view_dir/work"}]
file mkdir $view_dir $work_dir

# One corner per session: with both loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top.
if {$corner eq "slow"} {
    set libs $slow_libs
} elseif {$corner eq "fast"} {
    set libs $fast_libs
} else {
    error "VIEW_CORNER must be slow or fast, not $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db [require_file $layout_dir/final.odb]

# The constraints are the hand-off's functional ones, which have no driving
# cells. A driver on the clock port would be counted into every arc.
set ::clock_tree_built 1
read_sdc [require_file $view_dir/iqe_func.sdc]
source $platform_dir/setRC.tcl
read_spef [require_file $layout_dir/final.spef]

write_timing_model -library_name iqe_$corner -cell_name iqe $view_dir/iqe_$corner.lib

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# The arrivals of this session at a few outputs, for the check that the
# written view holds this corner's clock-to-output and not another's. The
# view carries no derates, since the top level applies its own, so the
# arrivals are taken without them.
unset_timing_derate
foreach port {corr_strobe corr_data[0] corr_data[127] s_axi_rvalid s_axi_rdata[0] s_axi_bresp[1]} {
    set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
    foreach {side label} {max late min early} {
        set path [lindex [find_timing_paths -from [all_clocks] -to [get_ports $port] -path_delay $side] 0]
        if {$path eq ""} {
            error "no clocked path to $port"
        }
        puts [format "Views: %s %s %s %s arrival %.2f ps load %.2f fF" $corner $port \
            [get_name [$path source_clk]] $label [expr {[$path data_arrival_time] * 1e12}] $load]
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the whole die. The supply straps on M9
# are opened again when the hand-off is assembled.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/iqe_blocked.lef
}

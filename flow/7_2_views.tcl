# ============================================================================
# 7_2_views.tcl : abstract and timing view of one corner
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

# One corner per session: with both loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set view_dir $flow_dir/views
file mkdir $view_dir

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
read_db [require_file $flow_dir/final.odb]

# The constraints lose their driving cells, which would otherwise be
# counted into every arc of the view.
set ::clock_tree_built 1
read_sdc [require_file $view_dir/iqe_views.sdc]
source $platform_dir/setRC.tcl
read_spef [require_file $flow_dir/final.spef]

write_timing_model -library_name iqe_$corner -cell_name iqe $view_dir/iqe_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/iqe.lef
}

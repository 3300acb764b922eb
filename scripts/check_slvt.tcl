# ============================================================================
# check_slvt.tcl : share of SLVT cells in the routed design
# ============================================================================

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set odb   [expr {[info exists ::env(CHECK_ODB)]  ? $::env(CHECK_ODB)  : "$flow_dir/final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]

if {![file exists $odb]} {
    puts "FAIL: slvt, missing $odb"
    exit 1
}
read_db $odb

# Fill and taps carry no logic and are left out of the count, and so are
# the spare cells, which are all LVT and would lower the share.
set counts {L 0 SL 0 other 0}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        dict incr counts other
    }
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
if {$total == 0} {
    puts "FAIL: slvt, no cells"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT: %d of %d cells, %.1f %% (LVT %d, other %d, %d spares apart), limit %.0f %%" \
    [dict get $counts SL] $total $share [dict get $counts L] [dict get $counts other] $spares $limit]
puts [format "FIGURE slvt_share_pct %.2f" $share]

if {$share > $limit || [dict get $counts other] > 0} {
    puts "FAIL: slvt"
    exit 1
}
puts "PASS: slvt"

# ============================================================================
# check_utilization.tcl : utilization of the routed design
# ============================================================================

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/final.odb"}]

if {![file exists $odb]} {
    puts "FAIL: utilization, missing $odb"
    exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc area {box} {
    return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# Utilization counts cells, taps and macros over the core, as at the
# floorplan. Fill is left out, and the spare cells are counted apart.
set cells    0.0
set spares   0.0
set taps     0.0
set macros   0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[string match spare_* [$inst getName]]} {
        set spares [expr {$spares + $size}]
    } elseif {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + $size}]
    } elseif {![string match FILLER* [$master getName]]} {
        set cells [expr {$cells + $size}]
    }
}

# A signal net with two pins or more and no wire shows an unrouted design.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set core [area [$block getCoreArea]]
set utilization [expr {100.0 * ($cells + $spares + $taps + $macros) / $core}]
set without     [expr {100.0 * ($cells + $taps + $macros) / $core}]
puts [format "Utilization: %.2f %%, %.2f %% without the spares (cells %.1f, spares %.1f, taps %.1f, macros %.1f, core %.1f um2)" \
    $utilization $without $cells $spares $taps $macros $core]
puts [format "FIGURE utilization_routed_pct %.2f" $utilization]

if {$unplaced || $unrouted} {
    puts "FAIL: utilization, $unplaced unplaced instances, $unrouted unrouted nets"
    exit 1
}
puts "PASS: utilization"

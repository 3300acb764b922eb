# ============================================================================
# 2_2_scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The database swaps only masters with the same pins, so each flop is made
# anew under its own name. DFFHQN and SDFH share D, CLK and QN.
proc replace_flop {inst master} {
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block $master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![$master isSequential] || [$master isBlock]} continue
    set scan_name ""
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            set scan_name [string map [list $plain $scan] $name]
        }
    }
    if {$scan_name eq ""} {
        lappend plain_left [$inst getName]
        continue
    }
    set inst [replace_flop $inst [$db findMaster $scan_name]]
    [$inst findITerm SE] connect $scan_enable

    # Until stitching each chain input loops back from its own flop, so no
    # input is left open for the equivalence check of the placed netlist.
    set loop_net [[$inst findITerm QN] getNet]
    if {$loop_net eq "NULL"} {
        set loop_net $scan_enable
    }
    [$inst findITerm SI] connect $loop_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Flops left out
# ----------------------------------------------------------------------------

# Only the synchronizer stages with an asynchronous clear stay off the
# chains: no scan flop of the kit has one, and scan_mode bypasses them.
set async_left {}
set other_left {}
foreach name $plain_left {
    set master [[$block findInst $name] getMaster]
    if {[string match DFFASRHQN* [$master getName]]} {
        lappend async_left $name
    } elseif {![string match ICG* [$master getName]]} {
        lappend other_left "$name ([$master getName])"
    }
}

puts "Scan: $swapped flops swapped, [llength $async_left] synchronizer stages kept"
foreach name $async_left {
    puts "Scan: kept $name"
}
if {[llength $other_left]} {
    error "flops without a scan twin: [join $other_left {, }]"
}
if {[llength $async_left] != 4} {
    error "expected four synchronizer stages with a clear, found [llength $async_left]"
}

save_stage 2_2_scan_swap

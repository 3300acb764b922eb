# ============================================================================
# 3_3_stitch.tcl : scan chains stitched by location, one clock each
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/3_2_clone.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# The clock is traced back from the flop through clock gates, buffers and
# inverters to its port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Spare flops have their clock tied off and stay off the chains.
set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] has no clock from clk or axi_clk"
    }
    dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A domain's flops are cut into horizontal bands of equal count, one band a
# chain, and each band is walked west to east.
proc chains_of {flops count} {
    set placed [lmap inst $flops {list {*}[location $inst] $inst}]
    set placed [lsort -integer -index 1 $placed]
    set size   [expr {int(ceil(double([llength $placed]) / $count))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $placed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        lappend chains [lmap item [lsort -integer -index 0 $band] {lindex $item 2}]
    }
    return $chains
}

set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $axi_chains} {
        lappend core_chains $chain
    }
}

set assignment {}
foreach {domain numbers} [list clk $core_chains axi_clk $axi_chains] {
    foreach number $numbers chain [chains_of [dict get $domains $domain] [llength $numbers]] {
        dict set assignment $number [list $domain $chain]
    }
}

# A chain must not end on the first retiming flop behind a reset
# synchronizer, which takes the reset as its data. Such a flop is moved one
# place back from the end.
proc keep_off_end {chain} {
    set last [lindex $chain end]
    if {[llength $chain] > 1 && [regexp {reset\.retimed_n\\?\[0\\?\]} [$last getName]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The port side of a scan pin is the net of its port buffer where one was
# placed, else the port's own net.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                if {[$other getNet] ne $net && [$other getNet] ne "NULL" && [$other isSignal]} {
                    return [$other getNet]
                }
            }
        }
    }
    return $net
}

# The scan outputs are tied low before stitching; the tie cells go.
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

set listing [open $flow_dir/3_3_chains.tsv w]
puts $listing [join {chain position flop clock x_um y_um} "\t"]
set dbu [$block getDbUnitsPerMicron]

dict for {number entry} $assignment {
    lassign $entry domain chain
    set chain [keep_off_end $chain]

    set in_net [port_net "scan_in\[$number\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $in_net
        set in_net [[$inst findITerm QN] getNet]
    }

    set out_net [port_net "scan_out\[$number\]"]
    free_output $out_net
    set last_qn [[lindex $chain end] findITerm QN]
    set last_net [$last_qn getNet]
    # The last flop keeps its own loads, so a buffer carries its output to
    # the port.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_driver_$number]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $out_net
    lassign [location [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set position 0
    foreach inst $chain {
        lassign [location $inst] x y
        puts $listing [join [list $number $position [$inst getName] $domain \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] "\t"]
        incr position
    }
    puts "Scan: chain $number on $domain, [llength $chain] flops"
}
close $listing

global_connect
estimate_parasitics -placement
repair_design

save_stage 3_3_stitch

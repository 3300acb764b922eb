# ============================================================================
# hold_census.tcl : hold endpoints under the margin, by pin and branch
# ============================================================================

# Sourced by a stage, or run alone on CENSUS_ODB. Each endpoint below the
# margin at the fast corner is counted by its kind of end and, for register
# pins, by whether launch and capture hang on the same clock branch. The
# kinds: a scan input (SI), a tap input (register data launched from the
# sym_* ports), an AXI input (from the s_axi_* ports), register data (from
# a register or another port), a macro input, other.

proc census_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return "[[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [regsub {\.u_icg$} [$driver getName] ""]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return "other"
        }
        set net [$input getNet]
    }
    return "undriven"
}

proc hold_census {label margin {detail ""}} {
    set block [ord::get_db_block]
    set ::census_pairs {}
    set ends [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1]
    set kinds {}
    set pairs {}
    set out ""
    if {$detail ne ""} {
        file mkdir [file dirname $detail]
        set out [open $detail w]
        puts $out [join {endpoint kind slack_ps launch_branch capture_branch} "\t"]
    }
    foreach end $ends {
        set pin   [get_property $end endpoint]
        set start [get_property $end startpoint]
        set name  [get_full_name $pin]
        set pin_name [lindex [split $name /] end]
        set inst_name [string range $name 0 end-[expr {[string length $pin_name] + 1}]]
        set inst  [$block findInst $inst_name]
        set kind other
        if {$inst ne "NULL"} {
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin_name eq "SI"} {
                set kind "scan input"
            } elseif {[string match SDFH* $master] && $pin_name eq "D"} {
                set kind "register data"
            } elseif {[string match fakeram* $master]} {
                set kind "macro input"
            }
        }
        set launch ""
        set capture ""
        if {$kind in {"scan input" "register data"}} {
            set capture [census_branch $inst]
            set start_name [get_full_name $start]
            set start_inst [$block findInst [join [lrange [split $start_name /] 0 end-1] /]]
            if {$start_inst ne "NULL" && [$start_inst findITerm CLK] ne "NULL"} {
                set launch [census_branch $start_inst]
            } else {
                set launch "port"
                if {$kind eq "register data" && [string match sym_* $start_name]} {
                    set kind "tap input"
                } elseif {$kind eq "register data" && [string match s_axi_* $start_name]} {
                    set kind "AXI input"
                }
            }
            dict incr pairs [expr {$launch eq $capture ? "same branch" : "other branch"}]
            if {$kind eq "register data"} {
                dict incr ::census_pairs [list $launch $capture]
            }
        }
        dict incr kinds $kind
        if {$out ne ""} {
            puts $out [join [list $name $kind [format %.1f [get_property $end slack]] $launch $capture] "\t"]
        }
    }
    if {$out ne ""} {
        close $out
    }
    set total [llength $ends]
    set ::census_kinds $kinds
    set summary [lmap kind {"scan input" "tap input" "AXI input" "register data" "macro input" "other"} {
        format "%s %d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    }]
    puts "Hold census $label: $total endpoints under $margin ps at fast ([join $summary {, }])"
    dict for {pair count} $pairs {
        puts "Hold census $label: $count register endpoints launched from the $pair"
    }
    return $total
}

if {[info exists ::env(CENSUS_ODB)] && ![info exists ::flow_dir]} {
    source flow/platform.tcl
    source flow/corners.tcl
    open_corners [require_file $::env(CENSUS_ODB)] 1
    if {[info exists ::env(CENSUS_SPEF)]} {
        read_spef [require_file $::env(CENSUS_SPEF)]
    } else {
        estimate_parasitics -placement
    }
    hold_census [file rootname [file tail $::env(CENSUS_ODB)]] 10 \
        [expr {[info exists ::env(CENSUS_DETAIL)] ? $::env(CENSUS_DETAIL) : ""}]
}

# ============================================================================
# check_constraints.tcl : constraints, macros and supplies of a placed layout
# ============================================================================

source flow/platform.tcl

set layout $::env(CHECK_LAYOUT)
set mode   $::env(CHECK_MODE)

read_db $layout
read_slow_corner
source $platform_dir/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query in the constraints that matches nothing stops the check, where
# the timer would only warn.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {![llength $found]} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc [mode_sdc $mode]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    lappend failures "unconstrained endpoints in $mode mode:\n$unconstrained"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# The grid check stops the run where a supply has a cut-off part.
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "Check: FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] failures in $mode mode"
}
puts "Check: $mode mode passes on $layout ([llength $macros] macros)"

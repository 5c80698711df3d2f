# CI gate on a placed level: every endpoint constrained, every name in the constraints found, macros legal and
# every supply pin joined to the grid. Prints each fault and exits 1 on any.
source $::env(SCRIPTS_DIR)/util.tcl
set faults {}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The project's own constraints are read afresh, and each object query that finds nothing is a fault.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found]} { lappend ::empty_queries "COMMAND $args" }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $::empty_queries {
    lappend faults "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints: a data pin or output port that a signal reaches but that no check or delay bounds
set unconstrained {}
foreach pin [sta::endpoints] {
    if {![$pin is_load] || [sta::is_clock $pin]} continue
    if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} continue
    if {[get_property $pin slack_max] eq "INF"} { lappend unconstrained [get_full_name $pin] }
}
foreach name [lrange $unconstrained 0 19] {
    lappend faults "unconstrained endpoint $name"
}
if {[llength $unconstrained] > 20} {
    lappend faults "[expr {[llength $unconstrained] - 20}] more unconstrained endpoints"
}

# macros: fixed, inside the core, apart from each other and on the placement grid
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$box xMin] % 54 || [$box yMin] % 48} {
        lappend faults "macro $name is off the site and M4 track grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies: every supply pin on a net once the stored connection rules are applied, as the flow will before
# routing, and the grid reaching every macro, tap and end cap (cells are not yet legal after global placement)
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/check_place_$net.rpt} result]} {
        lappend faults "supply $net: $result"
    }
}

foreach fault $faults {
    puts "CHECK FAIL: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "CHECK PASS: [llength $macros] macros, constraints and supplies of $::env(DESIGN_NAME) in $::env(CHECK_ODB)"

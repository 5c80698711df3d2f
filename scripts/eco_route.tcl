# Reads 5_route.odb and writes 6_1_fill.odb in place of the flow's fill step, so that the flow's final report and
# GDS steps (do-6_report, do-gds) follow unchanged. ECO_ROUTE_ITERATIONS limits the router's passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_extract {tag} {
    set raw $::env(RESULTS_DIR)/eco_$tag.raw.spef
    set spef $::env(RESULTS_DIR)/eco_$tag.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $raw
    # The flat netlist's names hold '/' (u_table/g_entry[37].entry_clk), which write_spef escapes under its divider
    # '/'. Read back so, B20's extraction put 120 clock nets over 50 ps; the same file under the divider '|' with
    # the names literal, as sign-off reads its own, puts 22 there. The file is rewritten so and read under '|'.
    exec sed -e {1,20s/^\*DIVIDER \/$/*DIVIDER |/} -e {s/\\\//\//g} $raw > $spef
    file delete $raw
    sta::set_path_divider |
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    sta::set_path_divider /
}

proc eco_report {tag} {
    puts "eco: figures $tag the repair, worst of the corners"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# a net's pins, for finding the nets that the repair changed
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

define_process_corner -ext_model_index 0 X
eco_extract before
eco_report before

# state before the repair
set net_pins [dict create]
foreach net [eco_signal_nets $block] {
    dict set net_pins [$net getName] [eco_net_pins $net]
}
set inst_state [dict create]
foreach inst [$block getInsts] {
    dict set inst_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The level's own clock repair (ECO_CLOCK_TCL) chooses its nets here, on the extracted parasitics alone, and makes
# its changes once the incremental global route has begun, so that the router sees them.
set eco_clock [expr {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""}]
if {$eco_clock} {
    set ::vpf_split_slew $::env(ECO_CLOCK_SLEW_PS)
    source $::env(ECO_CLOCK_TCL)
}
remove_fillers
global_route -start_incremental
if {$eco_clock} {
    vpf_eco_clock_apply
}
repair_design -slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
repair_timing -setup -setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_timing -hold -hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
# the level's own padding holds for the cells that repair moved or placed
if {[info exists ::env(TABLE_PADDING_TCL)]} {
    source $::env(TABLE_PADDING_TCL)
}
detailed_placement
check_placement

# wires of every net that lost or gained a pin, and of every net on a cell that was resized, moved or turned
set touched [dict create]
foreach net [eco_signal_nets $block] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
        dict set touched $name $net
    }
}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $inst_state $name] && [dict get $inst_state $name] eq $state} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
# The router found no access to pins beside moved cells whose old wires stayed (DRT-1231 on B12), so the nets
# of every cell within a micron of a changed one are routed again too.
set reach [expr {[$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $inst_state $name] && [dict get $inst_state $name] eq $state} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach near $boxes {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        incr neighbours
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
        break
    }
}
puts "eco: $neighbours cells within a micron of a changed one"

set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets touched, $destroyed of them lost their wires"
# The level's own global-route arguments hold here too: without them the router runs its default 50 congestion
# passes and stops with an error if anything is left over; B20's first ECO attempts were still in its maze router
# after 25 and 55 minutes and were stopped.
set grt_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} { set grt_args $::env(GLOBAL_ROUTE_ARGS) }
global_route -end_incremental {*}$grt_args

# the router, then fillers back, in the flow's own order
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
if {[info exists ::env(dbProcessNode)]} { lappend route_args -db_process_node $::env(dbProcessNode) }
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement

eco_extract after
eco_report after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Routing

set stage_input cts
source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/hold_repair.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macro row
set macro_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![llength $macro_row]} {
        set macro_row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $macro_row lx ly ux uy
    set macro_row [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
        [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
}
set macro_row [lmap value $macro_row { expr {$value / double($dbu)} }]

# Return the count of gcell edges in a congestion report
# The router writes the report only where an edge overflows, so an old
# report is removed before each route and a missing one means none.
proc overflow_edges {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report r]
    set edges [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {!$edges} { error "route: $report exists but lists no gcell edge" }
    return $edges
}

# Keep the bank buses on their planned layers
# Address, write data and read data of the store macros cross the macro field,
# where the plan puts them on M6 and M7. The router otherwise moves a third of
# such wire to M4 and M5, which are half again as resistive.
set bank_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $bank_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set bank_nets [$net getName] 1 }
    }
}
set bank_nets [dict keys $bank_nets]
set bank_layers M6-M7
if {[info exists ::env(ROUTE_SETTINGS)]} {
    source $::env(ROUTE_SETTINGS)
    puts "route: [llength $bank_nets] nets on the store macros' pins kept to $bank_layers"
} else {
    puts "route: no router settings read, so the [llength $bank_nets] bank nets may take any layer"
}

# Judge the placement on the full track capacity
set congestion_report $report_dir/route_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
set edges [overflow_edges $congestion_report]
if {$edges} {
    puts "route: global route overflows the full track capacity on $edges gcell edges, see $congestion_report"
    exit 1
}
puts "route: no global route overflow on the full track capacity"

# Derate the layers
# The congestion map of the full-capacity route sets these. M2 keeps the
# most back for pin access. The router then counts an edge over its derated
# capacity as overflow even where tracks are free, so this second route is
# allowed such edges and they are only reported.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# Budget M6 over the macro row
# M6 is the only horizontal signal layer across the macros, where the lane
# returns, requests and builder buses run east and west, so every track
# that the grid leaves is given to the router there.
set_global_routing_region_adjustment $macro_row -layer M6 -adjustment 0.0
puts [format "route: M6 over the macro row %.1f %.1f %.1f %.1f um keeps all its tracks" {*}$macro_row]

# Route globally for detailed routing
set derated_report $report_dir/route_derated.rpt
file delete $derated_report
global_route -congestion_iterations 100 -congestion_report_file $derated_report -allow_congestion -verbose
puts "route: [overflow_edges $derated_report] gcell edges over the derated capacity"

# Repair on the global routes
estimate_parasitics -global_routing
report_stage global_route_first
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $stage_margin(global_route)
repair_hold_off_arbitration global_route $hold_margin global_routing

# Repair again behind new port buffers
# A buffer that a port gets after repair lengthens every path from it, and
# scan_en fans out to every scan flop through a tree with no slack to spare.
if {[buffer_bare_ports route]} {
    repair_timing -setup -setup_margin $stage_margin(global_route)
    buffer_bare_ports route_again
}
detailed_placement
check_placement -verbose

# Fill the rows
# Fill and decap cells go in before detailed routing, because decaps added
# after it can break spacing to the wires beside them.
filler_placement [fill_masters]
global_connect
file delete $derated_report
global_route -end_incremental -congestion_report_file $derated_report
puts "route: [overflow_edges $derated_report] gcell edges over the derated capacity after repair"

# Record the global route estimate
# The SPEF of each corner holds the estimated parasitics of every net, and
# the guides hold the layers that the estimate priced, for the correlation
# report and the RC fit.
estimate_parasitics -global_routing -spef_file $report_dir/global_route.spef
write_guides $report_dir/global_route.guide
report_stage global_route

# Route in detail
set violations [route_in_detail $report_dir/route_drc.rpt]

# Check and repair antennas
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set violations [route_in_detail $report_dir/route_drc.rpt]
    set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
}
puts "route: $violations router violations, $antennas nets over the antenna rules"

# Save the routed layout
# Timing on the routed wires comes from the extraction of this DEF, which
# the ECO stage reads.
check_placement -verbose
check_spares route
write_db $layout_dir/route.odb
write_def $layout_dir/route.def
set channel [open $report_dir/route.figures w]
puts $channel "router_violations $violations"
puts $channel "antenna_nets $antennas"
close $channel

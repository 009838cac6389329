# Timing ECO on the routed block

set stage_input route
source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/hold_repair.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires with their extraction
read_spef $report_dir/route_rcx.spef
report_stage eco_before
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
puts [format "eco: routed slack %.1f ps setup at SS, %.1f ps hold at FF" $setup_slack $hold_slack]

# Take a copy where nothing misses
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "eco: no setup or hold miss, the routed database is kept"
    check_spares eco
    write_db $layout_dir/eco.odb
    write_def $layout_dir/eco.def
    set channel [open $report_dir/eco.figures w]
    puts $channel "routed 0"
    close $channel
    exit 0
}

# Record every instance as it stands
remove_fillers
proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}
set before [instance_state]

# Repair on the extracted wires
global_route -start_incremental
repair_timing -setup -setup_margin $stage_margin(global_route)
repair_hold_off_arbitration eco $hold_margin global_routing
buffer_bare_ports eco
detailed_placement
check_placement -verbose

# Unroute the nets whose pins were added, removed, moved or resized
set after [instance_state]
set touched {}
dict for {name state} $before {
    if {![dict exists $after $name] || [lrange [dict get $after $name] 0 2] ne [lrange $state 0 2]} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}
dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}
set block [ord::get_db_block]
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "eco: [dict size $touched] nets touched, $unrouted of them unrouted"

# Refill and route the changes
filler_placement [fill_masters]
global_connect
global_route -end_incremental
set violations [route_in_detail $report_dir/eco_drc.rpt]
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $violations router violations, $antennas nets over the antenna rules"

# Save the repaired layout
check_placement -verbose
check_spares eco
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
set channel [open $report_dir/eco.figures w]
puts $channel "routed 1"
puts $channel "router_violations $violations"
puts $channel "antenna_nets $antennas"
close $channel

# Stop on router violations unless the open items list the routing row
# The open items are read here and not stamped, because they decide only
# whether the stage stops, and the routed layout check judges the count again.
set pending_files [expr {[info exists ::env(PENDING_FILES)] ? $::env(PENDING_FILES) : "signoff/pending tb/pending"}]
set listed 0
foreach file $pending_files {
    if {![file exists $file]} continue
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\S+)\s+\S} $line -> key] && [string match $key ogp:routing]} { set listed 1 }
    }
    close $channel
}
if {$violations && !$listed} { error "eco: the router left $violations violations" }
if {$violations} { puts "eco: $violations router violations stand, the open items list the routing row" }

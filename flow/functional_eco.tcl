# Functional ECO on the released layout

# Read the release's final database
# stage.tcl reads the start from LAYOUT_DIR, and everything this stage
# writes goes to ECO_DIR.
set stage_input final
source [file join [file dirname [file normalize [info script]]] stage.tcl]
if {![info exists ::env(ECO_DIR)]} { error "functional_eco: ECO_DIR names no output folder" }
set start_dir $layout_dir
set layout_dir $::env(ECO_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "functional_eco: start $start_dir/final.odb"

set block [ord::get_db_block]
set changes [open $report_dir/eco_changes.txt w]

proc fail {message} {
    puts "functional_eco: FAIL $message"
    exit 1
}

# Return the one signal pin of an instance in a direction
proc signal_pin {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {$direction eq "output" && [$iterm isOutputSignal]} { lappend found $iterm }
        if {$direction eq "input" && [$iterm isInputSignal]} { lappend found $iterm }
    }
    if {[llength $found] != 1} { fail "[$inst getName] has [llength $found] $direction pins, not one" }
    return [lindex $found 0]
}

# Return the buffer that a port connects to
proc port_buffer {port direction} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} { fail "no port $port" }
    set pins {}
    foreach iterm [[$term getNet] getITerms] {
        if {$direction eq "output" && [$iterm isOutputSignal]} { lappend pins $iterm }
        if {$direction eq "input" && [$iterm isInputSignal]} { lappend pins $iterm }
    }
    if {[llength $pins] != 1} { fail "port $port reaches [llength $pins] cells, not one buffer" }
    set inst [[lindex $pins 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        fail "port $port reaches [$inst getName] ([[$inst getMaster] getName]), not a buffer"
    }
    return $inst
}

# Find the ready output's logic and the buffered bus reset
set ready_buffer [port_buffer hreadyout output]
set ready_buffer_input [signal_pin $ready_buffer input]
set ready_net [$ready_buffer_input getNet]
set reset_buffer [port_buffer hresetn input]
set reset_net [[signal_pin $reset_buffer output] getNet]
puts $changes "ready buffer [$ready_buffer getName] ([[$ready_buffer getMaster] getName]) on net [$ready_net getName]"
puts $changes "reset buffer [$reset_buffer getName] ([[$reset_buffer getMaster] getName]) on net [$reset_net getName]"

# Check that the ready logic is the bus side's
# Its registers must be the data phase and the bus reset synchronizer, and
# nothing else, so that the change lands on the right cone.
set starts {}
foreach pin [get_fanin -to [sta::db_to_sta_pin $ready_buffer_input] -startpoints_only -only_cells] {
    lappend starts [get_full_name $pin]
}
set starts [lsort -unique $starts]
puts $changes "ready logic registers: [join $starts {, }]"
set expected {{u_regs\.u_bus\.data_phase} {u_bus_reset\.reset_n_stage2}}
foreach pattern $expected {
    if {![llength [lsearch -all -regexp $starts $pattern]]} { fail "the ready logic does not start at $pattern" }
}
if {[llength $starts] != [llength $expected]} { fail "the ready logic starts at [llength $starts] registers: $starts" }

# Free the fill next to the ready buffer
# Fill within a few sites and a row of the buffer is taken out, and put back
# as it was wherever the new cells do not land.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set box [$ready_buffer getBBox]
set window [list [expr {[$box xMin] - 3 * $micron}] [expr {[$box yMin] - 1 * $micron}] \
    [expr {[$box xMax] + 3 * $micron}] [expr {[$box yMax] + 1 * $micron}]]
set fill [fill_masters]
set removed_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= [lindex $window 0] || [$cell xMin] >= [lindex $window 2]} continue
    if {[$cell yMax] <= [lindex $window 1] || [$cell yMin] >= [lindex $window 3]} continue
    lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getSourceType] [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]
    odb::dbInst_destroy $inst
}

# Hold the released cells in place
set held {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# Add the reset override of the ready output
# hreadyout = old ready | !hresetn, from the buffered port so that the port
# keeps one load.
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $inverter_master eco_hresetn_inverter]
set or_gate [odb::dbInst_create $block $or_master eco_hreadyout_or]
set reset_low_net [odb::dbNet_create $block eco_hresetn_low]
set ready_out_net [odb::dbNet_create $block eco_hreadyout]
[$inverter findITerm A] connect $reset_net
[$inverter findITerm Y] connect $reset_low_net
[$or_gate findITerm A] connect $ready_net
[$or_gate findITerm B] connect $reset_low_net
[$or_gate findITerm Y] connect $ready_out_net
$ready_buffer_input disconnect
$ready_buffer_input connect $ready_out_net
global_connect
set location [$ready_buffer getLocation]
foreach inst [list $inverter $or_gate] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    puts $changes "added [$inst getName] ([[$inst getMaster] getName])"
}
puts $changes "rewired [$ready_buffer getName]/[[$ready_buffer_input getMTerm] getName] from [$ready_net getName] to [$ready_out_net getName]"

# Legalize the new cells into the freed sites
detailed_placement
foreach inst [list $inverter $or_gate] {
    set position [$inst getLocation]
    puts $changes [format "placed %s at %.3f %.3f um" [$inst getName] \
        [expr {double([lindex $position 0]) / $micron}] [expr {double([lindex $position 1]) / $micron}]]
}

# Put back the fill that the new cells do not overlap
set replaced_fill {}
foreach record $removed_fill {
    lassign $record name master location orient status source area
    set overlap 0
    foreach inst [list $inverter $or_gate] {
        set cell [$inst getBBox]
        if {[$cell xMax] > [lindex $area 0] && [$cell xMin] < [lindex $area 2] &&
            [$cell yMax] > [lindex $area 1] && [$cell yMin] < [lindex $area 3]} { set overlap 1 }
    }
    if {$overlap} {
        lappend replaced_fill $name
        continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    $inst setSourceType $source
}
puts $changes "fill cells under the new cells: [join $replaced_fill {, }]"
filler_placement -prefix ECO_FILLER_ $fill
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Unroute the nets whose pins changed
set touched [list $ready_net $reset_net $reset_low_net $ready_out_net]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $changes "rerouted net [$net getName]"
}
global_connect
global_route -end_incremental

# Route the changed nets in detail
set violations [route_in_detail $report_dir/eco_drc.rpt]
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "functional_eco: $violations router violations, $antennas nets over the antenna rules"
close $changes

# Save the changed layout
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
foreach name {eco route} {
    set channel [open $report_dir/$name.figures w]
    puts $channel "router_violations $violations"
    puts $channel "antenna_nets $antennas"
    close $channel
}
puts "functional_eco: wrote $layout_dir/eco.odb"

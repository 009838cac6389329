# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/margins.tcl

read_db $layout_dir/floorplan.odb
read_sdc $sdc_file
source $flow_dir/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set margin $stage_margin(placement)

# Place once to order the scan chains
global_placement -density $place_density
stitch_scan_chains

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Insert the spare cells
file delete $layout_dir/place_spares.tsv
if {$spare_cells} { source $flow_dir/spares.tcl }
estimate_parasitics -placement

# Place the core reset's first stage at the rst_n pin
# At 625 ps the outside delay, counted from the mean clock arrival, leaves
# about 43 ps from the pin to this flop, so its wire must stay short.
if {$grade == 1600} {
    set block [ord::get_db_block]
    set first_stage {}
    foreach inst [$block getInsts] {
        if {[string match {u_core_reset.reset_n_stage1*} [$inst getName]]} { lappend first_stage $inst }
    }
    if {[llength $first_stage] != 1} { error "place: found [llength $first_stage] first stages of the core reset" }
    set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax]))}]
    [lindex $first_stage 0] setLocation $x $y
    [lindex $first_stage 0] setPlacementStatus PLACED
    detailed_placement
    set box [[lindex $first_stage 0] getBBox]
    set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
    puts [format "place: core reset's first stage %.1f um from the rst_n pin" $distance]
}

# Give the clock gates' test enables a net of their own
# A gate's clock pin sits ahead of its registers in the tree, so its test
# enable has less time than a flop's scan enable, and on the flops' buffer
# tree it would hang at any depth. Release 1.3 feeds the gates from one
# buffer on scan_en, which repair then buffers apart from the flops.
if {$release in {1.3 1.4 1.5}} {
    set block [ord::get_db_block]
    set scan_en_net [$block findNet scan_en]
    set gate_net [odb::dbNet_create $block scan_en_gates]
    set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_enable_buffer] scan_en_gates_buffer]
    [$gate_buffer findITerm A] connect $scan_en_net
    [$gate_buffer findITerm Y] connect $gate_net
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        if {[$enable getNet] eq "NULL"} { error "place: [$inst getName] has no test enable" }
        $enable disconnect
        $enable connect $gate_net
        incr gates
    }
    set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    $gate_buffer setLocation [$box xMin] [$box yMin]
    $gate_buffer setPlacementStatus PLACED
    detailed_placement
    global_connect
    puts "place: $gates clock gate test enables on a net of their own"
}

# Buffer the ports and repair slew, load and fanout
# The scan_en net reaches every scan flop, so this is also where it gets
# its buffer tree.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

repair_design

puts [format "place: setup WNS %.1f ps before timing repair" [sta::worst_slack -max]]

# Repair setup towards the stage margin
repair_timing -setup -setup_margin $margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at SS
report_worst_slack -max -digits 1
report_tns -digits 1
set worst [sta::worst_slack -max]
puts [format "place: setup WNS %.1f ps, less the stage margin of %d ps %.1f ps" \
    $worst $margin [expr {$worst - $margin}]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $layout_dir/place_paths.rpt
report_design_area

# Report the scan_en tree
set block [ord::get_db_block]
set level_nets [list [$block findNet scan_en]]
set levels 0
set widest 0
set flops 0
while {[llength $level_nets]} {
    incr levels
    set next_nets {}
    foreach net $level_nets {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getMTerm] getName]
            if {$name eq "SE"} {
                incr flops
            } elseif {$name eq "A"} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
            }
        }
    }
    set level_nets $next_nets
}
puts "place: scan_en reaches $flops scan enables through $levels levels, at most $widest loads a net"

# Report the share of SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "place: %d of %d logic cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Connect the supplies of the new cells and check the grid
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "place: $unconnected supply pins are unconnected" }
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $layout_dir/place_grid_$net.rpt
}

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

# Route globally for the congestion report only
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "place: setup WNS %.1f ps on global routes" [sta::worst_slack -max]]

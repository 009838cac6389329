# Clock tree

set stage_input place
source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_arrivals.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros off their clock nets
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well before the flops. The tree is built for the registers alone and
# each macro gets a leaf of it afterwards.
set macro_pins [macro_clock_pins]
set macro_nets {}
foreach pin $macro_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_nets [$iterm getNet]
    $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock nets"
if {![llength $macro_pins]} { error "cts: no macro clock pin found" }

# Build the trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 30
estimate_parasitics -placement

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}
}

# Return the net at the head of a chain of buffers
# A leaf behind a clock gate has the gate's output as its root, so a macro
# never lands behind a gate that it was not behind before.
proc clock_root {net} {
    while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
        set input [lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $net
}

# Find the leaf nets of the register tree
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [net_driver $net] eq ""} continue
    dict set leaves [$net getName] $net
}

# Give each macro a leaf buffer of its own
# The buffer copies the nearest leaf buffer of the macro's clock, is fed from
# the same net and stands at the macro's clock pin, so the macro sits at the
# depth of the flops with a short wire.
set macro_buffers {}
foreach pin $macro_pins old_net $macro_nets {
    set root [clock_root $old_net]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {name net} $leaves {
        if {[clock_root $net] ne $root} continue
        lassign [[net_driver $net] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [net_driver $net]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf of [$root getName] for [get_full_name $pin]" }
    set parent [[lindex [lmap input [[$best getInst] getITerms] {
        expr {[$input isInputSignal] ? $input : [continue]}
    }] 0] getNet]

    # Build the buffer in the database
    # insert_buffer refuses the loads of a built clock net, so the cell and
    # its net are made directly.
    set name macro_clock_[llength $macro_buffers]
    set buffer [odb::dbInst_create $block [[$best getInst] getMaster] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach port [$buffer getITerms] {
        if {[$port isInputSignal]} { $port connect $parent }
        if {[$port isOutputSignal]} { $port connect $net }
    }
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [sta::db_to_sta_inst $buffer]
}
global_connect

# Size the macro buffers to the lane flops
# Every size is tried on all macro buffers at once. Each macro keeps the size
# that brings its clock nearest the lane flops' mean arrival at SS.
set lanes [lane_clock_pins]
foreach cell $cts_buffers {
    foreach buffer $macro_buffers { replace_cell $buffer $cell }
    estimate_parasitics -placement
    set lane_mean [lane_mean_arrival $lanes ss]
    foreach pin $macro_pins {
        dict set offset [get_full_name $pin] $cell [expr {[clock_arrival $pin ss] - $lane_mean}]
    }
}
foreach pin $macro_pins buffer $macro_buffers {
    set best ""
    dict for {cell value} [dict get $offset [get_full_name $pin]] {
        if {$best eq "" || abs($value) < abs([dict get $offset [get_full_name $pin] $best])} { set best $cell }
    }
    replace_cell $buffer $best
}
set_dont_touch $macro_buffers
estimate_parasitics -placement
set lane_means [lmap corner {ss ff} { lane_mean_arrival $lanes $corner }]
foreach pin $macro_pins buffer $macro_buffers {
    set offsets [lmap corner {ss ff} mean $lane_means { expr {[clock_arrival $pin $corner] - $mean} }]
    puts [format "cts: %-36s %-20s %+6.1f ps at SS, %+6.1f ps at FF from the lane flops" \
        [get_full_name $pin] [get_property [get_lib_cells -of_objects $buffer] name] {*}$offsets]
}

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage clock_tree_built

# Repair setup
repair_timing -setup -setup_margin $stage_margin(clock_tree)

# Find the arbitration-to-address path
# The arbitration drives the macro address and enable in the cycle that it
# grants, with a few tens of ps to spare at SS, so hold buffers must not land
# on those nets. Hold into the macros is mended on the builder and clear
# inputs of the set select instead.
set arbitration_pattern {u_arbiter.*}
set macro_control_pattern {^(addr_in|ce_in)}
set control_pins {}
foreach pin $macro_pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[regexp $macro_control_pattern [get_property $other name]]} { lappend control_pins $other }
    }
}
set arbitration_registers [get_cells -filter "is_sequential" $arbitration_pattern]
if {![llength $arbitration_registers]} { error "cts: no arbitration register matches $arbitration_pattern" }

# Return the pins on paths from the arbitration registers to the macro pins
proc arbitration_paths {registers control_pins} {
    set reached {}
    foreach pin [get_fanout -from [get_pins -of_objects $registers -filter "direction == output"]] {
        dict set reached [get_full_name $pin] 1
    }
    set pins {}
    foreach pin [get_fanin -to $control_pins] {
        if {[dict exists $reached [get_full_name $pin]]} { dict set pins [get_full_name $pin] $pin }
    }
    return $pins
}

set protected {}
set path_cells {}
dict for {name pin} [arbitration_paths $arbitration_registers $control_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { dict set protected [get_full_name $net] $net }
    dict set path_cells [get_full_name [get_cells -of_objects $pin]] 1
}
puts "cts: [dict size $protected] nets from the arbitration to [llength $control_pins] macro pins kept free of hold buffers"

# Repair hold
# The margin covers the step from estimated to extracted wires at FF.
set hold_margin 5
set_dont_touch [dict values $protected]
repair_timing -hold -hold_margin $hold_margin

# Mend hold on the builder and clear side of the set select
# The repair buffers only the net at a failing pin, which is protected here,
# so each macro pin that still misses hold gets a delay cell where its worst
# path leaves the protected nets. A path that runs from the arbitration alone
# is left and listed.
set hold_cell [lindex [lsort [lsearch -all -inline $hold_cells HB*]] end]
set setup_reserve [expr {$stage_margin(clock_tree) + 40}]
for {set round 1} {$round <= 8} {incr round} {
    set inserted 0
    set left 0
    foreach end [find_timing_paths -path_delay min -scenes ff -to $control_pins \
                     -endpoint_path_count 1 -group_path_count 100000 -slack_max $hold_margin] {
        set entry ""
        foreach point [lreverse [get_property $end points]] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net] || [dict exists $protected [get_full_name $net]]} continue
            set entry $pin
            break
        }
        if {$entry eq "" || [get_property $entry slack_max] < $setup_reserve} {
            incr left
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins $entry -buffer_name hold_macro -net_name hold_macro
        incr inserted
    }
    puts "cts: hold round $round, $inserted delay cells before the set select, $left macro pins it cannot mend"
    if {!$inserted} break
    estimate_parasitics -placement
}
unset_dont_touch [dict values $protected]

# List the macro pins that still miss hold
set channel [open $report_dir/clock_tree_macro_hold.rpt w]
foreach end [find_timing_paths -path_delay min -scenes ff -to $control_pins \
                 -endpoint_path_count 1 -group_path_count 100000 -slack_max 0] {
    puts $channel [format "%-40s %7.1f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
close $channel

# Check that no cell joined the arbitration-to-address path
set added {}
dict for {name pin} [arbitration_paths $arbitration_registers $control_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $path_cells $cell]} { dict set added $cell 1 }
}
if {[dict size $added]} {
    error "cts: hold repair put [dict size $added] cells on the arbitration-to-address path, such as [lindex [dict keys $added] 0]"
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_stage clock_tree
write_clock_arrivals $report_dir/clock_tree_arrivals.tsv {ss ff}
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def

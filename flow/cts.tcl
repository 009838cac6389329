# Clock tree

set stage_input place
source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/clock_arrivals.tcl
source $flow_dir/hold_repair.tcl
read_sdc $sdc_file

# Record the placed timing
estimate_parasitics -placement
report_stage placement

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
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew $cts_max_skew

# Return to the signal estimate model
# The clock value above replaces any estimate settings read with the table.
if {[info exists ::env(ESTIMATE_SETTINGS)]} { source $::env(ESTIMATE_SETTINGS) }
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
set macro_parents {}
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
    set upper $parent
    if {[set driver [net_driver $parent]] ne "" && [is_buffer [$driver getInst]]} {
        set upper [[lindex [lmap input [[$driver getInst] getITerms] {
            expr {[$input isInputSignal] ? $input : [continue]}
        }] 0] getNet]
    }
    lappend macro_parents [list $parent $upper]

    # Build the buffer in the database
    # insert_buffer refuses the loads of a built clock net, so the cell and
    # its net are made directly.
    # Give the cell and its net different names, because a netlist reader
    # refuses a cell that shares its name with a net.
    set index [llength $macro_buffers]
    set buffer [odb::dbInst_create $block [[$best getInst] getMaster] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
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
# Each macro keeps the size whose larger offset from the lane flops' mean
# arrival, at SS or FF, is the smaller. Up to release 1.2 every size is
# tried on all macro buffers at once. From release 1.3 on most leaves stand
# behind clock gates, so the nearest ungated leaf can lie far from a macro
# and its wire makes the macro late; each buffer may then also hang one level
# up the tree.
set lanes [lane_clock_pins]
if {$release eq "1.3"} {
    # Take the macros one at a time, each with every level and size, and
    # keep the best before the next, since buffers that share a net move
    # each other's arrival.
    foreach pin $macro_pins buffer $macro_buffers parents $macro_parents {
        set input [lindex [lmap iterm [[sta::sta_to_db_inst $buffer] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set best ""
        set best_gap 0
        foreach level {0 1} {
            $input disconnect
            $input connect [lindex $parents $level]
            foreach cell $cts_buffers {
                replace_cell $buffer $cell
                estimate_parasitics -placement
                set gap 0
                foreach corner {ss ff} {
                    set gap [expr {max($gap, abs([clock_arrival $pin $corner] - [lane_mean_arrival $lanes $corner]))}]
                }
                if {$best eq "" || $gap < $best_gap} {
                    set best [list $level $cell]
                    set best_gap $gap
                }
            }
        }
        lassign $best level cell
        $input disconnect
        $input connect [lindex $parents $level]
        replace_cell $buffer $cell
    }
} else {
    set offset {}
    foreach cell $cts_buffers {
        foreach buffer $macro_buffers { replace_cell $buffer $cell }
        estimate_parasitics -placement
        foreach corner {ss ff} {
            set lane_mean [lane_mean_arrival $lanes $corner]
            foreach pin $macro_pins {
                set gap [expr {abs([clock_arrival $pin $corner] - $lane_mean)}]
                dict set offset [get_full_name $pin] $cell [expr {
                    [dict exists $offset [get_full_name $pin] $cell] ?
                    max($gap, [dict get $offset [get_full_name $pin] $cell]) : $gap}]
            }
        }
    }
    foreach pin $macro_pins buffer $macro_buffers {
        set best ""
        dict for {cell value} [dict get $offset [get_full_name $pin]] {
            if {$best eq "" || $value < [dict get $offset [get_full_name $pin] $best]} { set best $cell }
        }
        replace_cell $buffer $best
    }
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

# Repair hold
repair_hold_off_arbitration clock_tree $hold_margin placement

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_stage clock_tree
check_spares cts
write_clock_arrivals $report_dir/clock_tree_arrivals.tsv {ss ff}
write_gate_arrivals $report_dir/clock_tree_gates.tsv {ss ff}
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def

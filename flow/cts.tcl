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
# From release 1.3 on the macros' leaves are sized first on the clock value:
# on release-1.3-4's tree it foretold the final arrivals of the far macros
# within 2 ps (bank 3: +16.8 ps against +16.9 extracted), where the router's
# estimate read +9.6 ps.
proc signal_estimate {} {
    if {[info exists ::env(ESTIMATE_SETTINGS)]} { uplevel #0 { source $::env(ESTIMATE_SETTINGS) } }
    estimate_parasitics -placement
}
if {$release ni {1.3 1.4 1.5}} { signal_estimate }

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
if {$release in {1.3 1.4 1.5}} {
    # Feed the far macros through a buffer of their own
    # A leaf buffer hung on a far tree net puts a long wire on that net,
    # which slows the net's other leaves as well as the macro (release-1.3-3:
    # three macro wires on one four-drive buffer made banks 5 and 6 late by
    # up to 38 ps). A feed buffer beside the driver of an ungated tree net
    # takes only its own input from the net and drives the long wire to the
    # macro's leaf buffer. Each macro tries its nearest leaf's net and the one
    # above it, as before, and the nearest ungated tree nets whose arrival
    # leaves room for a feed and a leaf buffer, with every size of both. The
    # macros are taken one at a time, and each keeps the option and sizes
    # whose larger offset from the lane flops' mean arrival, at SS or FF, is
    # the smaller. The lanes stand behind a gate, so no macro option loads
    # their tree, and their mean is taken once.
    set lane_means [lmap corner {ss ff} { lane_mean_arrival $lanes $corner }]
    set feed_cells [lrange $cts_buffers 1 end]
    set feed_room {60 140}
    set feed_choices 3
    proc cell_input {inst} {
        lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0
    }
    proc cell_output {inst} {
        lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
    }
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        if {[string match macro_clock_* [[$driver getInst] getName]]} continue
        set arrival [clock_arrival [sta::db_to_sta_pin $driver] ss]
        if {$arrival eq ""} continue
        lassign [$driver getAvgXY] found x y
        dict lappend taps [[clock_root $net] getName] [list $net $x $y $arrival]
    }
    set macro_choices {}
    set macro_feeds {}
    foreach pin $macro_pins buffer $macro_buffers parents $macro_parents old_net $macro_nets {
        set leaf [sta::sta_to_db_inst $buffer]
        set input [cell_input $leaf]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set near {}
        set root [[clock_root $old_net] getName]
        foreach tap [expr {[dict exists $taps $root] ? [dict get $taps $root] : {}}] {
            lassign $tap net tap_x tap_y arrival
            set room [expr {[lindex $lane_means 0] - $arrival}]
            if {$room < [lindex $feed_room 0] || $room > [lindex $feed_room 1]} continue
            lappend near [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net $tap_x $tap_y]
        }
        set near [lrange [lsort -real -index 0 $near] 0 [expr {$feed_choices - 1}]]
        set name [$leaf getName]
        set feed [odb::dbInst_create $block [$leaf getMaster] ${name}_feed]
        set feed_net [odb::dbNet_create $block "[[[cell_output $leaf] getNet] getName]_feed"]
        $feed_net setSigType CLOCK
        [cell_output $feed] connect $feed_net
        $feed setPlacementStatus PLACED
        set feed_input [cell_input $feed]
        set options [lmap net $parents { list direct $net }]
        foreach choice $near { lappend options [list feed {*}[lrange $choice 1 end]] }
        set best ""
        set best_gap 0
        foreach option $options {
            $input disconnect
            if {[$feed_input getNet] ne "NULL"} { $feed_input disconnect }
            if {[lindex $option 0] eq "direct"} {
                $input connect [lindex $option 1]
                set sizes {{}}
            } else {
                lassign $option kind net tap_x tap_y
                $feed_input connect $net
                $feed setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
                $input connect $feed_net
                set sizes $feed_cells
            }
            foreach feed_cell $sizes {
                if {$feed_cell ne ""} { replace_cell [sta::db_to_sta_inst $feed] $feed_cell }
                foreach cell $cts_buffers {
                    replace_cell $buffer $cell
                    estimate_parasitics -placement
                    set gap 0
                    foreach corner {ss ff} mean $lane_means {
                        set gap [expr {max($gap, abs([clock_arrival $pin $corner] - $mean))}]
                    }
                    if {$best eq "" || $gap < $best_gap} {
                        set best [list $option $feed_cell $cell]
                        set best_gap $gap
                    }
                }
            }
        }
        lassign $best option feed_cell cell
        $input disconnect
        if {[$feed_input getNet] ne "NULL"} { $feed_input disconnect }
        if {[lindex $option 0] eq "direct"} {
            $input connect [lindex $option 1]
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $feed_net
            dict set macro_choices [get_full_name $pin] "on [[lindex $option 1] getName]"
        } else {
            lassign $option kind net tap_x tap_y
            $feed_input connect $net
            $feed setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
            $input connect $feed_net
            replace_cell [sta::db_to_sta_inst $feed] $feed_cell
            lappend macro_feeds [sta::db_to_sta_inst $feed]
            dict set macro_choices [get_full_name $pin] "fed by $feed_cell from [$net getName]"
        }
        replace_cell $buffer $cell
        puts [format "cts: %s takes %s with %s, %.1f ps from the lane flops" [get_full_name $pin] \
            [dict get $macro_choices [get_full_name $pin]] $cell $best_gap]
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
if {$release in {1.3 1.4 1.5}} { signal_estimate }
set_dont_touch $macro_buffers
if {[info exists macro_feeds] && [llength $macro_feeds]} { set_dont_touch $macro_feeds }
estimate_parasitics -placement
set lane_means [lmap corner {ss ff} { lane_mean_arrival $lanes $corner }]
foreach pin $macro_pins buffer $macro_buffers {
    set offsets [lmap corner {ss ff} mean $lane_means { expr {[clock_arrival $pin $corner] - $mean} }]
    puts [format "cts: %-36s %-20s %+6.1f ps at SS, %+6.1f ps at FF from the lane flops" \
        [get_full_name $pin] [get_property [get_lib_cells -of_objects $buffer] name] {*}$offsets]
    if {[info exists macro_choices]} { puts "cts:   [dict get $macro_choices [get_full_name $pin]]" }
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

# Clock arrivals at the macros and the lane flops

# Lane flops are the reference for the macros' clock
set lane_pattern {*u_lane*}

# Return the clock input pins of the macros
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            if {$pin ne "NULL" && [get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# Return the rising-edge arrival at a clock pin, midway between early and
# late, or an empty string where no clock arrives
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Return the clock pins of the lane flops
proc lane_clock_pins {} {
    global lane_pattern
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string match $lane_pattern $cell]} { lappend pins $pin }
    }
    if {![llength $pins]} { error "no lane flop matches $lane_pattern" }
    return $pins
}

# Return the mean arrival at the lane flops
proc lane_mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "no clock reaches the lane flops at $corner" }
    return [expr {$sum / $count}]
}

# Write every macro's and lane flop's arrival, one pin and corner a line
proc write_clock_arrivals {path corners} {
    set channel [open $path w]
    puts $channel "kind\tpin\tcorner\tarrival_ps"
    set lanes [lane_clock_pins]
    foreach corner $corners {
        foreach pin [macro_clock_pins] {
            puts $channel "macro\t[get_full_name $pin]\t$corner\t[clock_arrival $pin $corner]"
        }
        foreach pin $lanes {
            puts $channel "lane\t[get_full_name $pin]\t$corner\t[clock_arrival $pin $corner]"
        }
    }
    close $channel
}

# Return the clock gate and the clock port ahead of a register clock pin
# The walk passes the tree's buffers and inverters and stops at the first
# integrated clock gate; the gate's own clock pin leads on to the port.
proc clock_source {pin} {
    set gate ""
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list $gate ""] }
        foreach term [$net getBTerms] { return [list $gate [$term getName]] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return [list $gate ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { set iterm $candidate }
            }
            if {$iterm eq ""} { return [list $gate ""] }
        } else {
            return [list $gate ""]
        }
    }
}

# Write the mean arrival of each gated group against its clock's registers
# A row a gate and corner, with the gate's own clock pin arrival for the
# enable budgets, the mean of every register of the clock (the reference of
# the port budgets), that of its ungated registers and that of the macros. A
# register whose clock leads to no port gets a row of its own, which the
# check fails.
proc write_gate_arrivals {path corners} {
    set groups {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        lassign [clock_source $pin] gate port
        if {$port eq ""} { set port unresolved; set gate [get_full_name $pin] }
        dict lappend groups [list $port $gate] $pin
    }
    set macros [macro_clock_pins]
    set channel [open $path w]
    puts $channel [join {clock gate registers corner gate_clock_ps mean_ps ungated_mean_ps clock_mean_ps
        macro_mean_ps offset_ps macro_offset_ps lane_registers} \t]
    foreach corner $corners {
        set sums {}
        set counts {}
        set means {}
        dict for {key pins} $groups {
            set sum 0.0
            set count 0
            foreach pin $pins {
                set arrival [clock_arrival $pin $corner]
                if {$arrival eq ""} continue
                set sum [expr {$sum + $arrival}]
                incr count
            }
            dict set means $key [expr {$count ? $sum / $count : ""}]
            dict incr counts [lindex $key 0] $count
            dict set sums [lindex $key 0] [expr {([dict exists $sums [lindex $key 0]] ? [dict get $sums [lindex $key 0]] : 0.0) + $sum}]
        }
        set macro_sum 0.0
        foreach pin $macros { set macro_sum [expr {$macro_sum + [clock_arrival $pin $corner]}] }
        set macro_mean [expr {[llength $macros] ? $macro_sum / [llength $macros] : ""}]
        dict for {key pins} $groups {
            lassign $key port gate
            if {$gate eq ""} continue
            set ungated [expr {[dict exists $means [list $port ""]] ? [dict get $means [list $port ""]] : ""}]
            set clock_mean [expr {[dict exists $counts $port] && [dict get $counts $port] ? [dict get $sums $port] / [dict get $counts $port] : ""}]
            set mean [dict get $means $key]
            set gate_pin [get_pins -quiet $gate/CLK]
            set gate_arrival [expr {[llength $gate_pin] ? [clock_arrival $gate_pin $corner] : ""}]
            set offset [expr {$mean ne "" && $clock_mean ne "" ? $mean - $clock_mean : ""}]
            set macro_offset [expr {$port eq "clk" && $mean ne "" && $macro_mean ne "" ? $mean - $macro_mean : ""}]
            set lanes [llength [lsearch -all -glob [lmap pin $pins { get_full_name $pin }] $::lane_pattern]]
            set values [lmap value [list $gate_arrival $mean $ungated $clock_mean [expr {$port eq "clk" ? $macro_mean : ""}] $offset $macro_offset] {
                expr {$value eq "" ? "" : [format %.1f $value]}
            }]
            puts $channel [join [list $port $gate [llength $pins] $corner {*}$values $lanes] \t]
        }
    }
    close $channel
}

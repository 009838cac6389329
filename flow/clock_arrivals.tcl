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

# Write the mean arrival of each gated group against its clock's ungated registers
# A row a gate and corner, with the gate's own clock pin arrival, for the
# enable budgets.
proc write_gate_arrivals {path corners} {
    set groups {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        lassign [clock_source $pin] gate port
        if {$port eq ""} continue
        dict lappend groups [list $port $gate] $pin
    }
    set channel [open $path w]
    puts $channel "clock\tgate\tregisters\tcorner\tgate_clock_ps\tmean_ps\tungated_mean_ps\toffset_ps\tlane_registers"
    foreach corner $corners {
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
        }
        dict for {key pins} $groups {
            lassign $key port gate
            if {$gate eq ""} continue
            set reference [expr {[dict exists $means [list $port ""]] ? [dict get $means [list $port ""]] : ""}]
            set mean [dict get $means $key]
            set gate_pin [get_pins -quiet $gate/CLK]
            set gate_arrival [expr {[llength $gate_pin] ? [clock_arrival $gate_pin $corner] : ""}]
            set offset [expr {$mean ne "" && $reference ne "" ? $mean - $reference : ""}]
            set lanes [llength [lsearch -all -glob [lmap pin $pins { get_full_name $pin }] $::lane_pattern]]
            set values [lmap value [list $gate_arrival $mean $reference $offset] {
                expr {$value eq "" ? "" : [format %.1f $value]}
            }]
            puts $channel [join [list $port $gate [llength $pins] $corner {*}$values $lanes] \t]
        }
    }
    close $channel
}

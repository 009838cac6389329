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

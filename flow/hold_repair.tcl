# Hold repair off the arbitration-to-address path

# The arbitration drives the macro address and enable in the cycle that it
# grants, with a few tens of ps to spare at SS, so hold buffers must not land
# on those nets. Hold into the macros is mended on the builder and clear
# inputs of the set select instead.
set arbitration_pattern {u_arbiter.*}
set macro_control_pattern {^(addr_in|ce_in)$}

# Hold slack kept in hand at FF, for the step from estimated to extracted
# wires
set hold_margin 5

# Return the address and enable pins of the macros
proc macro_control_pins {} {
    global macro_control_pattern
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
            if {[regexp $macro_control_pattern $name]} { lappend pins [sta::db_to_sta_pin $iterm] }
        }
    }
    if {![llength $pins]} { error "no macro pin matches $macro_control_pattern" }
    return $pins
}

# Return the pins on paths from the arbitration registers to the macro pins
proc arbitration_paths {control_pins} {
    global arbitration_pattern
    set registers [get_cells -quiet -filter "is_sequential" $arbitration_pattern]
    if {![llength $registers]} { error "no arbitration register matches $arbitration_pattern" }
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

# Repair hold at FF with the arbitration-to-address path left as it is
proc repair_hold_off_arbitration {stage margin estimate} {
    global hold_cells report_dir

    # Protect the path
    set control_pins [macro_control_pins]
    set path_pins [arbitration_paths $control_pins]
    set protected {}
    set path_cells {}
    dict for {name pin} $path_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { dict set protected [get_full_name $net] $net }
        dict set path_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    puts "$stage: [dict size $protected] nets from the arbitration to [llength $control_pins] macro pins kept free of hold buffers"
    set_dont_touch [dict values $protected]
    repair_timing -hold -hold_margin $margin
    unset_dont_touch [dict values $protected]

    # Mend what the repair left
    # The repair buffers a failing path only on its last nets, which may be
    # protected: at a macro pin fed by the set select, or at a scan input on
    # a net that also feeds the arbitration. Each end still under the margin
    # gets a delay cell at the last input pin of its path that is off the
    # arbitration-to-address path, such as the builder or clear input of the
    # set select. An end whose path has no such pin, or whose pin has no
    # setup slack to give, is left.
    set hold_cell [lindex [lsort [lsearch -all -inline $hold_cells HB*]] end]
    set setup_reserve 60
    for {set round 1} {$round <= 8} {incr round} {
        set inserted 0
        set left 0
        foreach end [find_timing_paths -path_delay min -scenes ff -endpoint_path_count 1 \
                         -group_path_count 100000 -slack_max $margin] {
            set start [get_full_name [get_property $end startpoint]]
            set entry ""
            foreach point [lreverse [get_property $end points]] {
                set pin [get_property $point pin]
                if {[get_full_name $pin] eq $start} break
                if {[get_property $pin direction] ne "input"} continue
                if {[dict exists $path_pins [get_full_name $pin]]} continue
                set entry $pin
                break
            }
            if {$entry eq "" || [get_property $entry slack_max] < $setup_reserve} {
                incr left
                continue
            }
            insert_buffer -buffer_cell $hold_cell -load_pins $entry -buffer_name hold_mend -net_name hold_mend
            incr inserted
        }
        puts "$stage: hold round $round, $inserted delay cells off the arbitration path, $left ends it cannot mend"
        if {!$inserted} break
        estimate_parasitics -$estimate
    }

    # List the ends that still miss hold
    set channel [open $report_dir/${stage}_hold_left.rpt w]
    foreach end [find_timing_paths -path_delay min -scenes ff -endpoint_path_count 1 \
                     -group_path_count 100000 -slack_max 0] {
        puts $channel [format "%-60s %7.1f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    close $channel

    # Check that no cell joined the path
    set added {}
    dict for {name pin} [arbitration_paths $control_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $path_cells $cell]} { dict set added $cell 1 }
    }
    if {[dict size $added]} {
        error "$stage: hold repair put [dict size $added] cells on the arbitration-to-address path, such as [lindex [dict keys $added] 0]"
    }
}

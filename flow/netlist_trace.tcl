# Net tracing through buffers

# Follow a net forward through buffers and inverters to the pins it reaches
# Each pin comes with the number of inverters on its way.
proc reached_pins {net} {
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
                }
            } else {
                lappend found iterm $iterm $inversions
            }
        }
        foreach bterm [$net getBTerms] { lappend found bterm $bterm $inversions }
    }
    return $found
}

# Find the clock port behind a clock pin, back through buffers and gates
proc clock_port {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

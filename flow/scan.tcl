# Scan insertion

# Swap plain flops for their scan twins
# Synchronizer first stages stay plain and out of every chain. Until the
# chains are stitched each SI takes the flop's own QN, so that it pulls no
# cell across the die during the first placement.
proc swap_scan_flops {} {
    global scan_pairs sync_first_stage
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    if {$scan_en eq "NULL"} { error "scan: no scan_en net" }

    foreach {plain scan} $scan_pairs { set twin([$db findMaster $plain]) [$db findMaster $scan] }
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists twin($master)]} continue
        if {[regexp $sync_first_stage [$inst getName]]} {
            incr kept
            continue
        }

        # Rebuild the flop under its own name, since the twin has more pins
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        if {![dict exists $nets QN]} { error "scan: $name drives nothing" }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin($master) $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect [dict get $nets QN]
        incr swapped
    }

    # Count what is left plain
    set plain_left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![info exists twin($master)]} {
            set name [$master getName]
            if {![string match SDF* $name] && ![string match ICG* $name]} { incr plain_left }
        }
    }
    puts "scan: $swapped flops swapped, $kept synchronizer first stages kept plain"
    if {$plain_left} { error "scan: $plain_left registers have no scan twin" }
}

# Find the clock port behind a clock pin
# The walk goes back through buffers, inverters and clock gates until it
# reaches a port.
proc clock_port_of {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set next [$inst findITerm $pin]
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# Order flops in a serpentine by location
# The flops are cut into bands of equal count from south to north. Even
# bands run west to east and odd bands back, so that a chain of two bands
# starts and ends at the west edge, beside its scan ports.
proc serpentine {insts bands} {
    set by_y [lsort -integer -index 1 [lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }]]
    set count [llength $by_y]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer -index 2 $direction [lrange $by_y $first $last]] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

# Tell whether a net is driven by a tie cell, directly or through buffers
proc is_constant {net} {
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set name [[$driver getMaster] getName]
        if {[string match TIE* $name]} { return 1 }
        if {![string match BUF* $name] && ![string match INV* $name]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Remove a net left without loads, and its driver if that drives nothing else
proc remove_if_unused {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} return
        set next "NULL"
        if {$driver ne ""} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the chains
# Chains 0 to 14 take the clk flops and chain 15 the hclk flops, each cut
# from one serpentine, so no chain crosses a domain. The kit's scan flop has
# only QN, so every stage inverts: a bit shifted through a chain of N flops
# leaves scan_out inverted N times, and the shift test must expect that.
proc stitch_scan_chains {} {
    global scan_pairs scan_chains_core scan_chain_bus scan_buffer
    set db [ord::get_db]
    set block [ord::get_db_block]

    foreach {plain scan} $scan_pairs { set is_scan([$db findMaster $scan]) 1 }
    set domain(clk) {}
    set domain(hclk) {}
    foreach inst [$block getInsts] {
        if {![info exists is_scan([$inst getMaster])]} continue
        set port [clock_port_of [$inst findITerm CLK]]
        if {![info exists domain($port)]} { error "scan: [$inst getName] is clocked from '$port'" }
        lappend domain($port) $inst
    }
    puts "scan: [llength $domain(clk)] clk flops, [llength $domain(hclk)] hclk flops"

    set chains {}
    set core_order [serpentine $domain(clk) [expr {2 * $scan_chains_core}]]
    set count [llength $core_order]
    for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
        set first [expr {$chain * $count / $scan_chains_core}]
        set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
        lappend chains $chain [lrange $core_order $first $last]
    }
    lappend chains $scan_chain_bus [serpentine $domain(hclk) 2]

    set buffer_master [$db findMaster $scan_buffer]
    foreach {chain flops} $chains {
        if {![llength $flops]} { error "scan: chain $chain is empty" }

        # Feed the first flop from scan_in
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set previous ""
        foreach inst $flops {
            set si [$inst findITerm SI]
            $si disconnect
            if {$previous eq ""} {
                $si connect $net
            } else {
                $si connect [[$previous findITerm QN] getNet]
            }
            set previous $inst
        }

        # Drive scan_out from the last flop
        # The netlist ties each scan output low, directly or through a
        # buffer, so the port leaves that net for one of its own, and a
        # driver left without loads is removed.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        if {$old_net ne "NULL"} {
            if {![is_constant $old_net]} { error "scan: scan_out\[$chain\] is not tied off" }
            $scan_out disconnect
            remove_if_unused $old_net
        }
        $scan_out connect $out_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
        [$buffer findITerm Y] connect $out_net
        set box [$previous getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain has [llength $flops] flops"
    }
    global_connect
}

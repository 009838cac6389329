# Floorplan and scan check

set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/layout"}]
set failures 0

# Waivers
# Each line of the waiver file names a check, the largest value up to which
# its miss is waived, and the reason, separated by tabs. A waived miss within
# that value is reported as WAIVED with its reason and does not fail the
# check; a miss beyond it fails, and so does a waived check that passes, so
# that no waiver outlives its miss.
set waiver_file [expr {[info exists ::env(FLOORPLAN_WAIVERS)] ? $::env(FLOORPLAN_WAIVERS) : "$flow_dir/floorplan_waivers.tsv"}]
array set waiver_limit {}
array set waiver_reason {}
if {![file readable $waiver_file]} {
    puts "check_floorplan: FAIL input: cannot read the waiver file $waiver_file"
    exit 1
}
set channel [open $waiver_file r]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
        puts "check_floorplan: FAIL input: $waiver_file: a waiver needs a check, a number and a reason, separated by tabs: $line"
        exit 1
    }
    lassign $fields waived_name waived_limit waived_reason
    set waiver_limit($waived_name) $waived_limit
    set waiver_reason($waived_name) $waived_reason
}
close $channel

proc result {ok name detail {value ""}} {
    global failures waiver_limit waiver_reason waiver_file
    if {[info exists waiver_limit($name)]} {
        if {$ok} {
            puts "check_floorplan: FAIL $name: $detail, which passes, but $waiver_file waives it: take the waiver off"
            incr failures
        } elseif {$value ne "" && $value <= $waiver_limit($name)} {
            puts "check_floorplan: WAIVED $name: $detail, missed, waived up to $waiver_limit($name): $waiver_reason($name)"
        } else {
            puts "check_floorplan: FAIL $name: $detail, beyond its waiver up to $waiver_limit($name)"
            incr failures
        }
    } elseif {$ok} {
        puts "check_floorplan: PASS $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr failures
    }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc area_of {inst} {
    set box [$inst getBBox]
    expr {[um [$box getDX]] * [um [$box getDY]]}
}

source $flow_dir/netlist_trace.tcl

if {[catch {

    # Read the inputs
    foreach path [list $tech_dir/kit.tcl $flow_dir/settings.tcl $check_dir/floorplan.def $check_dir/place.def] {
        if {![file readable $path]} { error "cannot read $path" }
    }
    source $tech_dir/kit.tcl
    source $flow_dir/settings.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

    # Check utilization and outline at the floorplan
    read_def $check_dir/floorplan.def
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]
    set used 0.0
    foreach inst [$block getInsts] { set used [expr {$used + [area_of $inst]}] }
    set utilization [expr {$used / ($core_width * $core_height)}]
    result [expr {abs($utilization - $core_utilization) <= 0.015}] utilization \
        [format "%.2f%% of the core at the floorplan, target %.0f%% within 1.5 points" [expr {100 * $utilization}] [expr {100 * $core_utilization}]] \
        [format "%.4f" $utilization]
    set ratio [expr {$core_width / $core_height}]
    result [expr {abs($ratio - $core_aspect) <= 0.1}] outline \
        [format "core %.2f x %.2f um, width over height %.2f, long side north" $core_width $core_height $ratio]
    odb::dbChip_destroy [[ord::get_db] getChip]

    # Read the placed design
    read_def $check_dir/place.def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # Check the macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    result [expr {[llength $macros] == 18}] macros "[llength $macros] macros, 18 expected"
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    foreach inst $macros {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set orient [$inst getOrient]
        set box [$inst getBBox]
        if {$master eq $staging_macro} {
            set expected $staging_orient
        } elseif {[regexp $set_pattern $name -> set_index]} {
            set expected [set set${set_index}_orient]
        } else {
            set expected ""
        }
        result [expr {$orient in {R0 MX} && $orient eq $expected}] orientation "$name is $orient, $expected planned"
        result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] grid "$name lies on the manufacturing grid"

        # Look for pins off the west edge and for anything in the channel
        set off_edge 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[[$mterm getBBox] xMin] != 0} { incr off_edge }
        }
        set channel_lx [expr {[$box xMin] - round(($channel_width - 0.5) * $dbu)}]
        set blocked {}
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {[$other_box xMax] > $channel_lx && [$other_box xMin] < [$box xMin]} { lappend blocked [$other getName] }
        }
        result [expr {!$off_edge && ![llength $blocked] && $channel_lx >= [[$block getCoreArea] xMin]}] channel \
            "$name has its pins on the west edge facing a free channel of [format %.1f $channel_width] um"

        # Check the keep-out
        set halo [$inst getHalo]
        set halo_ok [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= round($macro_halo * $dbu)}]
        result $halo_ok keepout "$name has a halo of at least $macro_halo um"
    }

    # Check that no cell sits in a halo
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set macro_box [$macro getBBox]
            set halo [expr {round($macro_halo * $dbu)}]
            if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
                [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
                incr intruders
            }
        }
    }
    result [expr {$intruders == 0}] keepout "$intruders cells inside macro halos"

    # Check the soft blockages over the bank channels
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { incr soft }
    }
    result [expr {$soft >= 8}] blockages "$soft soft placement blockages, one over each of the 8 bank channels"

    # Check the north pins
    set north_order {}
    for {set bit 0} {$bit < 56} {incr bit} { lappend north_order "pt_data\[$bit\]" }
    lappend north_order pt_valid pt_ready
    foreach {bus width mask} {node 40 node_mask ctx 56 ctx_mask} {
        for {set bit 0} {$bit <= $width} {incr bit} {
            for {set slot 0} {$slot < 8} {incr slot} {
                if {$bit < $width} {
                    lappend north_order "${bus}_data\[[expr {$width * $slot + $bit}]\]"
                } else {
                    lappend north_order "$mask\[$slot\]"
                }
            }
        }
        lappend north_order ${bus}_valid ${bus}_ready
        lappend north_order ${bus}_last
    }
    set previous_x -1
    set misplaced {}
    set index 0
    foreach name $north_order {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "no port $name" }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} { error "port $name has [llength $pins] pins" }
        set boxes [[lindex $pins 0] getBoxes]
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] != [$die yMax] || $x <= $previous_x || $layer ne [lindex $north_layers [expr {$index % 2}]]} {
            lappend misplaced $name
        }
        set previous_x $x
        incr index
    }
    result [expr {![llength $misplaced]}] north_pins \
        "[llength $north_order] pins on the north edge in bus, bit and slot order on [join $north_layers { and }], out of place: [lrange $misplaced 0 5]"

    # Check the west pins
    set west_ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $north_order [$bterm getName]] < 0} { lappend west_ports $bterm }
    }
    set off_west {}
    foreach bterm $west_ports {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set y([$bterm getName]) [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] != [$die xMin]} { lappend off_west [$bterm getName] }
    }
    result [expr {![llength $off_west]}] west_pins "[llength $west_ports] pins on the west edge, off it: [lrange $off_west 0 5]"
    set bus_names [lsearch -all -inline -not -regexp [array names y h*] {^(hclk|hresetn)$}]
    set bus_low [tcl::mathfunc::min {*}[lmap name $bus_names {set y($name)}]]
    set scan_high [tcl::mathfunc::max {*}[lmap name [array names y scan_*] {set y($name)}]]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set clocks_ok 1
    foreach name {clk rst_n hclk hresetn} {
        if {$y($name) >= $bus_low || $y($name) <= $scan_high || abs($y($name) - $middle) > [$die dy] / 10} { set clocks_ok 0 }
    }
    result $clocks_ok west_order "bus ports above the clocks and resets, which sit near the middle, above scan"

    # Check the routing layers
    set top_signal [lindex [split $signal_layers -] end]
    set top_clock [lindex [split $clock_layers -] end]
    set high_pins {}
    set limit [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high_pins [$bterm getName] }
            }
        }
    }
    result [expr {$top_signal eq "M7" && $top_clock eq "M7" && ![llength $high_pins]}] layers \
        "signals route on $signal_layers and clocks on $clock_layers, ports above M7: [llength $high_pins]"

    # Check the scan chains
    # Repair may resize a scan flop beyond the swapped sizes, so every
    # master with a scan input counts.
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { dict set scan_flops $inst 0 }
    }
    set chained 0
    set chain_faults {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set expected_domain [expr {$chain == $scan_chain_bus ? "hclk" : "clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set chain_inversions 0
        set last ""
        while 1 {
            set reached [reached_pins $net]
            set next ""
            foreach {kind pin inversions} $reached {
                if {$kind eq "bterm"} {
                    if {[$pin getName] eq "scan_out\[$chain\]"} {
                        set next done
                        incr chain_inversions $inversions
                    }
                } elseif {[[$pin getMTerm] getName] eq "SI"} {
                    if {$next ne ""} { lappend chain_faults "chain $chain forks" }
                    set next [$pin getInst]
                    incr chain_inversions $inversions
                }
            }
            if {$next eq "done"} break
            if {$next eq ""} {
                lappend chain_faults "chain $chain breaks after $length flops"
                break
            }
            if {[dict get $scan_flops $next]} {
                lappend chain_faults "chain $chain meets [$next getName] twice"
                break
            }
            dict set scan_flops $next 1
            incr length
            set domain [clock_port [$next findITerm CLK]]
            if {$domain ne $expected_domain} { lappend chain_faults "chain $chain reaches [$next getName] on $domain" }
            if {[regexp $sync_first_stage [$next getName]]} { lappend chain_faults "chain $chain holds [$next getName]" }
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
            lappend chain_faults "chain $chain ends on a synchronizer's first stage"
        }
        incr chained $length
        puts [format "check_floorplan: chain %2d has %5d flops on %s and %d inverters between them, so scan_out gives scan_in %s" \
            $chain $length $expected_domain $chain_inversions [expr {($length + $chain_inversions) % 2 ? "inverted" : "as shifted in"}]]
    }
    set left_out [llength [lsearch -all [dict values $scan_flops] 0]]
    result [expr {![llength $chain_faults] && !$left_out}] scan_chains \
        "16 chains hold $chained scan flops, $left_out left out, faults: [lrange $chain_faults 0 4]"

    # Check the flops left out of the chains
    # Synchronizer first stages stay plain, and so do the spare flops. Those
    # are placed after the chains are stitched, so that an ECO that takes one
    # leaves every chain as it is, and each must sample a tie cell.
    set first_stages 0
    set spare_flops 0
    set stray {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL" || [$inst findITerm SI] ne "NULL"} continue
        set name [$inst getName]
        if {[regexp $sync_first_stage $name]} {
            incr first_stages
            continue
        }
        set tied 0
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
            }
        }
        if {[string match $spare_prefix* $name] && $tied} {
            incr spare_flops
            continue
        }
        lappend stray $name
    }
    result [expr {![llength $stray]}] plain_flops \
        "$first_stages synchronizer first stages and $spare_flops tied spare flops stay out of the chains, other plain flops: [lrange $stray 0 4]"

} message]} {
    puts "check_floorplan: FAIL input: $message"
    exit 1
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0

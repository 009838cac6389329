# Power recovery on the routed block

set stage_input eco
source [file join [file dirname [file normalize [info script]]] stage.tcl]
source $flow_dir/hold_repair.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# Time the routed wires with their extraction
read_spef $report_dir/eco_rcx.spef
report_stage recover_before
set block [ord::get_db_block]
set db [ord::get_db]
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set setup_floor [expr {min($setup_before, $recovery_floor)}]
set hold_floor [expr {min($hold_before, $hold_margin)}]
puts [format "recover: routed slack %.1f ps setup at SS, %.1f ps hold at FF, cell floors %.1f and %.1f ps" \
    $setup_before $hold_before $recovery_floor $hold_margin]

# Count the slew, capacitance and fanout violations
proc electrical_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
set electrical_before [electrical_violations]
puts "recover: slew, capacitance and fanout violations before: $electrical_before"

# Return the worst setup and hold slack over a cell's pins, in ps
proc cell_slack {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $setup} { set setup $value }
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} { set hold $value }
    }
    return [list $setup $hold]
}

proc under_floor {inst} {
    global recovery_floor hold_margin
    lassign [cell_slack $inst] setup hold
    expr {$setup < $recovery_floor || $hold < $hold_margin}
}

# Find the cells that may change
# Spares, macros, the clock network, port buffers, ties, delay cells and
# physical cells keep their masters. So do the registers, because a
# register's clock pin loads its leaf of the tree, and another master moves
# that leaf's arrival.
set port_nets {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL"} { dict set port_nets [$net getName] 1 }
}
set candidates {}
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $spare_prefix* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*?)(x[0-9p]+)([a-zA-Z]*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive suffix vt]} continue
    if {[regexp {^(DECAP|FILLER|TAP|TIE|ICG|HB|DFF|SDF|DHL|DLL|ASYNC)} $base]} continue
    set fixed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK" || [dict exists $port_nets [$net getName]]} { set fixed 1 }
    }
    if {$fixed} { incr kept; continue }
    lappend candidates [list $inst $base $drive $suffix $vt]
}
puts "recover: [llength $candidates] cells may change, $kept on the clock network or at ports stay"

# Try a list of changes, each an instance and its new master
# Changed cells of the list that fall under a floor step back. If a cell
# changed earlier falls under one, the block's worst slack falls under its
# own, or a slew, capacitance or fanout violation is added, the list steps
# back whole and is tried again in halves.
set changed {}
proc try_changes {items} {
    global changed block db setup_floor hold_floor electrical_before
    set previous {}
    foreach item $items {
        lassign $item inst target
        dict set previous [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster $target
    }
    while {[dict size $previous]} {
        set under [lmap name [dict keys $previous] { expr {[under_floor [$block findInst $name]] ? $name : [continue]} }]
        if {![llength $under]} break
        foreach name $under {
            [$block findInst $name] swapMaster [$db findMaster [dict get $previous $name]]
            dict unset previous $name
        }
    }
    set broken [llength [lmap name [dict keys $changed] {
        expr {![dict exists $previous $name] && [under_floor [$block findInst $name]] ? $name : [continue]}
    }]]
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    foreach before $electrical_before now [electrical_violations] {
        if {$now > $before} { incr broken }
    }
    if {!$broken && $setup >= $setup_floor && $hold >= $hold_floor} {
        dict for {name master} $previous {
            if {![dict exists $changed $name]} { dict set changed $name $master }
        }
        return [dict size $previous]
    }
    dict for {name master} $previous { [$block findInst $name] swapMaster [$db findMaster $master] }
    if {[llength $items] <= 8} { return 0 }
    set half [expr {[llength $items] / 2}]
    return [expr {[try_changes [lrange $items 0 [expr {$half - 1}]]] + [try_changes [lrange $items $half end]]}]
}

# Run a list of changes in batches, from the most slack down
proc run_changes {label order} {
    global recovery_batch
    set order [lsort -real -decreasing -index 0 $order]
    set done 0
    for {set first 0} {$first < [llength $order]} {incr first $recovery_batch} {
        set items [lmap item [lrange $order $first [expr {$first + $recovery_batch - 1}]] { lrange $item 1 2 }]
        incr done [try_changes $items]
    }
    puts "recover: $label: $done of [llength $order] cells changed"
}

# Raise thresholds
# Every cell over the floors tries RVT, and an SLVT cell that could not take
# it tries LVT. Raising a threshold only slows a cell.
foreach {label from to} {"LVT and SLVT to RVT" {L SL} R "SLVT to LVT" SL L} {
    set order {}
    foreach candidate $candidates {
        lassign $candidate inst base drive suffix vt
        set current [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $current -> now] || $now ni $from} continue
        set target [$db findMaster $base$drive${suffix}_ASAP7_75t_$to]
        if {$target eq "NULL"} continue
        lassign [cell_slack $inst] setup hold
        if {$setup < $recovery_floor || $hold < $hold_margin} continue
        lappend order [list $setup $inst $target]
    }
    run_changes $label $order
}

# Return the drive strength of a cell name's size, such as x1p5 or xp33
proc drive_strength {size} {
    regexp {^x(\d*)p?(\d*)$} $size -> whole fraction
    return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
}

# Downsize cells
# Each cell tries the next smaller drive of its own family and threshold, no
# wider than itself, at the same origin. The nets of every resized cell are
# routed again, since its pins moved.
if {$recovery_sizes} {
    set families {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp {^(.*?)(x[0-9p]+)([a-zA-Z]*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive suffix vt]} continue
            dict lappend families "$base $suffix $vt" $master
        }
    }
    set order {}
    foreach candidate $candidates {
        lassign $candidate inst
        set master [$inst getMaster]
        regexp {^(.*?)(x[0-9p]+)([a-zA-Z]*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive suffix vt
        set strength [drive_strength $drive]
        set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
        set target ""
        set best 0
        foreach other [dict get $families "$base $suffix $vt"] {
            regexp {(x[0-9p]+)[a-zA-Z]*_ASAP7} [$other getName] -> other_drive
            set other_strength [drive_strength $other_drive]
            if {$other_strength >= $strength || $other_strength <= $best} continue
            if {[$other getWidth] > [$master getWidth]} continue
            if {[lsort [lmap term [$other getMTerms] { $term getName }]] ne $pins} continue
            set target $other
            set best $other_strength
        }
        if {$target eq ""} continue
        lassign [cell_slack $inst] setup hold
        if {$setup < $recovery_floor || $hold < $hold_margin} continue
        lappend order [list $setup $inst $target]
    }
    run_changes "smaller drive" $order
}

# Judge the changes
report_stage recover
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
puts [format "recover: slack %.1f ps setup at SS, %.1f ps hold at FF" $setup_after $hold_after]
if {$setup_after < $setup_floor || $hold_after < $hold_floor} { error "recover: the recovery cost slack" }
set electrical_after [electrical_violations]
puts "recover: slew, capacitance and fanout violations after: $electrical_after"
foreach before $electrical_before after $electrical_after {
    if {$after > $before} { error "recover: the recovery added slew, capacitance or fanout violations" }
}

# Log each change
set log [open $report_dir/recover_changes.tsv w]
puts $log "instance\tfrom\tto"
set counts {}
dict for {name master} $changed {
    set to [[[$block findInst $name] getMaster] getName]
    puts $log "$name\t$master\t$to"
    dict incr counts "[regsub {_ASAP7_75t} $master {}] to [regsub {_ASAP7_75t} $to {}]"
}
close $log
puts "recover: [dict size $changed] cells changed"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count >= 100} { puts "recover:   $count $kind" }
}

# Route the resized cells' nets again
# A threshold change keeps the footprint, so only a new drive moves pins.
set resized [lmap {name master} $changed {
    expr {[regsub {_ASAP7_75t_.*} $master {}] ne [regsub {_ASAP7_75t_.*} [[[$block findInst $name] getMaster] getName] {}] ? $name : [continue]}
}]
set violations 0
if {[llength $resized]} {
    remove_fillers
    global_route -start_incremental
    set unrouted 0
    foreach name $resized {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "recover: [llength $resized] cells resized, $unrouted nets unrouted"
    filler_placement [fill_masters]
    global_connect
    global_route -end_incremental
    set violations [route_in_detail $report_dir/recover_drc.rpt]
    puts "recover: $violations router violations"
}

# Save the recovered layout
check_placement -verbose
check_spares recover
write_db $layout_dir/recover.odb
write_def $layout_dir/recover.def
set channel [open $report_dir/recover.figures w]
puts $channel "changed_cells [dict size $changed]"
puts $channel "resized_cells [llength $resized]"
puts $channel "routed [expr {[llength $resized] > 0}]"
puts $channel "router_violations $violations"
puts $channel "setup_ss_wns_before_route $setup_after"
puts $channel "hold_ff_wns_before_route $hold_after"
close $channel
if {$violations} { error "recover: the router left $violations violations" }

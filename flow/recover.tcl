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
puts [format "recover: routed slack %.1f ps setup at SS, %.1f ps hold at FF, floors %.1f and %.1f ps" \
    $setup_before $hold_before $recovery_floor $hold_margin]

# Return the worst setup and hold slack over a cell's pins, in ps
proc cell_slack {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $inst] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $setup} { set setup $value }
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} { set hold $value }
    }
    return [list $setup $hold]
}

# Find the cells that may change
# Spares, macros, the clock network, port buffers, ties and physical cells
# keep their masters. So do the registers, because a register's clock pin
# loads its leaf of the tree, and another threshold moves that leaf's
# arrival.
set port_nets {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL"} { dict set port_nets [$net getName] 1 }
}
set candidates {}
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match $spare_prefix* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} continue
    if {[regexp {^(DECAP|FILLER|TAP|TIE|ICG)} $base]} continue
    set fixed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} { set fixed 1 }
        if {[dict exists $port_nets [$net getName]]} { set fixed 1 }
    }
    if {$fixed} { incr kept; continue }
    lappend candidates [list $inst $base $vt]
}
puts "recover: [llength $candidates] LVT and SLVT cells may change, $kept on the clock network, clocked or at ports stay"

# Raise the threshold of every cell with slack above the floor
# Cells go in batches, from the most slack down. Each cell takes RVT; where a
# changed cell then lies under the setup floor or the hold margin, the batch's
# cells on its paths step back, an SLVT cell to LVT first. Raising a threshold
# slows a cell, so paths under the floor, whose cells never change, lose
# nothing; a flop's own hold time can grow, which the hold margin covers.
set order {}
foreach candidate $candidates {
    lassign $candidate inst base vt
    lassign [cell_slack [sta::db_to_sta_inst $inst]] setup hold
    if {$setup < $recovery_floor || $hold < $hold_margin} continue
    set target [$db findMaster ${base}_ASAP7_75t_R]
    if {$target ne "NULL"} { lappend order [list $setup $inst $target $vt] }
}
set order [lsort -real -decreasing -index 0 $order]
puts "recover: [llength $order] cells over the floor"

proc step_back {name} {
    global changed block db
    lassign [dict get $changed $name] original vt
    set inst [$block findInst $name]
    set current [[$inst getMaster] getName]
    if {$vt eq "SL" && [string match *_R $current]} {
        $inst swapMaster [$db findMaster [regsub {_R$} $current _L]]
    } else {
        $inst swapMaster [$db findMaster $original]
        dict unset changed $name
    }
}

set changed {}
set stepped 0
for {set first 0} {$first < [llength $order]} {incr first $recovery_batch} {
    set batch {}
    foreach item [lrange $order $first [expr {$first + $recovery_batch - 1}]] {
        lassign $item slack inst target vt
        dict set changed [$inst getName] [list [[$inst getMaster] getName] $vt]
        dict set batch [$inst getName] 1
        $inst swapMaster $target
    }
    while {1} {
        set under {}
        dict for {name record} $changed {
            lassign [cell_slack [sta::db_to_sta_inst [$block findInst $name]]] setup hold
            if {$setup < $recovery_floor || $hold < $hold_margin} { lappend under $name }
        }
        if {![llength $under]} break
        set ours [lmap name $under { expr {[dict exists $batch $name] && [dict exists $changed $name] ? $name : [continue]} }]
        foreach name [expr {[llength $ours] ? $ours : $under}] {
            step_back $name
            incr stepped
        }
    }
    puts "recover: [expr {min($first + $recovery_batch, [llength $order])}] cells tried, [dict size $changed] changed"
}
puts "recover: $stepped steps back to keep the floor"

# Log each change
set log [open $report_dir/recover_changes.tsv w]
puts $log "instance\tfrom\tto"
set counts {}
dict for {name record} $changed {
    set to [[[$block findInst $name] getMaster] getName]
    puts $log "$name\t[lindex $record 0]\t$to"
    dict incr counts "[regsub {.*_} [lindex $record 0] {}] to [regsub {.*_} $to {}]"
}
close $log
dict for {kind count} $counts { puts "recover: $count cells $kind" }

# Check the result
report_stage recover
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
puts [format "recover: slack %.1f ps setup at SS, %.1f ps hold at FF" $setup_after $hold_after]
if {$setup_after < min($setup_before, $recovery_floor) || $hold_after < min($hold_before, $hold_margin)} {
    error "recover: the recovery cost slack"
}

# Save the recovered layout
check_placement -verbose
check_spares recover
write_db $layout_dir/recover.odb
write_def $layout_dir/recover.def
set channel [open $report_dir/recover.figures w]
puts $channel "changed_cells [dict size $changed]"
puts $channel "setup_ss_wns $setup_after"
puts $channel "hold_ff_wns $hold_after"
close $channel

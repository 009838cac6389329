# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the group's masters in placement order
# Every input is tied low and the flop samples a low level. The group's
# TIEHI drives nothing, so that an ECO that needs a high level finds one.
set members [list tie_low [lindex $tie_low 0]]
foreach {kind master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} { lappend members ${kind}_$index $master }
}
lappend members flop $spare_flop tie_high [lindex $tie_high 0]
set group_width 0
foreach {kind name} $members {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name in the libraries" }
    if {[string match *_SL $name]} { error "spares: $name is an SLVT cell" }
    set spare_master($kind) $master
    incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the macros and their keep-outs
set keepouts {}
set bank_x {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    if {[[$inst getMaster] getName] eq $bank_macro} {
        lappend bank_x [$box xMin]
        set bank_width [$box dx]
    }
}
set bank_x [lsort -integer -unique $bank_x]
if {[llength $bank_x] < 2} { error "spares: found [llength $bank_x] bank columns" }
set bank_channel [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $bank_width}]

# Lay out the grid
# Columns run through the centre of every bank channel, and a last column
# stands at the east edge, where the macros end flush with the core. Rows
# start half a pitch above the core's south edge. Inside a region the grid
# is halved each way.
proc grid_lines {origin pitch low high} {
    set lines {}
    set start [expr {$origin - (($origin - $low) / $pitch) * $pitch}]
    for {set value $start} {$value <= $high} {incr value $pitch} { lappend lines $value }
    return $lines
}
set pitch_x [expr {round([lindex $spare_pitch 0] * $dbu)}]
set pitch_y [expr {round([lindex $spare_pitch 1] * $dbu)}]
set origin_x [expr {[lindex $bank_x 0] - $bank_channel / 2}]
set origin_y [expr {[$core yMin] + $pitch_y / 2}]
set half_width [expr {$group_width / 2}]
set west [expr {[$core xMin] + $half_width}]
set east [expr {[$core xMax] - $half_width}]
set north [expr {[$core yMax] - $row_height}]
set base_x [grid_lines $origin_x $pitch_x $west $east]
set fine_x [grid_lines $origin_x [expr {$pitch_x / 2}] $west $east]
if {$east - [lindex $base_x end] > $pitch_x / 2} {
    lappend base_x $east
    lappend fine_x $east
}
set base_y [grid_lines $origin_y $pitch_y [$core yMin] $north]
set fine_y [grid_lines $origin_y [expr {$pitch_y / 2}] [$core yMin] $north]

proc region_of {x y} {
    global spare_regions dbu
    foreach {name clock box} $spare_regions {
        lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return [list $name $clock] }
    }
    return [list base clk]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return 1 }
    }
    return 0
}

set points {}
set over_macros 0
foreach y $fine_y {
    foreach x $fine_x {
        set region [region_of $x $y]
        set on_base [expr {$x in $base_x && $y in $base_y}]
        if {!$on_base && [lindex $region 0] eq "base"} continue
        if {[inside $x $y $keepouts]} {
            incr over_macros
            continue
        }
        lappend points [list $x $y {*}$region]
    }
}
puts "spares: [llength $points] grid points, $over_macros more over macros and their halos left out"

# Gather what the groups must not overlap
# Taps, end caps and macros with their halos are locked already. Other cells
# are only globally placed, and legalization moves them off the groups.
set obstacles $keepouts
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
    lassign $box lx ly ux uy
    foreach other $boxes {
        lassign $other ox oy px py
        if {$lx < $px && $ux > $ox && $ly < $py && $uy > $oy} { return 1 }
    }
    return 0
}

# Find a legal place for a group near a point
# The three rows nearest the point are tried in order, and in each row the
# group moves by whole sites away from the point until it is clear, at most
# 2 um each way.
set rows [$block getRows]
proc group_place {x y} {
    global rows group_width obstacles dbu
    set reach [expr {4 * $dbu}]
    set near {}
    foreach box $obstacles {
        if {[lindex $box 1] < $y + $reach && [lindex $box 3] > $y - $reach} { lappend near $box }
    }
    set candidates {}
    foreach row $rows {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > 1.5 * [$box dy] || [$box xMin] > $x + $reach || [$box xMax] < $x - $reach} continue
        lappend candidates [list $distance $row]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($x - $group_width / 2 - [$box xMin]) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= 2 * $dbu} {incr step} {
            foreach lx [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
                set ux [expr {$lx + $group_width}]
                if {$lx < [$box xMin] || $ux > [$box xMax]} continue
                if {![overlaps [list $lx [$box yMin] $ux [$box yMax]] $near]} { return [list $row $lx] }
            }
        }
    }
    return ""
}

# Build the groups
set clock_nets {}
foreach port {clk hclk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "spares: no net on the clock port $port" }
    dict set clock_nets $port [$term getNet]
}
set record {}
set group 0
set skipped {}
set touchless {}
foreach point $points {
    lassign $point x y region clock
    set place [group_place $x $y]
    if {$place eq ""} {
        lappend skipped [format "%.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        continue
    }
    lassign $place row lx
    set row_box [$row getBBox]
    lappend obstacles [list $lx [$row_box yMin] [expr {$lx + $group_width}] [$row_box yMax]]

    set low_net [odb::dbNet_create $block ${spare_prefix}${group}_low]
    set cell_x $lx
    foreach {kind name} $members {
        set inst [odb::dbInst_create $block $spare_master($kind) ${spare_prefix}${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x [$row_box yMin]
        $inst setPlacementStatus LOCKED
        incr cell_x [$spare_master($kind) getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "tie_low" && [$iterm isOutputSignal]} {
                $iterm connect $low_net
            } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                $iterm connect [dict get $clock_nets $clock]
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low_net
            }
        }
        if {$kind ne "flop"} { lappend touchless [sta::db_to_sta_inst $inst] }
        lappend record [join [list [$inst getName] $name {*}[$inst getLocation] [$inst getOrient] $region $clock] \t]
    }
    $low_net setDoNotTouch 1
    incr group
}

# Record every spare as placed
# The record is a property of the block, so that it travels with the
# database to every later stage, and a copy is written for reading.
odb::dbStringProperty_create $block spare_cells [join $record \n]
set channel [open $layout_dir/place_spares.tsv w]
puts $channel [join $record \n]
close $channel

# Keep repair off the gates and ties
# The flops stay free of dont_touch, because the tree builder stops on a
# dont_touch sink. Their fixed place and empty output keep repair off them.
set_dont_touch $touchless
global_connect

# Report the groups and save
set cell_area 0.0
foreach {kind name} $members {
    set master $spare_master($kind)
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d groups of %d cells, %.1f um2, %d grid points without a legal place %s" \
    $group [expr {[llength $members] / 2}] [expr {$group * $cell_area}] [llength $skipped] $skipped]
if {!$group} { error "spares: no group was placed" }
write_db $layout_dir/spares.odb

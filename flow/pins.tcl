# Pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Return the nearest track of a layer to a coordinate, both in um
proc track_near {layer_name axis value} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    set index [expr {max(0, min([llength $tracks] - 1, $index))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

proc track_pitch {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Order the north pins
# West to east: point stream, node in, context out. Each bus goes by bit and
# then by slot, with the slot's mask as its top bit, then valid, ready, last.
set north_pins {}
for {set bit 0} {$bit < 56} {incr bit} { lappend north_pins "pt_data\[$bit\]" }
lappend north_pins pt_valid pt_ready
for {set bit 0} {$bit <= 40} {incr bit} {
    for {set slot 0} {$slot < 8} {incr slot} {
        if {$bit < 40} {
            lappend north_pins "node_data\[[expr {40 * $slot + $bit}]\]"
        } else {
            lappend north_pins "node_mask\[$slot\]"
        }
    }
}
lappend north_pins node_valid node_ready node_last
for {set bit 0} {$bit <= 56} {incr bit} {
    for {set slot 0} {$slot < 8} {incr slot} {
        if {$bit < 56} {
            lappend north_pins "ctx_data\[[expr {56 * $slot + $bit}]\]"
        } else {
            lappend north_pins "ctx_mask\[$slot\]"
        }
    }
}
lappend north_pins ctx_valid ctx_ready ctx_last

# Order the west pins
# North to south: the AHB-Lite ports, clocks and resets at the middle of the
# edge, then scan with each chain's input beside its output.
set bus_pins {hsel}
for {set bit 0} {$bit < 12} {incr bit} { lappend bus_pins "haddr\[$bit\]" }
lappend bus_pins {htrans[0]} {htrans[1]} hwrite
foreach {name width} {hsize 3 hburst 3 hprot 4 hwdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend bus_pins "$name\[$bit\]" }
}
lappend bus_pins hready
for {set bit 0} {$bit < 32} {incr bit} { lappend bus_pins "hrdata\[$bit\]" }
lappend bus_pins hreadyout hresp
set clock_pins {hresetn hclk clk rst_n}
set scan_pins {scan_en}
for {set chain 0} {$chain < 16} {incr chain} { lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }

# Check that the lists hold every port once
set listed [concat $north_pins $bus_pins $clock_pins $scan_pins]
if {[llength [lsort -unique $listed]] != [llength $listed]} { error "pins: a port is listed twice" }
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} { error "pins: the netlist has no port $name" }
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $listed [$bterm getName]] < 0} { error "pins: port [$bterm getName] has no side" }
}

# Work out the north pitch
# About 850 pins share the edge. Pins alternate between the two layers, so
# pins on one layer stand two pitches apart, which must leave at least one
# free track of that layer between them.
set north_span [expr {$die_ux - $die_lx - 2 * $pin_corner_space}]
set north_pitch [expr {$north_span / [llength $north_pins]}]
foreach layer $north_layers {
    set needed [expr {2 * [track_pitch $layer x]}]
    puts [format "pins: north %d pins at %.3f um, %s pins %.3f um apart against %.3f um needed" \
        [llength $north_pins] $north_pitch $layer [expr {2 * $north_pitch}] $needed]
    if {2 * $north_pitch < $needed} { error "pins: the north edge is too short for its pins" }
}

# Place the north pins
# Each pin's centre is given on the edge and moved inward to its full length.
suppress_message PPL 70
set index 0
foreach name $north_pins {
    set layer [lindex $north_layers [expr {$index % 2}]]
    set x [track_near $layer x [expr {$die_lx + $pin_corner_space + ($index + 0.5) * $north_pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $die_uy] -force_to_die_boundary
    incr index
}

# Place the west pins
# The bus takes the upper half evenly, the clocks sit at the middle, and
# scan follows below them at the bus pitch.
set middle [expr {($die_ly + $die_uy) / 2}]
set clock_pitch 1.0
set clock_top [expr {$middle + 1.5 * $clock_pitch}]
set bus_pitch [expr {($die_uy - $pin_corner_space - $clock_top - $clock_pitch) / [llength $bus_pins]}]
foreach layer $west_layers {
    if {2 * $bus_pitch < 2 * [track_pitch $layer y]} { error "pins: the west edge is too short for its pins" }
}
puts [format "pins: west %d bus pins at %.3f um, clocks at %.3f um round y %.3f, %d scan pins" \
    [llength $bus_pins] $bus_pitch $clock_pitch $middle [llength $scan_pins]]

set west_places {}
set y [expr {$die_uy - $pin_corner_space - 0.5 * $bus_pitch}]
foreach name $bus_pins {
    lappend west_places $name $y
    set y [expr {$y - $bus_pitch}]
}
set y $clock_top
foreach name $clock_pins {
    lappend west_places $name $y
    set y [expr {$y - $clock_pitch}]
}
set y [expr {$y - $bus_pitch}]
foreach name $scan_pins {
    lappend west_places $name $y
    set y [expr {$y - $bus_pitch}]
}
if {$y < $die_ly + $pin_corner_space} { error "pins: scan pins run off the west edge" }

set index 0
foreach {name y} $west_places {
    set layer [lindex $west_layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $die_lx [track_near $layer y $y]] -force_to_die_boundary
    incr index
}

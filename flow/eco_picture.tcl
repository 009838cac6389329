# Picture of the ECO's area

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/kit.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set picture [file normalize $::env(PICTURE_FILE)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_dir/final.def

# Keep only the wires of the ports' nets and of the nets that the ECO rerouted
# The list comes from the ECO's own record, so the picture shows exactly
# what changed.
set channel [open $layout_dir/reports/eco_changes.txt r]
set kept {hreadyout hresetn}
foreach line [split [read $channel] \n] {
    if {[regexp {^rerouted net (\S+)$} $line -> name]} { lappend kept $name }
}
close $channel
if {![llength $kept]} { error "eco_picture: the ECO record names no rerouted net" }
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getName] in $kept || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}

# Draw the area around the new cells, in um
set box {}
foreach name {eco_hresetn_inverter eco_hreadyout_or} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_picture: no instance $name" }
    lappend box [$inst getBBox]
}
set micron [$block getDbUnitsPerMicron]
set x [expr {double([[lindex $box 0] xMin]) / $micron}]
set y [expr {double([[lindex $box 0] yMin]) / $micron}]
set area [list [expr {max(0.0, $x - 8)}] [expr {$y - 6}] [expr {$x + 10}] [expr {$y + 6}]]
file delete -force $picture
save_image -width 1200 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $picture
if {![file exists $picture]} { error "eco_picture: no picture written" }
puts "eco_picture: wrote $picture, area [join $area { }] um, nets [join $kept {, }]"

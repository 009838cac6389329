# Layout picture

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/kit.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_dir/$stage.def

# Draw cells, macros and pins without the supply grid
# Display controls take effect only through save_image outside the GUI.
set picture [file normalize [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$layout_dir/$stage.png"}]]
file delete -force $picture
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $picture
if {![file exists $picture]} { error "picture: no picture written" }
puts "picture: wrote $picture"

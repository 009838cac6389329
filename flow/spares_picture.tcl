# Picture of the spare cells

set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/kit.tcl
source $flow_dir/settings.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set picture [file normalize [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$layout_dir/${stage}_spares.png"}]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_dir/$stage.def

# Keep the macros and the spares alone
# The picture is drawn outside the GUI, where nothing can be highlighted,
# so the logic cells are taken out of this session's copy.
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares
    } else {
        odb::dbInst_destroy $inst
    }
}
if {!$spares} { error "spares_picture: no spare cell in $layout_dir/$stage.def" }

# Mark the regions of the plan as blockages, which are drawn hatched
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
set dbu [$block getDbUnitsPerMicron]
foreach {name clock box} $spare_regions {
    lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
    odb::dbBlockage_create $block $lx $ly $ux $uy
}

file delete -force $picture
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $picture
if {![file exists $picture]} { error "spares_picture: no picture written" }
puts "spares_picture: wrote $picture with $spares spare cells and [expr {[llength $spare_regions] / 3}] regions"

# Final layout and hand-off views

# The recovery stage, where it runs, comes between the ECO and the finish.
set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco"}]
source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
file mkdir $view_dir
set top [[ord::get_db_block] getName]
set_thread_count 4

# Save the final database
check_placement -verbose
check_spares finish
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Merge the cell layouts into the GDS
# Each kit LEF of the cells names its GDS. The kit has no layout of the
# macros, so their cells stay empty in the stream, placed and named, for the
# memories' own layouts to fill at chip assembly.
if {![info exists ::env(PYTHON_EXE)]} { error "finish: PYTHON_EXE names no Python with the klayout module" }
set merge [list $::env(PYTHON_EXE) $flow_dir/merge_gds.py --def $layout_dir/final.def \
    --lyt $kit_dir/KLayout/asap7.lyt --top $top --out $layout_dir/final.gds]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { lappend merge --lef $lef }
foreach lef $cell_lefs {
    lappend merge --gds $kit_dir/gds/[regsub {_1x_(\d+a)\.lef$} [file tail $lef] {_\1.gds}]
}
foreach macro $macro_cells { lappend merge --black-box $macro }
exec {*}$merge >@ stdout 2>@ stderr

# Write the netlist and the abstract
write_verilog -remove_cells [fill_masters] $layout_dir/final.v
file copy -force $layout_dir/final.v $view_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells [fill_masters] $view_dir/${top}_power.v

# Gather the supply metal above the signal layers
# The abstract is written from the database, because the stock abstract
# obstructs M8 and M9 over the whole die and shows the supplies on M9 alone.
# Every shape of a supply net on M8 and M9, the via landings under the M9
# straps included, becomes part of that net's pin, so that the chip grid can
# join either layer and no metal is hidden from the chip router.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set supply_layers {M8 M9}
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend supply_nets $net
    foreach layer $supply_layers { set metal([$net getName],$layer) {} }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} { error "finish: supply pin of [$net getName] on $layer" }
                lappend metal([$net getName],$layer) [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $supply_layers} continue
                lappend metal([$net getName],$layer) [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}

# Obstruct every routing layer below the supply pins
set bottom_level [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel]
set obstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $bottom_level} { lappend obstructed [$layer getName] }
}

# Write the abstract
set die [$block getDieArea]
set left [expr {[$die xMin] / $micron}]
set bottom [expr {[$die yMin] / $micron}]
proc lef_rect {x0 y0 x1 y1} {
    upvar micron micron left left bottom bottom
    format "RECT %.4f %.4f %.4f %.4f ;" [expr {$x0 / $micron - $left}] [expr {$y0 / $micron - $bottom}] \
        [expr {$x1 / $micron - $left}] [expr {$y1 / $micron - $bottom}]
}
set lef [open $view_dir/$top.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $top 0 0 ;"
puts $lef [format "  SIZE %.4f BY %.4f ;" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
puts $lef "  SYMMETRY X Y ;"
set pins 0
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$term getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $lef "  PIN [$term getName]\n    DIRECTION [$term getIoType] ;\n    USE [$term getSigType] ;\n    PORT"
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
    }
    puts $lef "    END\n  END [$term getName]"
    incr pins
}
foreach net $supply_nets {
    set name [$net getName]
    puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT"
    foreach layer $supply_layers {
        if {![llength $metal($name,$layer)]} { error "finish: $name has no metal on $layer" }
        puts $lef "      LAYER $layer ;"
        foreach rect [odb::getRectangles [odb::orSets $metal($name,$layer)]] {
            puts $lef "        [lef_rect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
        }
    }
    puts $lef "    END\n  END $name"
}
puts $lef "  OBS"
foreach layer $obstructed {
    puts $lef "    LAYER $layer ;\n      [lef_rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
}
puts $lef "  END\nEND $top\n\nEND LIBRARY"
close $lef
puts "abstract: $pins signal pins, [llength $supply_nets] supplies on [join $supply_layers { and }], obstructions on [join $obstructed {, }]"

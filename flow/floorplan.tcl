# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

read_verilog $netlist
link_design ogp
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d instances, cells %.0f um2, macros %.0f um2" \
    [llength [$block getInsts]] $cell_area $macro_area]

# Size the core
# Taps take one tap width in every tap distance of row, and the scan twins
# are larger than the plain flops, so both are counted before sizing.
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {[um [$tap_master getWidth]] / $tap_distance}]

set scan_growth 0.0
foreach {plain scan} $scan_pairs {
    set plain_master [[ord::get_db] findMaster $plain]
    set scan_master [[ord::get_db] findMaster $scan]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $plain_master && ![regexp $sync_first_stage [$inst getName]]} { incr count }
    }
    set extra [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$plain_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $count * $extra}]
}
set logic_area [expr {$cell_area + $scan_growth}]
set core_area [expr {($logic_area + $macro_area) / ($core_utilization - $tap_share)}]
set rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
puts [format "floorplan: scan twins add %.0f um2, the netlist sizes a core of %d rows of %d sites" \
    $scan_growth $rows $sites]

# Hold the core to the released one
# Chip integration has placed and routed to the released outline and pins, and
# one site more would move every north pin, so the core keeps its rows and
# sites whatever the netlist's area. The utilization check at the floorplan
# tells when the netlist has outgrown it.
if {$rows != $core_rows || $sites != $core_sites} {
    puts "floorplan: the core is held at $core_rows rows of $core_sites sites"
}
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: core %.2f x %.2f um (%d rows of %d sites)" $core_width $core_height $rows $sites]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros
set staging_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $bank_macro} {
        if {![regexp $bank_pattern $name -> bank] || ![regexp $set_pattern $name -> set_index]} {
            error "floorplan: store macro $name names no bank and set"
        }
        if {[info exists store($bank,$set_index)]} { error "floorplan: two macros for bank $bank set $set_index" }
        set store($bank,$set_index) $inst
    } elseif {$master eq $staging_macro} {
        lappend staging_insts $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: unexpected macro $name ($master)"
    }
}
foreach bank {0 1 2 3 4 5 6 7} {
    foreach set_index {0 1} {
        if {![info exists store($bank,$set_index)]} { error "floorplan: no macro for bank $bank set $set_index" }
    }
}
if {[llength $staging_insts] != 2} { error "floorplan: expected two staging macros, found [llength $staging_insts]" }
set staging_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging_insts]

# Lay out the macro row
# Nine columns of macro and channel sit on the south edge, flush with the
# core's south and east edges so that no short row is left beside them. The
# remaining width lies west of column 0, for the point input and the register
# interface.
set macro_width [um [[$store(0,0) getMaster] getWidth]]
set bank_height [um [[$store(0,0) getMaster] getHeight]]
set staging_height [um [[[lindex $staging_insts 0] getMaster] getHeight]]
set column_pitch [expr {round(($macro_width + $channel_width) / $site_width) * $site_width}]
set east_macro_x [expr {$core_ux - $macro_width}]
set column0_x [expr {$east_macro_x - 8 * $column_pitch}]
if {$column0_x - ($column_pitch - $macro_width) < $core_lx} {
    error "floorplan: core of [format %.1f $core_width] um is too narrow for nine columns"
}
if {$core_height < 2 * $bank_height + 20} {
    error "floorplan: core of [format %.1f $core_height] um leaves no band above the macros"
}
puts [format "floorplan: column pitch %.3f um, channel %.3f um, column 0 at x %.3f" \
    $column_pitch [expr {$column_pitch - $macro_width}] $column0_x]

proc place_store_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Place the banks
# Bank b takes column b+1, set 1 on the core edge and set 0 above it. The
# macro placer moves a macro up by a fraction of a track where that puts its
# pins on M4 tracks, so set 0 goes above where set 1 landed. Stacked macros
# keep a small gap because their edge supply pins on M4 would otherwise stand
# closer than the spacing rule allows.
foreach bank {0 1 2 3 4 5 6 7} {
    set x [expr {$column0_x + ($bank + 1) * $column_pitch}]
    place_store_macro $store($bank,1) $x $core_ly $set1_orient
    set y [expr {[um [[$store($bank,1) getBBox] yMax]] + $macro_gap}]
    place_store_macro $store($bank,0) $x $y $set0_orient
}

# Place the staging macros
# Both stand in the upper half of column 0, the lower one level with the
# bottom of set 0.
set y [um [[$store(0,0) getBBox] yMin]]
foreach inst [lreverse $staging_insts] {
    place_store_macro $inst $column0_x $y $staging_orient
    set y [expr {[um [[$inst getBBox] yMax]] + $macro_gap}]
}

# Report where the macros landed
foreach inst [concat [lmap key [lsort [array names store]] {set store($key)}] $staging_insts] {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]]]
}

# Keep out a halo round every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat [lmap key [array names store] {set store($key)}] $staging_insts] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Reserve the south part of every bank channel
# The set muxes and the hold buffers of the bank belong in its channel, so
# unrelated logic is kept out of the part beside the lower macro. The
# blockage is soft, so that legalization and repair can still use it.
foreach bank {0 1 2 3 4 5 6 7} {
    set box [$store($bank,1) getBBox]
    set west_macro_edge [expr {[$box xMin] - round(($column_pitch - $macro_width) * $dbu) + $halo}]
    set blockage [odb::dbBlockage_create $block $west_macro_edge [$box yMin] \
        [expr {[$box xMin] - $halo}] [$box yMax]]
    $blockage setSoft
}

# Insert taps
# Every row piece beside a macro gets a tap at each end, so short rows in
# the channels are covered too.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap plain flops for their scan twins
swap_scan_flops

# Place pins and build the power grid
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# Report utilization
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
puts [format "floorplan: utilization %.1f%% of a %.2f x %.2f um core" \
    [expr {100.0 * $placed_area / $core_area}] [um [$core_box dx]] [um [$core_box dy]]]

# Check the grid, pins and macros against the design rules
drt::check_drc -output_file $layout_dir/floorplan_drc.rpt
set channel [open $layout_dir/floorplan_drc.rpt r]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "floorplan: $violations design rule violations in the grid, pins and macros"
if {$violations} { error "floorplan: see $layout_dir/floorplan_drc.rpt" }

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def

# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place an M9 pair over every channel
# The pairs repeat at the column pitch, centred on the bank channels, so
# that each channel's rails are fed from above. The same pitch carries on
# over the free area west of the macro row.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_macro} { lappend columns [[$inst getBBox] xMin] }
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] != 8} { error "pdn: expected eight bank columns, found [llength $columns]" }
set pitch_dbu [expr {[lindex $columns 1] - [lindex $columns 0]}]
set channel_dbu [expr {$pitch_dbu - [[[ord::get_db] findMaster $bank_macro] getWidth]}]
set pair_dbu [expr {round((2 * $m9_width + $m9_spacing) * $dbu)}]
set core [$block getCoreArea]
set first_pair [expr {[lindex $columns 0] - $channel_dbu / 2 - $pair_dbu / 2}]
set offset_dbu [expr {($first_pair - [$core xMin]) % $pitch_dbu}]
set m9_pitch [expr {$pitch_dbu / double($dbu)}]
set m9_offset [expr {$offset_dbu / double($dbu)}]
set macro_pair_dbu [expr {round((2 * $m9_macro_width + $m9_spacing) * $dbu)}]
set macro_centre [expr {[lindex $columns 0] + [[[ord::get_db] findMaster $bank_macro] getWidth] / 2}]
set m9_macro_offset [expr {(($macro_centre - $macro_pair_dbu / 2 - [$core xMin]) % $pitch_dbu) / double($dbu)}]
puts [format "pdn: M9 pairs every %.3f um from %.3f um" $m9_pitch $m9_offset]

# Build the core grid
# Rails on M1 and M2 and M9 straps, which are the block's supply pins, with
# via stacks where M9 crosses the rails. A second set of M9 pairs runs over
# the middle of every macro column to feed the macros. The cut pitch above
# M5 keeps the deck's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset
add_pdn_stripe -grid core -layer M9 -width $m9_macro_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_macro_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $upper_cut_pitch

# Reach the macros' M4 supply pins
# M5 straps cross every macro and join M8 straps, which join the M9 pair
# above the macro. M8 stays inside the macros because it runs parallel to
# the rails, and a strap over the rows would cut the rails beneath it off
# from their via stacks.
define_pdn_grid -name macros -macro -cells [list $bank_macro $staging_macro] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_stripe -grid macros -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $upper_cut_pitch

pdngen

# Check both nets
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $layout_dir/floorplan_grid_$net.rpt
}

# Layout settings by stage

# Release
# make passes the release that it builds. A stage run by hand without it
# builds release 1.5, as make does by default. Release 1.5 takes every step
# of release 1.4.
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "1.5"}]
if {$release ni {1.0 1.1 1.2 1.3 1.4 1.5}} {
    error "unknown release '$release' in RELEASE"
}

# Speed grade
# make passes GRADE, which the constraints read too. Every step that only
# the 1.6 GHz grade takes is switched on it, so the older releases keep
# their bytes.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1375"}]
if {$grade ni {1375 1600}} {
    error "unknown speed grade '$grade' in GRADE"
}

# Floorplan
# Cells, taps and macros fill this share of the core, which is twice as wide
# as it is high. The margin is a multiple of both the row height and the M4
# track pitch, so that macros flush with the core also land their pins on
# tracks.
set core_utilization 0.62
set core_aspect 2.0

# Core of the released outline, 266.436 x 133.11 um
set core_rows 493
set core_sites 4934
set core_margin 2.16
set channel_width 10.0
set macro_halo 1.0
set macro_gap 0.48

# Store macros by bank and set, staging macros by entry parity
set bank_macro fakeram_256x64
set bank_pattern {bank\D*(\d+)}
set set_pattern {set\D*(\d+)}
set staging_macro fakeram7_128x64

# Orientation of the two store rows
# Both rows keep R0, which puts each macro's address pins at its top, nearest
# the arbitration at the channel's north mouth. The address path carries the
# arbitration and its select in the same cycle and is the tighter of the two
# bank paths at placement (69 ps of slack against 164 ps for read data), so
# its wire is the one kept short. Set 1 in MX measured 72 and 174 ps, which
# is within the spread between placements, and gives no reason to flip it.
set set0_orient R0
set set1_orient R0
set staging_orient R0

# Taps within 30 um along both wells, with margin
set tap_distance 25

# Pins
set north_layers {M5 M7}
set west_layers {M4 M6}
set pin_corner_space 2.0

# Power grid
# The M9 straps over the channels are as wide as those over the macros,
# because the via stacks down to the rails leave pads on M3 to M8 sized by
# the strap. At 0.8 um the M7 pads broke the 0.64 um width rule (M7.W.2), and
# at 0.6 um the M5 pads came out at 0.48 um, an even multiple of the minimum
# width (M5.W.3). The 0.4 um stacks leave no such pad.
set rail_width 0.018
set m9_width 0.4
set m9_macro_width 0.4
set m9_spacing 0.56
# The macro grid is dense, because each macro draws its 2 or 4 mW through
# M5 straps, which are resistive, to M8 straps that carry it to the M9 pair
# above. At an M5 pitch of 4.8 um and an M8 pitch of 10.8 um the macros alone
# dropped 10.9 mV, and the staging macros 24.5 mV (3.5%) with the logic around
# them. At 2.4 and 2.7 um, with 0.4 um M8, the macros alone drop 1.7 mV.
set m8_width 0.4
set m8_spacing 0.56
set m8_pitch 2.7
set m8_offset 2.0
set macro_strap_width 0.216
set macro_strap_spacing 0.216
set macro_strap_pitch 2.4
set macro_strap_offset 1.5
set upper_cut_pitch 0.114

# Scan
set scan_chains_core 15
set scan_chain_bus 15
set sync_first_stage {(sync_stage1|reset_n_stage1)}
set scan_buffer BUFx2_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set gate_enable_buffer BUFx4_ASAP7_75t_L

# Placement
set place_density 0.70

# Clock tree
# A limit of 15 ps brought release 1.3's tree to 9.1 ps of skew, but 20 ps
# later, which took that time from every scan_en path, whose input delay
# follows the tree's mean while its bound does not.
set cts_max_skew 30

# Spare cells
# SPARE_CELLS=0 leaves them out, which rebuilds release 1.0 as released.
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : 1}]
set spare_prefix spare_
set spare_gates {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    inv INVx2_ASAP7_75t_L 2
    buf BUFx4_ASAP7_75t_L 1
}
set spare_flop DFFHQNx1_ASAP7_75t_L

# Spare grid and the regions where it is twice as dense each way
# Groups stand one column pitch apart, on the bank channels' centres, and
# 22.18 um apart in y, six rows to the core. Each region is a box in um
# with the clock of its spare flops. Where regions overlap, the first
# listed takes the point.
set spare_pitch {26.73 22.18}
set spare_regions {
    registers hclk {2.16 44.0 26.0 94.0}
    context clk {176.0 108.0 248.0 135.27}
    arbitration clk {108.0 46.0 220.0 120.0}
    builder clk {24.0 70.0 62.0 127.0}
    ports clk {2.16 121.0 268.6 135.27}
}
set spare_distance_bound 30.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power recovery
# No cell changes on a path with less setup slack than this at SS.
set recovery_floor 20.0
set recovery_batch 1000
# RECOVERY_SIZES=1 adds the downsizing and its rerouting. It is off, because
# in release-1.3-3 rerouting the nets of 15,892 resized cells cost a path
# under the floor 2.1 ps (+8.1 to +6.0 ps at SS), which the stage's own
# timing could not see.
set recovery_sizes [expr {[info exists ::env(RECOVERY_SIZES)] ? $::env(RECOVERY_SIZES) : 0}]

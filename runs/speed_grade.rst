======================================
Release 1.3 at the 1.6 GHz speed grade
======================================

Run grade-baseline-1 timed release 1.3's layout against the constraints of
the 1.6 GHz grade (``::grade`` 1600: a 625 ps ``clk`` period, the same
outside delays, the same uncertainty) and, for comparison, against the 1.375
GHz grade's 727 ps. The layout is a clean build of commit ``e925495`` in its
own checkout: the placed database (``place.odb``, with the placement stage's
wire estimate) and the final DEF with its OpenRCX extraction (``final.def``,
``ogp.spef``). ``flow/grade_paths.tcl`` of commit ``607197a`` timed each in
four sessions, the functional and shift modes at SS for setup and at FF for
hold. The functional mode holds ``scan_en`` at 0, as sign-off does, except
for the two ``scan_en`` classes, which are timed with it free, as the layout
flow times them. At 727 ps the routed layout gives +9.6 ps of setup and +5.9
ps of hold, the figures of signoff-12, and the placed one +30.9 ps against
the placement stage's +30.3 ps with ``scan_en`` free.

The grade-1375 constraints of this run write the same SDC as release 1.3's
in both modes (``tests/grade_constraints/run.tcl``), so the 727 ps columns
are release 1.3's own timing.

Reading the table
=================

A class is a set of start and end points, listed in the script. A failing
endpoint is one whose worst path from the class's starts misses setup. The
period at which a class meets is 625 ps less its worst slack, because every
class is a single-cycle path and the outside delays are fixed times (half
the slack for ``reset_out``, which is bounded by two periods). Every class
loses exactly 102 ps of setup between the grades, 204 ps for ``reset_out``,
and hold does not change. Figures of paths that start or end at a macro
rest on its typical-only view and are estimates.

The cause is read from the worst path. Depth counts the cells of the data
path, whose delay is 93% to 100% cell delay on every register path here.
Synthesis maps the logic to LVT and SLVT cells, so the RVT cells of a path
come from the recovery stage, which raised cells on paths with at least
20 ps of slack at 727 ps, and from hold repair, whose delay cells are RVT.
The clock skew is taken between launch and
capture without their 5% derates.

Results by class, routed
========================

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, 727 ps (ps)
     - Setup at SS, 625 ps (ps)
     - Failing endpoints at 625 ps
     - Meets at (ps)
     - Hold at FF (ps)
     - Cause of the worst path at 625 ps
   * - every endpoint
     - +9.6
     - -92.4
     - 6,328
     - 717.4
     - +5.9
     -
   * - ``address``, window to ``addr_in`` (est.)
     - +21.4
     - -80.6
     - 128
     - 705.6
     - +32.7
     - depth, 12 cells; 3 RVT cells, 177 ps; macro clock 18 ps early
   * - ``enable``, window to ``ce_in`` (est.)
     - +32.4
     - -69.6
     - 11
     - 694.6
     - +54.5
     - depth, 11 cells; 3 RVT cells, 251 ps; a 79 um net, 19 ps
   * - ``read_lane``, macro to lane (est.)
     - +145.4
     - +43.4
     - 0
     - 581.6
     - +172.1
     - meets
   * - ``lane_in``, any start to lane
     - +24.7
     - -77.3
     - 402
     - 702.3
     - +10.7
     - cells, 5 RVT cells, 428 of 596 ps; skew 20 ps
   * - ``builder_write`` (est.)
     - +23.2
     - -78.8
     - 6
     - 703.8
     - +18.0
     - cells, 5 RVT cells, 373 of 600 ps; a 90 um net, 17 ps
   * - ``builder_read``, to the read-modify register
     - +57.1
     - -44.9
     - 100
     - 669.9
     - +12.3
     - cells, 4 RVT cells, 368 ps; a 139 um net; skew 22 ps
   * - ``clear_write`` (est.)
     - +22.0
     - -80.0
     - 172
     - 705.0
     - +41.6
     - cells, 3 RVT cells, 243 ps, one a 100 ps hold buffer at the macro; skew 20 ps
   * - ``node_hash``, hash rounds of the node side
     - +12.3
     - -89.7
     - 443
     - 714.7
     - +6.9
     - depth, 20 cells, no RVT
   * - ``builder_hash``, hash rounds of the builder
     - +12.3
     - -89.7
     - 184
     - 714.7
     - +7.3
     - depth, 22 cells
   * - ``window``, window to window
     - +12.3
     - -89.7
     - 1,424
     - 714.7
     - +6.9
     - depth, the ``node_hash`` path
   * - ``node_register``, node input and skid registers
     - +21.1
     - -80.9
     - 533
     - 705.9
     - +9.8
     - depth and cells, 13 cells, 5 RVT, 293 ps; skew 22 ps
   * - ``reorder``
     - +20.1
     - -81.9
     - 735
     - 706.9
     - +12.3
     - depth, 13 cells; 4 RVT cells, 222 ps
   * - ``context``, context former
     - +21.0
     - -81.0
     - 575
     - 706.0
     - +10.9
     - cells, 6 RVT cells, 369 of 618 ps
   * - ``builder_queue``, bank queues
     - +20.4
     - -81.6
     - 1,656
     - 706.6
     - +9.8
     - depth and cells, 15 cells, 8 RVT, 351 ps
   * - ``builder``, builder to builder
     - +11.6
     - -90.4
     - 2,362
     - 715.4
     - +7.3
     - depth, 14 cells
   * - ``motion``, motion compensation
     - +9.6
     - -92.4
     - 265
     - 717.4
     - +8.5
     - depth, 17 cells of a product stage; skew 20 ps
   * - ``tile_control``
     - +21.3
     - -80.7
     - 60
     - 705.7
     - +5.9
     - depth, 18 cells of a counter; skew 21 ps
   * - ``stage``, staging side
     - +37.5
     - -64.5
     - 54
     - 689.5
     - +9.4
     - depth, 19 cells; skew 20 ps
   * - ``node_in`` ports
     - +24.6
     - -77.4
     - 257
     - 702.4
     - +18.5
     - port budget; 2 RVT cells and a delay-cell port buffer, 317 of 319 ps
   * - ``node_ready``
     - +135.1
     - +33.1
     - 0
     - 591.9
     - +96.4
     - meets
   * - ``context_out`` ports
     - +73.1
     - -28.9
     - 5
     - 653.9
     - +59.6
     - port budget; RVT flop and inverter and two delay-cell buffers, 325 ps
   * - ``ctx_ready``
     - +21.9
     - -80.1
     - 516
     - 705.1
     - +31.1
     - port budget; 4 RVT cells, 237 ps
   * - ``point_in`` ports
     - +28.8
     - -73.2
     - 67
     - 698.2
     - +12.4
     - port budget (360 ps); capture 28 ps early
   * - ``pt_ready``
     - +128.6
     - +26.6
     - 0
     - 598.4
     - +82.7
     - meets
   * - ``scan_in`` ports, functional mode
     - +89.7
     - -12.3
     - 1
     - 637.3
     - +13.6
     - port budget; a delay-cell port buffer and 2 RVT cells, 222 of 224 ps
   * - ``scan_out`` ports, functional mode
     - +87.3
     - -14.7
     - 3
     - 639.7
     - +66.9
     - port budget; a delay-cell port buffer and 2 RVT cells; a 97 um net
   * - ``clock_gating``, gate enables
     - +20.9
     - -81.1
     - 21
     - 706.1
     - +66.7
     - clock tree, gate clocked 53 ps early; 74 ps gate setup
   * - ``reset_out``, ``rst_n`` to the three outputs
     - +234.9
     - +30.9
     - 0
     - 609.6
     - none
     - meets
   * - ``reset_in``, ``rst_n`` to its synchronizer
     - +21.5
     - -80.5
     - 1
     - 705.5
     - none
     - port budget
   * - ``scan_enable``, ``scan_en`` free
     - +21.6
     - -80.4
     - 11,827
     - 705.4
     - +41.4
     - clock tree and port budget, lookup gate 151 ps early
   * - ``gate_test_enable``, ``scan_en`` free
     - +21.6
     - -80.4
     - 40
     - 705.4
     - +98.3
     - as ``scan_enable``
   * - failing endpoints in no class
     -
     -
     - 0
     -
     -
     -

Every failing endpoint falls in a class. The shift mode keeps its 100 MHz
clocks in both grades and times the same: +6,367.6 ps setup and +9.8 ps
hold over every endpoint, +6,746.3 and +14.6 ps for ``scan_in``, and
+6,663.7 and +65.9 ps for ``scan_out``.

Placed against routed
=====================

The placed layout has ideal clocks and no hold repair, so its hold figures
(+4.1 ps worst) say nothing. Its setup stands 8 to 30 ps above the routed
one on the classes of deep logic (hash rounds, builder, motion compensation,
tile control, staging), inside the placement stage's margin of 40 ps. The
recovery stage after routing then raised every path with slack to spare to
within a few ps of its 20 ps floor at 727 ps, so the classes that placement
left with a wide margin lost most of it by routing.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, 727 ps
     - Placed, 625 ps
     - Placed, failing
     - Routed, 625 ps
     - Routed, failing
   * - every endpoint
     - +30.9
     - -71.1
     - 2,034
     - -92.4
     - 6,328
   * - ``address`` (est.)
     - +42.0
     - -60.0
     - 119
     - -80.6
     - 128
   * - ``enable`` (est.)
     - +120.7
     - +18.7
     - 0
     - -69.6
     - 11
   * - ``builder_write`` (est.)
     - +123.4
     - +21.4
     - 0
     - -78.8
     - 6
   * - ``clear_write`` (est.)
     - +97.1
     - -4.9
     - 1
     - -80.0
     - 172
   * - ``builder_read``
     - +109.6
     - +7.6
     - 0
     - -44.9
     - 100
   * - ``lane_in``
     - +93.0
     - -9.0
     - 3
     - -77.3
     - 402
   * - ``node_hash``, ``window``
     - +30.9
     - -71.1
     - 244, 383
     - -89.7
     - 443, 1,424
   * - ``builder_hash``
     - +41.8
     - -60.2
     - 103
     - -89.7
     - 184
   * - ``builder``
     - +41.8
     - -60.2
     - 832
     - -90.4
     - 2,362
   * - ``motion``
     - +31.8
     - -70.2
     - 155
     - -92.4
     - 265
   * - ``reorder``
     - +53.8
     - -48.2
     - 446
     - -81.9
     - 735
   * - ``context``
     - +52.2
     - -49.8
     - 63
     - -81.0
     - 575
   * - ``builder_queue``
     - +54.2
     - -47.8
     - 709
     - -81.6
     - 1,656
   * - ``node_register``
     - +58.0
     - -44.0
     - 62
     - -80.9
     - 533
   * - ``tile_control``
     - +34.9
     - -67.1
     - 19
     - -80.7
     - 60
   * - ``stage``
     - +45.8
     - -56.2
     - 5
     - -64.5
     - 54
   * - ``node_in``
     - +68.7
     - -33.3
     - 7
     - -77.4
     - 257
   * - ``context_out``
     - +69.2
     - -32.8
     - 3
     - -28.9
     - 5
   * - ``ctx_ready``
     - +95.0
     - -7.0
     - 11
     - -80.1
     - 516
   * - ``point_in``
     - +85.1
     - -16.9
     - 15
     - -73.2
     - 67
   * - ``scan_in`` and ``scan_out`` ports
     - +128.9, +114.0
     - +26.9, +12.0
     - 0
     - -12.3, -14.7
     - 1, 3
   * - ``clock_gating``
     - +133.5
     - +31.5
     - 0
     - -81.1
     - 21
   * - ``reset_in``
     - +206.9
     - +104.9
     - 0
     - -80.5
     - 1
   * - ``scan_enable``
     - +137.1
     - +35.1
     - 0
     - -80.4
     - 11,827

``read_lane``, ``node_ready``, ``pt_ready`` and ``reset_out`` meet in both.
Before the clock tree the port budgets count from the ideal clock, so
``reset_in``, ``scan_enable`` and ``clock_gating``, whose routed misses come
from the tree, meet at placement.

Causes
======

Logic depth sets the limit. The hash rounds of both sides (20 and 22
cells), the builder's quantizer and the motion compensation's product stage
(14 and 17 cells) need 715 to 717 ps routed, and 685 to 696 ps already at
placement, before any cell was raised. The node side's hash rounds hold no
RVT cell at all. No resizing takes 90 ps out of paths of 650 ps that are
all cell delay, so the 1.6 GHz grade needs shorter stages there in the RTL.

Cell choice makes most of the other misses. The recovery stage raised
thresholds wherever 20 ps of setup stayed at 727 ps, so nearly every class
ends at 20 to 25 ps at 727 ps and meets only at 703 to 707 ps. Their worst
paths carry 3 to 8 RVT cells for 30% to 75% of their cell delay, among them
RVT buffers with fanouts of 10 to 44 and an RVT hold buffer at a macro's
write pin. The port paths add the delay cells that hold repair left at the
ports. grade-trial-1 below shows what a layout built for 625 ps makes of
them.

Wire is no class's main cause. The longest net on a failing class's worst
path is 139 um, and the wires of such a path add at most 43 ps.

The clock tree shows in three ways. Launch and capture differ by 16 to
22 ps on eleven register classes, within the 30 ps skew bound of the tree
stage. The reorder result gate is clocked 53 ps ahead of its launch and adds a
74 ps gate setup. The lookup gate is clocked 151 ps ahead of the registers'
mean arrival, from which ``scan_en``'s 290 ps input delay counts, and has a
78 ps setup on its test enable. ``scan_en`` also misses at 11,827 flop scan
enables, so at 625 ps the layout flow cannot time ``scan_en`` at the
functional period as it does now.

The port budgets are fixed outside delays, so every port class loses the
whole 102 ps inside the block. ``node_in``, ``ctx_ready`` and ``point_in``
miss by 73 to 80 ps. ``reset_in`` misses by 80.5 ps because the input delay
of ``rst_n`` counts from the mean clock arrival (261 ps) while its
one-period bound ignores clock latency. ``reset_out`` meets at two periods
with 30.9 ps to spare.

Release 1.3 laid out for 625 ps (grade-trial-1)
===============================================

grade-trial-1 synthesized release 1.3's RTL at 625 ps and ran the whole
flow, unchanged but for the grade, through the final layout
(``make GRADE=1600 final-report``), to show what synthesis, repair and the
tree reach at the new period without an RTL change. It ran first in a
scratch copy of ``1e6316f`` whose grade file defaulted to 1600, and again
from ``d7b6101`` with ``GRADE=1600``, in 35 minutes beside other runs, with the same final DEF byte for byte and the same class tables. ``make grade-paths`` timed the final
layout by class.

Synthesis gave 60,027 cells (58,604 at 727 ps) and an estimate 19 ps short,
on the reset-gated outputs. The floorplan started at 62.1%. The stages
read, setup at SS with ``scan_en`` free as the flow times it::

    place: setup WNS -221.1 ps before timing repair
    place: setup WNS -26.4 ps, less the stage margin of 40 ps -66.4 ps
    place: 14856 of 70835 logic cells are SLVT (21.0%)
    placement: setup_ss worst slack -35.3 ps, total negative -10063.7 ps
    clock_tree: setup_ss worst slack -113.6 ps, total negative -511284.7 ps
    global_route: setup_ss worst slack -99.5 ps, total negative -432285.5 ps
    recover: 3462 cells changed
    final: setup_ss worst slack -92.5 ps, total negative -329895.8 ps
    final: hold_ff worst slack 5.4 ps, total negative 0.0 ps

The final layout has 9.4% SLVT. By class, routed, at SS (setup) and FF
(hold), with ``scan_en`` at 0 but in its own classes:

.. list-table::
   :header-rows: 1

   * - Class
     - grade-baseline-1 (ps)
     - grade-trial-1 (ps)
     - Failing
     - Cause of the worst path in grade-trial-1
   * - every endpoint
     - -92.4
     - -87.4
     - 619
     -
   * - ``node_hash``, ``window``
     - -89.7
     - -87.4
     - 227, 261
     - depth, 20 cells, 99% cell delay
   * - ``builder_hash``, ``builder``
     - -89.7, -90.4
     - -74.4
     - 105, 129
     - depth, 19 cells
   * - ``motion``
     - -92.4
     - -72.7
     - 172
     - depth, 15 cells of the product stage; capture 17 ps early
   * - ``point_in``
     - -73.2
     - -67.8
     - 23
     - port budget, 10 cells to ``ready_n``; capture 30 ps early
   * - ``reset_in``
     - -80.5
     - -76.6
     - 1
     - port budget, 70 um of wire
   * - ``address`` (est.)
     - -80.6
     - -59.4
     - 38
     - depth, 12 cells, and a 61 um net
   * - ``clock_gating``
     - -81.1
     - -32.1
     - 2
     - ``pt_valid`` to motion compensation's gate, 94 ps early
   * - ``builder_queue``, ``context``, ``node_in``, ``tile_control``
     - -81.6 to -77.4
     - -11.9 to -2.8
     - 16, 4, 7, 1
     - cells and skew, 16 to 18 ps early capture
   * - ``reorder``, ``stage``, ``context_ready``, ``clear_write``,
       ``builder_write``, ``lane_in``, ``builder_read``, ``enable``
     - -82 to -45
     - +3.1 to +26.7
     - 0
     - met
   * - ``read_lane``, ``context_out``, ``node_ready``, ``pt_ready``,
       ``reset_out``
     - -28.9 to +43.4
     - +52.2 to +89.2
     - 0
     - met
   * - ``scan_enable``, ``gate_test_enable`` (flow only)
     - -80.4
     - -97.1
     - 8,633, 39
     - port budget, and the builder's gate 164 ps early
   * - every hold class
     - +5.9
     - +5.4
     - 0
     - met

Figures of grade-trial-1 that the plan uses: the address class's worst
path runs from ``u_arbiter.requesting[1]`` to bank 2 set 1 through 12
cells and a 61 um net, with the macro's clock 8.4 ps ahead of the
launching flop; the read path from the macros to the lanes has +69.7 ps;
at FF the address pins have +23.2 ps of hold, the builder's write pins
+16.5 ps and the enable pins +39.4 ps.

The sign-off command's slack check with the grade's configuration
(``signoff run signoff/ogp_1600.toml --only lock,slack,clocks`` on this
build, with ``dcf4ce5``'s configuration files) agrees with the class
report::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  slack        35 of 36 items passed, 426 s
            fail setup/func/SS: -0.087391 ns (at least 0), u_node_in.tile[0]$_DFFE_PP_/QN to u_node_in.g_slot[7].u_hash.right2_q[11]$_DFFE_PP_/D; 619 of 26764 endpoints miss, by 23.31 ns in all

The clocks check passed 16 of 16 items, the port registers' skew at SS
13.1 ps on ``clk`` against the grade's 31.25 ps and 5.0 ps on ``hclk``.
Hold reads +5.4 ps at FF. The run ended SIGNOFF FAIL on the slack check,
as a partial run of a layout that misses 625 ps must.

Synthesis and repair at 625 ps close the classes whose misses came from
the recovery stage's thresholds, and leave the logic depth: the two hash
classes and the product stage are 98% to 99% cell delay and miss by 73 to
87 ps with 9.4% SLVT. The port classes that a register at the port would
fix (``point_in``, ``reset_in``), the address path and the one gate fed from
a port remain. The plan (section 1.6 GHz grade) takes its fixes from this
table. The tree stage costs 78 ps against placement, almost all of it on
``scan_en``, which the functional mode of sign-off does not time.

Worst paths at 625 ps
=====================

Lines of the routed reports (``func_ss`` session, times in ps), with the
start, the slowest cell, the arrival, the clock pins where the skew matters,
and the slack. ``window`` has the ``node_hash`` path and
``gate_test_enable`` the ``scan_enable`` path.

``address``::

    Startpoint: u_node_in.g_slot[4].u_hash.hash_q[0]$_DFFE_PP_
    Endpoint: g_bank[1].u_bank.g_set[1].u_sram.u_macro
                    26.9    1.2  260.0 ^ u_node_in.g_slot[4].u_hash.hash_q[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
         1   13.2  128.0   90.6  852.4 v _095311_/Y (AO221x1_ASAP7_75t_L)
                                 861.4   data arrival time
                    22.5    1.8  843.0 ^ g_bank[1].u_bank.g_set[1].u_sram.u_macro/clk (fakeram_256x64)
                                 -80.6   slack (VIOLATED)

``enable``::

    Startpoint: u_node_in.g_slot[3].u_hash.hash_q[0]$_DFFE_PP_
    Endpoint: g_bank[5].u_bank.g_set[1].u_sram.u_macro
         1    7.3   89.5  107.3  852.1 v _091908_/Y (AO221x1_ASAP7_75t_R)
                                 854.5   data arrival time
                                 -69.6   slack (VIOLATED)

``lane_in``::

    Startpoint: u_tile_ctrl.g_set[1].state[0]$_DFFE_PP_
    Endpoint: g_lane[2].u_lane.word[30]$_DFF_P_
         2    9.1  145.4  123.7  752.9 ^ _069958_/Y (AO32x1_ASAP7_75t_R)
                                 862.8   data arrival time
                                 -77.3   slack (VIOLATED)

``builder_write``::

    Startpoint: u_builder.rmw[3].u_pipe.u_queue0.count[2]$_DFF_P_
    Endpoint: g_bank[7].u_bank.g_set[1].u_sram.u_macro
        10   18.4  149.7  103.0  669.7 ^ rebuffer10648/Y (BUFx2_ASAP7_75t_R)
                                 861.9   data arrival time
                                 -78.8   slack (VIOLATED)

``builder_read``::

    Startpoint: u_tile_ctrl.g_set[1].state[1]$_DFFE_PP_
    Endpoint: u_builder.rmw[0].u_pipe.modify_rdata[16]$_DFF_P_
        44   34.6  185.0  113.0  557.8 ^ rebuffer8929/Y (BUFx3_ASAP7_75t_R)
                                 835.0   data arrival time
                                 -44.9   slack (VIOLATED)

``clear_write``::

    Startpoint: u_tile_ctrl.g_set[0].state[0]$_DFFE_PP_
    Endpoint: g_bank[5].u_bank.g_set[0].u_sram.u_macro
         1    5.4  126.0  100.2  867.5 ^ hold19077/Y (HB1xp67_ASAP7_75t_R)
                                 868.4   data arrival time
                                 -80.0   slack (VIOLATED)

``node_hash``::

    Startpoint: u_node_in.g_slot[7].u_hash.right2_q[0]$_DFFE_PP_
    Endpoint: u_node_in.g_slot[7].u_hash.hash_q[2]$_DFFE_PP_
         3    3.1   35.6   51.4  650.1 v _084762_/Y (AO22x1_ASAP7_75t_L)
                                 920.3   data arrival time
                                 -89.7   slack (VIOLATED)

``builder_hash``::

    Startpoint: u_builder.key_slot[3].u_hash.right2_q[0]$_DFFE_PP_
    Endpoint: u_builder.key_slot[3].u_hash.hash_q[11]$_DFFE_PP_
         1    1.5   33.0   66.1  840.5 v _097481_/Y (OA332x1_ASAP7_75t_R)
                                 909.4   data arrival time
                                 -89.7   slack (VIOLATED)

``node_register``::

    Startpoint: u_tile_ctrl.g_set[1].state[1]$_DFFE_PP_
    Endpoint: u_node_in.main_data[69]$_DFFE_PP_
        20   16.2  128.0  102.5  764.0 ^ rebuffer5729/Y (BUFx2_ASAP7_75t_R)
                                 896.8   data arrival time
                                 -80.9   slack (VIOLATED)

``reorder``::

    Startpoint: g_lane[4].u_lane.tag[8]$_DFF_P_
    Endpoint: u_reorder.occupancy[214]$_DFFE_PP_
         1    0.7   18.8   61.3  804.2 v _104049_/Y (AO32x1_ASAP7_75t_R)
                                 905.6   data arrival time
                                 -81.9   slack (VIOLATED)

``context``::

    Startpoint: u_reorder.head[0]$_DFFE_PP_
    Endpoint: u_context.out_data[103]$_DFFE_PP_
        19   16.8  137.8   93.2  719.8 ^ rebuffer1784/Y (BUFx2_ASAP7_75t_R)
                                 875.8   data arrival time
                                 -81.0   slack (VIOLATED)

``builder_queue``::

    Startpoint: u_builder.key_slot[0].u_hash.hash_q[2]$_DFFE_PP_
    Endpoint: u_builder.rmw[2].u_pipe.u_queue0.slots[42]$_DFFE_PP_
         1    1.7   40.2   76.8  765.3 ^ _096851_/Y (AO332x1_ASAP7_75t_R)
                                 875.7   data arrival time
                                 -81.6   slack (VIOLATED)

``builder``::

    Startpoint: u_builder.difference_y[20]$_DFFE_PP_
    Endpoint: u_builder.quantized_insert$_DFFE_PP_
         2    2.1   33.0   59.7  695.7 v _071906_/Y (AO32x1_ASAP7_75t_R)
                                 900.4   data arrival time
                                 -90.4   slack (VIOLATED)

``motion``::

    Startpoint: u_mc.s1_point[47]$_DFF_P_
    Endpoint: u_mc.s2_middle[73]$_DFF_P_
                    18.0    0.6  273.1 ^ u_mc.s1_point[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         1    1.0   16.9   54.5  435.9 ^ _082801_/Y (XOR2x2_ASAP7_75t_R)
                                 917.6   data arrival time
                    14.0    0.5  852.7 ^ u_mc.s2_middle[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -92.4   slack (VIOLATED)

``tile_control``::

    Startpoint: u_tile_ctrl.nodes_step[0]$_DFF_P_
    Endpoint: u_tile_ctrl.nodes[30]$_DFF_P_
         5    4.8   39.1   56.7  696.3 v _085271_/Y (OR5x2_ASAP7_75t_SL)
                                 876.3   data arrival time
                                 -80.7   slack (VIOLATED)

``stage``::

    Startpoint: u_builder.state[1]$_DFFE_PP_
    Endpoint: u_stage.total[8]$_DFF_P_
         7    8.4   41.9   45.4  489.2 v _070938_/Y (AO21x2_ASAP7_75t_SL)
                                 867.4   data arrival time
                                 -64.5   slack (VIOLATED)

``node_in``::

    Startpoint: node_data[49]
    Endpoint: u_node_in.main_data[49]$_DFFE_PP_
                          290.0  550.7 ^ input external delay
         1   13.7  215.4  158.0  791.8 ^ _075468_/Y (AO32x1_ASAP7_75t_R)
                                 883.2   data arrival time
                                 -77.4   slack (VIOLATED)

``context_out``::

    Startpoint: u_context.out_data[168]$_DFFE_PP_
    Endpoint: ctx_data[168]
         2   11.7  181.4   94.4  449.7 ^ _067102_/Y (INVx1_ASAP7_75t_R)
                                 599.6   data arrival time
                                 -28.9   slack (VIOLATED)

``ctx_ready``::

    Startpoint: ctx_ready
    Endpoint: u_context.out_data[120]$_DFFE_PP_
                          290.0  550.7 v input external delay
        45   28.1  153.6   89.1  783.5 ^ rebuffer3538/Y (BUFx3_ASAP7_75t_R)
                                 870.8   data arrival time
                                 -80.1   slack (VIOLATED)

``point_in``::

    Startpoint: pt_valid
    Endpoint: u_mc.point_flags[1]$_DFFE_PP_
                          360.0  620.7 v input external delay
         1    0.4   18.5   47.6  817.0 ^ _081705_/Y (AO32x1_ASAP7_75t_R)
                                 849.0   data arrival time
                    25.4    0.4  834.5 ^ u_mc.point_flags[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -73.2   slack (VIOLATED)

``scan_in`` and ``scan_out`` ports, functional mode::

    Startpoint: scan_in[14]
    Endpoint: u_node_in.skid_data[163]$_DFFE_PP_
                          290.0  550.7 ^ input external delay
         1    7.7  127.0   81.5  783.6 ^ rebuffer5815/Y (INVx1_ASAP7_75t_R)
                                 -12.3   slack (VIOLATED)
    Startpoint: u_builder.keys[28]$_DFFE_PP_
    Endpoint: scan_out[13]
         1   10.2  163.3   92.9  583.9 ^ output8733/Y (HB1xp67_ASAP7_75t_SL)
                                 -14.7   slack (VIOLATED)

``clock_gating``::

    Startpoint: g_lane[5].u_lane.returned$_DFF_P_
    Endpoint: u_reorder.g_result[6].u_result_gate.u_icg
                    28.9    1.8  260.4 ^ g_lane[5].u_lane.returned$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        14    8.6  135.3  115.5  613.6 ^ _081035_/Y (AND3x1_ASAP7_75t_R)
                                 805.7   data arrival time
                    31.9    4.4  810.5 ^ u_reorder.g_result[6].u_result_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
                          -73.7  724.5   library setup time
                                 -81.1   slack (VIOLATED)

``reset_in``::

    Startpoint: rst_n
    Endpoint: u_core_reset.reset_n_stage1$_DFF_P_
                          290.0  550.7 ^ input external delay
         3   22.5  105.9   46.8  650.6 ^ rebuffer8759/Y (INVx3_ASAP7_75t_L)
                                 674.1   data arrival time
                          625.0  625.0   max_delay
                                 -80.5   slack (VIOLATED)

``scan_enable``::

    Startpoint: scan_en
    Endpoint: u_lookup_gate.u_icg
                          290.0  550.7 ^ input external delay
         1    2.1   11.9   22.1  687.9 v rebuffer17992/Y (BUFx3_ASAP7_75t_SL)
                                 694.4   data arrival time
                    53.0   11.2  717.0 ^ u_lookup_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
                          -78.0  614.0   library setup time
                                 -80.4   slack (VIOLATED)

Protocol model
==============

Before the grade's RTL, the set-ownership model checks the seed of a beat's
set where the beat leaves the hashers, because hashers of four stages take
their later round keys from the set's seed, and ``make model`` runs the
model again with four hash stages::

    model: set_ownership PASS, 8482560 states, 47727566 rules fired in 23s.
    model: builder_pipe PASS, 2775848 states, 8649128 rules fired in 29s.
    model: set_ownership_HASHED_DEPTH_4 PASS, 19319904 states, 110371406 rules fired in 58s.

``make model-literal`` still finds its three counterexamples. The new check
has not been seen failing on its own. In four bad copies at four hash
stages (the builder starting on a set that is not EMPTY, the check at the
hashers' entry removed as well, the first-beat hold turned off, and the set's
seed moved at activation) another check of the model stopped first: the
entry check, a lookup reading another tile's set, or an activation of a
set that is not BUILT.

First runs on the grade's RTL
=============================

grade-bench-1 ran ``make bench`` (lock, design and bench checks with
``signoff/ogp_1600.toml``, the design list at 0.625 ns) on commit ``757588b``,
the merged RTL of H1, A1, H2, P1 and A2 without M1. Every run of the locked
testbench passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-12)
     - grade-bench-1
     - Bound
   * - latency, full beat at seven lanes (cycles)
     - 8
     - 10
     - at most 10
   * - sustained rate (nodes a cycle)
     - 5.036
     - 4.845
     - at least 4.67
   * - point stream (cycles a point)
     - 2.998
     - 2.996
     - at most 3
   * - one-bank builder tile (cycles a point)
     - 4.051
     - 4.051
     - 4P + 16

grade-place-1 placed release 1.3's RTL at 625 ps with the grade's flow
(``scan_en`` bounded by the shift period, the reset's first stage at its pin,
2.5 um away): +28.2 ps setup at placement against the 40 ps stage margin,
17.2% SLVT. The worst paths were the builder's and the node side's two-round
hash stages, ``pt_valid`` into motion compensation and motion compensation's
second stage, which H1, H2, P1 and M1 address.

grade-verify-1 ran the remaining RTL checks on commit ``075a7dc`` (the
same RTL), one target after the other in a clean clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make four-state``
     - passed
   * - ``make four-state-bench``
     - 12 of 12 runs pass
   * - ``make power-up``
     - 32 of 32 runs pass
   * - ``make bank-state``
     - 12 of 12 runs pass, both bad copies fail
   * - ``make compare-beats``
     - every run equal by reset segment against ``e925495``, 27 segments
       a port, 28,915 beats against 28,919, and the bad traces fail
   * - ``make mutants``
     - 30 of 30 caught (one more proved equivalent), control draw 19 of 20
       (one set aside)
   * - ``make coverage``
     - lines 99.80% (1,010 of 1,012), branches 99.36% (466 of 469)

In ``test=core_reset`` the first segment ends with two node beats and two
context beats fewer than on release 1.3, because the deeper pipe holds the
beats that release 1.3 had already passed on when the reset comes. The
control mutant that survives (``input_moves`` stuck at 1 as the load
condition of ``buffer_first`` in motion compensation) and the one set
aside are listed in the verification notes with the case that catches the
survivor.

Release 1.4 laid out (grade-layout-1)
=====================================

grade-layout-1 is ``make check-flow check-clock check-gates`` on a clean
clone of ``075a7dc`` at ``GRADE`` 1600, with eight threads. It is the plan
as written (H1, A1, H2, P1, A2, R1 and T1), without M1. Every stage met
its margin, so it is the only attempt:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Stage margin (ps)
   * - synthesis estimate
     - -20
     -
     -
   * - placement, before repair
     - -42.9
     -
     -
   * - placement
     - +49.3 (+41.3 on global routes)
     -
     - 40
   * - clock tree, as built
     - -167.1
     - -21.0
     -
   * - clock tree, repaired
     - +1.1
     - +5.1
     - 15
   * - global route
     - +13.2
     - +5.3
     - 5
   * - routed (OpenRCX)
     - +13.4 (+12.7)
     - +4.3
     - 0
   * - final, after recovery
     - +13.4 (+12.7)
     - +4.3
     - 0

Synthesis gave 60,924 cells, 13,249 of them registers, and the floorplan
63.0% of the released core, within 62% plus or minus 1.5 points. Placement
put the core reset's first stage 2.3 um from the ``rst_n`` pin. The tree
stage ends at +1.1 ps, 13.9 ps under its 15 ps margin (release-1.3-3's
ended at -16.8 ps), and global route recovers it. Global route left no
overflow on the full track capacity, and the router no violation. The ECO
stage found nothing to mend. The recovery stage raised 13,125 cells
(9,987 LVT or SLVT to RVT, 3,138 SLVT to LVT) without moving the worst
slack. SLVT is 17.5% of the logic cells at placement and 7.0% in the final
layout (5,148 of 73,207), against 35%.

The clock tables of the final layout, ``make check-clock`` and ``make
check-gates``::

    clock: ff: 658 lane flops, insertion delay 164.3 ps (157.2 to 171.5)
    clock: macros within 9.4 ps of the lane flops, at most 15: met
    gates: 43 gates, worst offset 7.9 ps, 0 groups over a bound

No offset of the macros' clock was planned or built, so the macros sit on
the lane flops' arrival, as in release 1.3.

.. image:: images/grade_layout_1.png
   :width: 640
   :alt: Final layout of grade-layout-1

The layout keeps release 1.3's floorplan: the sixteen store macros in
eight columns along the south edge, the staging macros at the west, and
the logic above the macro row under the north pins.

Slack by class
--------------

``make grade-paths`` on grade-layout-1 (final DEF with its OpenRCX
extraction, the script's four sessions). The first columns are release
1.3's at 625 ps from the routed table above:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 at 625 ps, setup (ps)
     - Failing
     - Release 1.4, setup (ps)
     - Failing
     - Release 1.4, hold at FF (ps)
     - Cause of release 1.4's worst path
   * - every endpoint
     - -92.4
     - 6,328
     - +10.3
     - 0
     - +4.3
     - 
   * - ``address``, window to ``addr_in`` (est.)
     - -80.6
     - 128
     - +20.3
     - 0
     - +43.9
     - wire, cells, depth
   * - ``enable``, window to ``ce_in`` (est.)
     - -69.6
     - 11
     - +31.4
     - 0
     - +58.9
     - wire, depth
   * - ``read_lane``, macro to lane (est.)
     - +43.4
     - 0
     - +29.7
     - 0
     - +181.1
     - clock, wire, cells
   * - ``lane_in``, any start to lane
     - -77.3
     - 402
     - +26.0
     - 0
     - +8.0
     - clock, wire, cells
   * - ``builder_write`` (est.)
     - -78.8
     - 6
     - +25.7
     - 0
     - +19.6
     - cells, depth
   * - ``builder_read``, to the read-modify register
     - -44.9
     - 100
     - +20.5
     - 0
     - +13.8
     - clock, wire, cells
   * - ``clear_write`` (est.)
     - -80.0
     - 172
     - +81.9
     - 0
     - +25.2
     - clock, wire, cells
   * - ``node_hash``, hash rounds of the node side
     - -89.7
     - 443
     - +20.8
     - 0
     - +8.3
     - depth
   * - ``builder_hash``, hash rounds of the builder
     - -89.7
     - 184
     - +17.9
     - 0
     - +9.2
     - clock, depth
   * - ``window``, window to window
     - -89.7
     - 1,424
     - +20.1
     - 0
     - +4.3
     - clock, cells, depth
   * - ``node_register``, node input and skid registers
     - -80.9
     - 533
     - +16.8
     - 0
     - +9.2
     - port, clock, cells, depth
   * - ``reorder``
     - -81.9
     - 735
     - +20.3
     - 0
     - +10.8
     - clock, depth
   * - ``context``, context former
     - -81.0
     - 575
     - +17.4
     - 0
     - +9.5
     - port, clock, wire, depth
   * - ``builder_queue``, bank queues
     - -81.6
     - 1,656
     - +20.4
     - 0
     - +11.0
     - clock, wire, cells, depth
   * - ``builder``, builder to builder
     - -90.4
     - 2,362
     - +17.9
     - 0
     - +8.0
     - clock, depth
   * - ``motion``, motion compensation
     - -92.4
     - 265
     - +10.3
     - 0
     - +6.2
     - port, clock, cells
   * - ``tile_control``
     - -80.7
     - 60
     - +21.4
     - 0
     - +8.5
     - clock, wire, cells, depth
   * - ``stage``, staging side
     - -64.5
     - 54
     - +21.1
     - 0
     - +8.3
     - cells
   * - ``node_in`` ports
     - -77.4
     - 257
     - +16.8
     - 0
     - +17.8
     - port, clock, cells, depth
   * - ``node_ready``
     - +33.1
     - 0
     - +115.6
     - 0
     - +65.8
     - port, cells
   * - ``context_out`` ports
     - -28.9
     - 5
     - +59.4
     - 0
     - +60.1
     - port, cells
   * - ``ctx_ready``
     - -80.1
     - 516
     - +17.4
     - 0
     - +24.0
     - port, clock, wire, depth
   * - ``point_in`` ports
     - -73.2
     - 67
     - +10.3
     - 0
     - +17.4
     - port, clock, cells
   * - ``pt_ready``
     - +26.6
     - 0
     - +75.1
     - 0
     - +65.9
     - port, cells
   * - ``scan_in`` ports, functional mode
     - -12.3
     - 1
     - +53.3
     - 0
     - +12.6
     - port, cells
   * - ``scan_out`` ports, functional mode
     - -14.7
     - 3
     - +74.8
     - 0
     - +63.1
     - port, cells
   * - ``clock_gating``, gate enables
     - -81.1
     - 21
     - +20.3
     - 0
     - +85.0
     - clock, depth
   * - ``reset_out``, ``rst_n`` to the three outputs
     - +30.9
     - 0
     - +17.2
     - 0
     - -
     - port, wire, cells, depth
   * - ``reset_in``, ``rst_n`` to its synchronizer
     - -80.5
     - 1
     - +23.1
     - 0
     - -
     - port, cells
   * - ``scan_enable``, ``scan_en`` free
     - -80.4
     - 11,827
     - -1322.1
     - 12,383
     - +30.3
     - port, wire, cells, depth
   * - ``gate_test_enable``, ``scan_en`` free
     - -80.4
     - 40
     - -373.3
     - 37
     - +57.9
     - port, wire, cells

Every class meets at SS and FF. The worst setup paths, at +10.3 ps, run
from ``pt_valid`` and the point register into motion compensation. The
``every endpoint`` figure of the script's own session is 3.1 ps under the
flow's final report, which times the flow's extraction of the same layout.

``scan_enable`` and ``gate_test_enable`` are timed in the script with
``scan_en`` free and a 625 ps relation. The grade's flow bounds these
paths by the 10 ns shift period (T1), so the tree that feeds 13,282 scan
enables is built for 10 ns: its worst path is 1,451 ps through 17 cells,
which meets at 1,947 ps, 8,053 ps inside the bound. Sign-off holds
``scan_en`` at 0 in the functional mode and at 1 in the shift mode, so it
times neither class. Their hold is met (+30.3 and +57.9 ps). The shift
mode meets with +6,280.9 ps of setup and +9.0 ps of hold.

Release 1.4 signed off (signoff-14)
===================================

signoff-14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``d825fc4`` with the locked files and an empty build folder. It rebuilt
release 1.3 from its copy and held it to its SHA-256, then laid out
release 1.4, whose final DEF and netlist equal grade-layout-1's byte for
byte. The frozen check read release 1.3's final DEF from the same build::

    PASS  frozen       4 of 4 items passed
      ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

The sign-off command passed every check it ran (107 minutes for the whole
target, 33 of them in the sign-off run)::

    PASS  frozen       4 of 4 items passed, 367 s
    PASS  slack        36 of 36 items passed, 495 s
    PASS  power        4 of 4 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  clocks       16 of 16 items passed, 1973 s
    PASS  sdc          21 of 21 items passed, 1974 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ogp_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its setup slack is +10.3 ps at SS (``pt_data[1]`` into the point input
register) and its hold slack +4.3 ps at FF, port skew 15.4 ps against
31.25 ps, static drop 0.99%, and 23 figures went to ``signoff.csv``
(commit ``81b1e26``). ``make figures`` met every figure but the
correlation (61.1%), so the target ended with a non-zero exit, as
release 1.3's did. The first ``make check-views`` after it stopped on a
missing ``build/signoff/ogp/report.json``, because the target still named
release 1.3's run folder; ``6bd792e`` names the configuration's folder,
and the views check then passed on the same build (run record Sign-off).

``make release-timing`` timed both releases in every mode and corner, each
in a session of its own, release 1.3 with its own constraints at 727 ps
and release 1.4 with the grade's at 625 ps. The stream reset column is the
slack of ``rst_n`` to the three stream outputs against two periods:

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode and corner
     - 1.3 setup
     - 1.3 hold
     - 1.4 setup
     - 1.4 hold
     - 1.3 stream reset
     - 1.4 stream reset
   * - func, SS
     - +9.6
     - +19.2
     - +10.3
     - +19.0
     - +234.9
     - +17.2
   * - func, TT
     - +120.6
     - +11.3
     - +80.2
     - +10.5
     - +404.6
     - +193.3
   * - func, FF
     - +164.5
     - +5.9
     - +113.2
     - +4.3
     - +498.9
     - +294.5
   * - shift, SS
     - +6367.6
     - +26.9
     - +6280.9
     - +25.7
     - +13364.1
     - +13348.7
   * - shift, TT
     - +6558.4
     - +17.0
     - +6502.7
     - +16.1
     - +13530.6
     - +13527.8
   * - shift, FF
     - +6662.5
     - +9.8
     - +6625.8
     - +9.0
     - +13628.5
     - +13629.1

The shift mode's setup is that of the 100 MHz clocks in both releases.
Release 1.4's stream reset slack at SS is the smallest of its port paths,
+17.2 ps with ``ctx_valid`` reached 942.8 ps after the pin, receiver's
budget counted, against the 960 ps bound.

The macro and gated-group clock tables of release 1.4 are committed beside
this record (``release_1.4_clock.txt``, ``release_1.4_gates.txt``). Every
macro lies within 9.4 ps of the lane flops at SS and FF (bound 15 ps,
release 1.3: 7.7 ps), and every gated group within 7.9 ps of its
reference (bound 31 ps at 625 ps, release 1.3: 13.8 ps against 36 ps).

Power at 1.6 GHz
================

Power was taken on grade-layout-1's final layout by the sign-off power
check at TT over the whole workload (grade-power-1, a sign-off run of
``signoff/ogp_1600.toml`` on that build at ``075a7dc`` with every layout
check but the frozen one, all 20 passed) and in
the node-stream window (grade-power-stream-1, ``signoff run
signoff/ogp_1600_stream.toml --only power`` of ``33e5611``, ``3072 nodes from edge 2813 to
edge 3447``), then split by ``make power`` with the grade's macro powers
and the SS parasitics of grade-power-1. The testbench runs ``clk`` at
0.626 ns, because its 1 ps time step rounds the half period, as it ran
release 1.3 at 0.728 ns. The power check states both periods and passes.
Release 1.3's figures are power-13-2 and power-13-stream-2 (run record
Power).

.. list-table:: Sign-off figures at TT, mW
   :header-rows: 1

   * - Figure
     - 1.3, run
     - 1.4, run
     - 1.3, stream
     - 1.4, stream
   * - ``power_mw``
     - 154.42
     - 180.38
     - 162.01
     - 190.00
   * - ``macro_power_mw``
     - 136.94
     - 159.01
     - 137.02
     - 159.11
   * - standard cells
     - 17.48
     - 21.36
     - 24.99
     - 30.89
   * - ``leakage_power_mw``
     - 2.433
     - 2.450
     - 2.432
     - 2.447
   * - leakage at SS, 0.63 V, 100 C (est.)
     - 3,140.7 uW
     - 3,245 uW
     - 3,137.7 uW
     - 3,235 uW
   * - of it standard cells at SS
     - 820.5 uW
     - 925 uW
     - 817.5 uW
     - 915 uW

By kind of cell (``make power``, mW):

============  ========  ========  ===========  ===========
Kind          1.3, run  1.4, run  1.3, stream  1.4, stream
============  ========  ========  ===========  ===========
flops             7.62      9.45        11.03        14.13
clock gates       0.15      0.15         0.15         0.15
clock tree        4.53      5.31         5.15         6.37
logic             3.02      3.88         5.74         6.96
repair            1.92      2.30         2.67         2.92
hold              0.05      0.07         0.07         0.15
spare             0.19      0.22         0.19         0.22
============  ========  ========  ===========  ===========

The clock alone raises every dynamic figure by 0.728 / 0.626, 16.3%, which
would take release 1.3's 17.48 mW to about 20.3 mW over the run and its
24.99 mW to about 29.1 mW in the window. The grade's measures add the rest,
about 1.0 mW over the run and 1.8 mW in the window. By unit over the run,
in mW, with release 1.3's figure times 1.163 in brackets: builder 9.00
(8.79), motion compensation 2.80 (2.40), node input 2.52 (2.35), context
1.53 (1.52), arbiter 0.98 (1.01), tile control 0.84 (0.79), reorder 0.75
(0.77), lanes 0.73 (0.65). Motion compensation's point input register and
buffer (P1) cost about 0.4 mW, the node input's two added hash stages and
the fields carried beside them (H1) about 0.2 mW, and the builder's four
hash stages less its joined front end (H2) about 0.2 mW. In the stream
window the node input draws 10.00 mW, the lanes 4.03, the arbiter 5.73,
the reorder buffer 3.69 and the context former 2.85, while the builder
(0.69) and motion compensation (0.76) sleep behind their gates. The
stream also takes 634 cycles against release 1.3's 610, because the rate
is 3.8% lower. Leakage rises by 0.017 mW at TT and about 0.10 mW at SS,
from the 548 added registers and the recovery stage's smaller share of
raised cells (13,125 against 10,728, with 7.0% SLVT left against 6.7%).

The flops' clock pins draw 7.33 of the flops' 9.46 mW over the run
(77.6%; release 1.3: 6.07 of 7.62 mW). The stream window's clock-pin
split is not recorded, because its session stops on its own 1% check
(switching 1.357% under the run's), as release 1.3's did.

What was run and what was not
=============================

For the baseline: ``flow/grade_paths.tcl`` at both grades on release 1.3's
routed layout (in OpenROAD) and on its placed database (in the router,
which estimates the placed wires with its own settings), four sessions
each, and ``tests/grade_paths_bad/run.tcl``, which shows the script
stopping on an unknown grade, a missing SPEF and a DEF whose node hashers
were renamed. The baseline did not time the typical corner.

For release 1.4: the runs above (grade-bench-1, grade-verify-1,
grade-layout-1, its ``make grade-paths``, grade-power-1 and
grade-power-stream-1), CI runs ci21 and ci22, signoff-14, release-5 and
relchain-7. ``make grade-paths`` does not time the typical corner either;
sign-off and ``make release-timing`` do. The AHB-Lite ports and ``hclk``
paths form no class, because neither changes with the grade; they stand
in every endpoint and none fails.

Not run: a second or third attempt, because the first met every stage;
the plan's M1 (carry-save products in motion compensation), which the
first attempt did not need (motion compensation's worst path +10.3 ps);
a clock tree with a macro offset; ``test=workload`` with a second seed and
``test=latency`` at three lanes. The correlation was measured on the
grade's layout but not attempted again.

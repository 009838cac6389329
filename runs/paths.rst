===========================
Bank path and port timing
===========================

``flow/report_paths.tcl`` times a routed layout with its extracted
parasitics and writes the worst path of each bank path class, of the staging
macros, of both clocks and of every port group as one line of a plain text
report. ``make paths`` runs it on the final DEF and the finishing stage's SPEF
into ``build/figures/paths.txt``. The figures below come from the layout of
signoff-5 (commit ``3fc9fdb``) with sign-off's own extraction of it, timed by
the script of commit ``d4daec0``.

Reading the report
==================

Each line holds the figure name, the slack in ps, the routed length in um,
the length on each layer from the longest down, and the start and end pins.
A figure name is the class, the check and the corner, for example
``address_setup_ss``. The length is the sum of the routed wire of every data
net on the worst path as the DEF holds it, so a net's branches to its other
loads are counted too.

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
   * - ``address``
     - window registers (``u_arbiter``, and the hashed beat in ``u_node_in``)
     - ``addr_in`` of the 16 store macros
   * - ``enable``
     - window registers
     - ``ce_in`` of the store macros
   * - ``read_lane``
     - store macros
     - lane registers
   * - ``read_builder``
     - store macros
     - builder registers
   * - ``lane_in``
     - any
     - lane registers
   * - ``builder_write``
     - builder registers
     - ``addr_in``, ``ce_in``, ``we_in`` and ``wd_in`` of the store macros
   * - ``clear_write``
     - ``u_tile_ctrl`` registers (clear sweep and set states)
     - the same pins
   * - ``stage_write``
     - any
     - inputs of the two staging macros
   * - ``stage_read``
     - staging macros
     - any
   * - ``clk``, ``hclk``
     - any
     - registers and ports captured by that clock
   * - input port group
     - its ports
     - any
   * - output port group
     - any
     - its ports

The port groups are ``node_in``, ``node_ready``, ``context_ready``,
``context_out``, ``point_in``, ``point_ready``, ``bus_in`` (AHB-Lite inputs),
``bus_out`` and ``reset_in`` (setup only, because the resets have no hold
check). The shift mode has ``scan_in`` (with ``scan_en``) and ``scan_out``,
and its clocks are ``shift_clk`` and ``shift_hclk``. Every mode and corner is timed in a session of its own. The
SS sessions give setup and hold, and the FF sessions hold. The functional
mode holds ``scan_en`` at 0, as sign-off does.

The script stops with a non-zero exit when an input is missing, when a
pattern of a class matches nothing, when a class has no constrained path,
and when a line written by a session cannot be read back.
``tests/paths_bad/run.tcl``, which ``make paths`` runs after the report,
shows it stopping on a missing SPEF and on a DEF whose staging macros were
renamed.

Figures of signoff-5
====================

Every class that holds paths from or to a macro rests on the macros'
typical-only timing view, so its figures are estimates (est.).

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Length (um)
     - Longest layers (um)
     - Worst setup path
   * - ``address``
     - 56.3 (est.)
     - 34.1 (est.)
     - 157.9
     - M7 55.4, M3 33.9, M4 28.0
     - ``u_arbiter.requesting[1]`` to bank 3 set 1 ``addr_in[6]``
   * - ``enable``
     - 106.1 (est.)
     - 47.4 (est.)
     - 210.8
     - M6 92.1, M5 54.2, M3 29.5
     - ``u_arbiter.held_banks[72]`` to bank 0 set 1 ``ce_in``
   * - ``read_lane``
     - 164.7 (est.)
     - 182.7 (est.)
     - 99.9
     - M5 42.3, M6 36.1, M4 14.9
     - bank 1 set 1 ``rd_out[60]`` to ``g_lane[0].u_lane.word[60]``
   * - ``read_builder``
     - 207.4 (est.)
     - 185.9 (est.)
     - 93.3
     - M5 61.6, M6 19.6, M4 7.7
     - bank 4 set 1 ``rd_out[62]`` to ``u_builder.rmw[2].u_pipe.modify_rdata[62]``
   * - ``lane_in``
     - 123.6 (est.)
     - 8.9 (est.)
     - 187.7
     - M4 63.0, M5 50.8, M6 36.1
     - set 1 state in ``u_tile_ctrl`` to ``g_lane[0].u_lane.word[60]``
   * - ``builder_write``
     - 146.7 (est.)
     - 16.3 (est.)
     - 232.9
     - M4 76.7, M5 53.9, M3 34.1
     - ``u_builder.rmw[2].u_pipe.u_queue0.count[3]`` to bank 5 set 1 ``ce_in``
   * - ``clear_write``
     - 105.4 (est.)
     - 21.0 (est.)
     - 303.6
     - M6 89.4, M7 67.3, M4 54.9
     - set 1 state in ``u_tile_ctrl`` to bank 4 set 1 ``wd_in[7]``
   * - ``stage_write``
     - 89.7 (est.)
     - 14.5 (est.)
     - 139.2
     - M3 57.7, M5 28.1, M4 26.5
     - ``u_mc.queue_read[0]`` to ``u_stage.u_even`` ``wd_in[50]``
   * - ``stage_read``
     - 205.2 (est.)
     - 200.4 (est.)
     - 70.3
     - M2 22.1, M3 21.0, M6 19.7
     - ``u_stage.u_odd`` ``rd_out[24]`` to ``u_stage.queue0[24]``
   * - ``clk``
     - 19.3
     - 5.5
     - 29.2
     - M2 20.2, M3 8.5
     - within a node hasher
   * - ``hclk``
     - 429.3
     - 9.0
     - 75.5
     - M3 19.5, M5 17.8
     - ``u_regs.u_bus.data_addr[3]`` to ``hrdata[13]``

The address path is the tightest bank path, and a third of its wire is on
M7. Signoff-3 gave it 48.8 ps on an earlier layout.
The worst paths into the lane registers and of the clear side start at the
set state in ``u_tile_ctrl``, which steers the set select, and not at a
macro or at the clear sweep.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Worst setup path
   * - ``node_in``
     - 62.4
     - 39.8
     - 12.3
     - ``node_valid`` to ``u_node_in.skid_data[76]``
   * - ``node_ready``
     - 181.4
     - 177.0
     - 77.2
     - its own register
   * - ``context_ready``
     - 109.6
     - 52.6
     - 31.6
     - ``ctx_ready`` to ``u_context.out_data[230]``
   * - ``context_out``
     - 110.2
     - 130.6
     - 61.0
     - ``u_context.out_data[238]`` to ``ctx_data[238]``
   * - ``point_in``
     - 34.8
     - 34.7
     - 13.7
     - ``pt_valid`` to ``u_mc.ready_n``
   * - ``point_ready``
     - 142.7
     - 166.7
     - 77.4
     - its own register
   * - ``bus_in``
     - 587.3
     - 39.8
     - 13.2
     - ``hwdata[0]`` to the enable of the push hold clock gate
   * - ``bus_out``
     - 429.3
     - 141.5
     - 68.7
     - ``u_regs.u_bus.data_addr[3]`` to ``hrdata[13]``
   * - ``reset_in``
     - 112.5
     -
     -
     - ``rst_n`` to the first synchronizer stage
   * - ``scan_in``, shift mode
     - 6,724.1
     - 31.2
     - 9.0
     - ``scan_in[14]`` to ``u_mc.point[38]``
   * - ``scan_out``, shift mode
     - 6,672.9
     - 153.9
     - 70.5
     - ``u_regs.u_bus.data_write`` to ``scan_out[15]``

Agreement with sign-off
=======================

In the functional mode the script gives sign-off's figures. The worst setup
slack at SS is +19.314 ps in both, and the worst hold slack at FF is
+5.5275 ps against sign-off's +5.527 ps. Of the 58 functional figures, 46 end at a pin
where sign-off's worst path has the same start, and all 46 agree within
0.05 ps. The other 12 cannot be compared there, because a class takes only
its own starts while sign-off keeps the worst start at each end.

In the shift mode the figures differ. Sign-off times with its own copy of
the kit's sequential Liberty, in which the condition of the clock gate's
CLK-to-GCLK arc is left out. With that copy in place of the kit's files, the
script gives every shift figure of sign-off within 0.05 ps. With the kit's
files, as committed, it gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Script (ps)
     - Sign-off (ps)
   * - ``scan_out`` hold at SS
     - 153.9
     - 116.6
   * - ``scan_out`` hold at FF
     - 70.5
     - 50.4
   * - ``shift_hclk`` hold at SS
     - 40.1
     - 25.6
   * - ``shift_hclk`` hold at FF
     - 14.1
     - 9.0

You should therefore quote the hold slack of the shift mode from sign-off.
The setup figures of the shift mode differ by less than 0.4 ps.

Parasitics of the finishing stage
=================================

``make paths`` reads ``build/views/ogp.spef``, which the finishing stage
extracts. For the layout of signoff-5 that file holds 101.5 pF of wire
capacitance, against 93.5 pF in sign-off's extraction, so its figures are
more pessimistic:

.. list-table::
   :header-rows: 1

   * - Figure
     - Finishing stage SPEF (ps)
     - Sign-off SPEF (ps)
   * - ``clk`` setup at SS
     - 14.7
     - 19.3
   * - ``address`` setup at SS
     - 49.3
     - 56.3
   * - ``enable`` setup at SS
     - 100.7
     - 106.1
   * - ``read_lane`` setup at SS
     - 163.0
     - 164.7
   * - ``clk`` hold at FF
     - 5.5
     - 5.5

To time against sign-off's extraction after a sign-off run, set
``PATHS_SPEF`` to ``build/signoff/ogp/parasitics/SS.spef``. Its FF file is
the same, because the kit has one set of extraction rules.

What was not run
================

``make paths`` itself was not run, because this checkout holds no built
layout. The script was run with ``PATHS_DEF`` and ``PATHS_SPEF`` on the
files of signoff-5, and the bad-input test on the same DEF. The TT corner is
not timed, and neither are the scan ports in the functional mode, where
sign-off holds ``scan_en`` at 0. A whole report takes five to six minutes,
with two sessions of two threads at a time.

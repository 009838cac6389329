=======================================
Closure against the sign-off extraction
=======================================

Run signoff-5 passed the sign-off command, but its correlation figures were
measured against the router's own extraction, which reads about 6% more
capacitance on long nets than OpenROAD's extractor (OpenRCX), the one that
the requirements name and that the sign-off run uses. This record covers the
runs that moved every routed figure onto OpenRCX, refitted the estimate to
it, kept the bank buses on their planned layers and mended the clock tree
stage's repair. Each run went through ``make views figures`` from the
floorplan (closure-2 from the clock tree of closure-1) with eight threads.

Extraction
==========

``flow/extract.tcl`` extracts a routed DEF in OpenROAD with the kit's
``rcx_patterns.rules`` and the kit's via resistances, then times it at SS
and FF. The make include runs it on ``route.def``, whose SPEF the ECO stage
reads, and on ``final.def``, whose SPEF is the hand-off view and the
reference of the correlation report. On the layout of signoff-5 its SPEF is
the sign-off run's ``parasitics/SS.spef`` byte for byte but for the date
line, and setup at SS is +19.3 ps in both. Run route-rcx is that layout,
rebuilt at commit ``fd74a14`` with the new extraction.

Estimate
========

On the global routes of closure-1, against OpenRCX of the same layout, four
estimates were written from the same guides. Each has its own reason: the
old table is the baseline, the refit is the method that the requirements
give, and the router's forecast prices each wire's neighbours from the same
rules that OpenRCX reads. The router's extraction engines read +6.4%
(default) and +5.2% (commit e6c046fa) over OpenRCX on the routed layout of
signoff-5, so the forecast of the closer engine was measured too.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Long nets within 10%
     - Median difference
   * - table fitted to the router's extraction (old)
     - 46.5%
     - +8.16%
   * - table refitted to OpenRCX
     - 56.2%
     - -0.66%
   * - forecast from the kit's rules, default engine
     - 59.1%
     - +2.49%
   * - forecast from the kit's rules, engine e6c046fa
     - 60.7%
     - +2.17%

The last meets the median bound with the most nets within 10%, and the flow
takes it (``tools/estimate.tcl``). ``flow/layer_rc.tcl`` holds the refitted
table, which the estimate falls back to and which placement, synthesis and
the clock tree use for clock wires.

Layer moves
===========

The router moved a median 31% of each long net's length to another layer
than the global route planned, and kept only 12.6 of the 48 mm planned on M7
(route-rcx). ``make layer-moves`` locates the moved wire. None of the moves
gathers near the M9 straps, whose via stacks leave pads on M3 to M8: 16.7%
to 28.7% of each kind lies within 1 um of a strap, against 21.9% of the
die's width. Nor do the moves gather over the macros, where the M8 straps
and their stacks to the M5 straps stand: 13.6% to 50.0%, against 53.4% of
the die. Only horizontal moves gather in the north pin band, which holds
12.0% to 20.2% of them on 5.1% of the die's height. The global router
counts the grid in its capacity and uses 11% to 26% of each layer, so a
capacity cut taken from the grid would bind almost nowhere. The moves are
the detailed router's own choice of layer, so the flow fixes the layers of
the nets where the plan needs them.

The address, write data and read data nets on the store macros' pins cross
the macro field, where the plan puts them on M6 and M7. The route stage now
gives these 1,720 nets the layer range M6 to M7 before global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - closure-2
   * - share of a long net's length moved to another layer (median)
     - 30.5%
     - 23.5%
   * - M7 routed against planned
     - 23.7 of 46.2 mm
     - 55.4 of 64.5 mm
   * - M6 routed against planned
     - 84.6 of 100.8 mm
     - 98.8 of 106.8 mm
   * - bank nets over 20 um on M6 and M7
     - 42.6% of 59.0 mm
     - 98.9% of 63.6 mm
   * - bank nets on M4 and M5
     - 48.9%
     - 0.9%
   * - long nets within 10% of OpenRCX
     - 62.0%
     - 64.2%

Clock tree stage
================

In route-rcx the clock tree stage read 52.7 ps under the extracted slack.
Its worst register path ran from ``u_node_in.tile[0]`` to a slot's hasher
register, launched at 259.7 ps and captured at 220.8 ps. Their undelayed
arrivals differ by 3 ps (the unit's tile registers average 242.2 ps, its
hasher registers 239.3 ps), so neither a clock gate nor the balancing of the
port registers was the cause. The two registers part below the tree's first
level, and the 5% derate on each side of about 150 ps of unshared tree, less
a pessimism credit of 10.9 ps, made 28 ps of effective skew.

The stage's repair had also been taken back. The log of route-rcx reads
``The repair is taken back (WNS -42.889, TNS -108908.7, area -1.7%): timed in
full, it ended worse than it began``, which left 5,143 ends failing. With the
forecast estimate this happens again unless the estimate settings are read
once more after the tree is built, because the clock tree's own wire value
replaces them. On the placement of closure-4, building the tree without that
step gave -55.4 ps, the repair was again taken back, and the stage ended at
-51.7 ps. With it (``flow/cts.tcl``) the tree read -30.4 ps and the repair
ended at +16.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-rcx
     - closure-4
   * - tile register to hasher, effective skew (ps)
     - 28.0
     - 16.4
   * - pessimism credit on that path (ps)
     - 10.9
     - 17.4
   * - mean clock arrival, tile and hasher registers (ps)
     - 242.2, 239.3
     - 215.1, 217.1
   * - clock tree stage after repair (ps)
     - -13.4
     - +16.5
   * - clock tree stage less margin, over extracted (ps)
     - -52.7
     - -5.0

The tree of closure-4 shares one more level with that pair and is 20 ps
shorter, because placement changed with the estimate. The change to
``flow/cts.tcl`` does not alter the tree itself.

Port buffer after repair
========================

In closure-3 the global route stage fell from +13.3 ps to -6.8 ps after its
repair. ``scan_en`` had lost its port buffer to repair and got a new one
after it, which lengthened its tree to every scan flop. The route stage now
repairs setup once more when a port gets a buffer (closure-4): the global
route reads +0.9 ps and the routed layout +6.5 ps.

Results
=======

Every figure is from OpenROAD's timing of the OpenRCX extraction of the
routed layout at SS (setup) and FF (hold), with scan_en free as the flow
times it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Within 10%
     - Median
     - Moved
     - Placement, clock tree, global route over extracted (ps)
     - Setup (ps)
     - Hold (ps)
   * - route-rcx
     - ``fd74a14``
     - extraction by OpenRCX
     - 47.2%
     - +7.76%
     - 30.6%
     - -16.7, -52.7, -11.3
     - +19.3
     - +4.7
   * - closure-1
     - ``8949a93``
     - refitted table, forecast estimate
     - 62.0%
     - -0.18%
     - 30.5%
     - -9.8, -9.0, -14.1
     - +2.7
     - +4.5
   * - closure-2
     - ``8949a93`` with the layer range of ``911a4ea``
     - bank buses on M6 and M7
     - 64.2%
     - +0.46%
     - 23.5%
     - -8.5, -7.7, -11.8
     - +1.4
     - +4.4
   * - closure-3
     - ``15a6387``
     - margins 40 and 15 ps
     - 64.7%
     - +0.21%
     - 23.7%
     - -2.3, -1.1, -14.4
     - +2.7
     - +5.0
   * - closure-4
     - ``1d25338``
     - repair after the port buffer
     - 60.3%
     - +1.20%
     - 24.8%
     - -6.2, -5.0, -10.6
     - +6.5
     - +2.5

The stage rule holds in every run. The median holds from closure-1 on. The
share of long nets within 10% gained 13 to 17 points but stays far below 90%,
and it moves by four points between runs whose placement is the same
(closure-3 and closure-4). Coupling is 58% to 60% of a long net's OpenRCX
capacitance, against 36% in the router's extraction, because OpenRCX keeps
every coupling over 0.1 fF apart, so the estimate has to foretell the
neighbours of each wire.

Not checked
===========

- Closure-2 ran from the clock tree of closure-1 in a separate checkout, so
  it has no commit of its own.
- The effect of the engine choice was not measured apart from the forecast
  as a whole in a routed run.
- Why the router leaves the planned layer on nets without a layer range was
  not traced into its cost model, which is not documented.
- The hold slack at FF fell to +2.5 ps in closure-4, from the repair after
  the port buffer. (This record first gave +2.8 ps, a figure that no kept
  report holds; signoff-7's rebuild of the same layout reads +2.52 ps from
  OpenRCX read once for both corners and +2.28 ps with the SPEF read into
  each corner, and sign-off, with ``scan_en`` held at 0, +4.38 ps.) The ECO stage repairs only misses, so it was left.

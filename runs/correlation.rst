==========================================
Capacitance correlation before routing
==========================================

The seven-lane layout met the median of the capacitance correlation
(+1.72%) but put only 54.8% of the 8,392 nets over 20 um within 10% of
extraction, against 90% required. This record gives the cause, the change to
the wire table that followed, and the best figure that a global-route
estimate reaches in this flow. Both runs below went from the floorplan of
that layout through ``make floorplan place cts route eco finish views
figures`` on checkout 3f54b46, one with the old table and one with the new.
The first reproduced the earlier figures exactly.

Cause
=====

Each suspect was compared net by net on the first run. Where a suspect
needed extra estimates, they were written by a copy of its route stage,
which gives the same global routes.


.. list-table::
   :header-rows: 1

   * - Suspect
     - Finding
   * - pairing of nets
     - All 8,392 long nets pair by name. The estimate is written after the
       last repair, and detailed routing adds no cell.
   * - pin capacitance
     - Neither file holds it, and both totals are wire only.
   * - coupling
     - Extraction counts each coupling in full on both nets, as grounded,
       and the estimate grounds everything, so the totals compare like with
       like. Against extracted ground alone only 2.9% would be within 10%.
   * - wire length
     - The global route is within 5% of the routed length for 76% of long
       nets, with a median of -1.8%.
   * - vias
     - A via term in the fit comes to 0.008 fF a via and moves the median
       error from 12.9% to 12.7%.
   * - table values
     - The estimate uses the table, scaled on each segment by the crowding
       it sees in the global route (0.68 times for a lone wire to 1.64
       times for a crowded one). Doubling the M2 value doubled the M2 part of
       a net's estimate.
   * - layers
     - The router moved a median 31.5% of each long net's length to another
       layer of the same direction, mostly from M7 to M5 and from M6 to M4.
       A copy of the route stage with timing left out of detailed routing
       moved 32%.

The spread comes from the neighbours of each wire. Coupling is 36% of the
extracted capacitance of a long net (median), and on one layer it varies
fourfold. Nets with at least 85% of their length on M5 extract between
0.126 and 0.232 fF/um (10th and 90th percentile), of which coupling is 0.038
to 0.167 fF/um. A per-layer value cannot follow that. Priced on the routed
wires themselves, with values fitted to this very extraction, only 32.4% of
long nets are within 10%. The estimate reaches 54.8% because of its crowding
term, but that term tracks the extracted share of coupling with a correlation
of only 0.49, and the router then moves a third of the wire to other layers.

The flow did have one fault of its own. ``flow/fit_rc.py`` fitted
capacitance to the routed layers, while the estimate prices the global
route's layers. Applied to the estimate of the same routes, those values
gave 49.7% within 10% and a median of -3.9%, which breaks the median target.

Fix
===

The route stage now writes the guides of the global route beside the
estimate (``reports/global_route.guide``). ``flow/fit_rc.py`` fits
capacitance to those guides and resistance to the routed wires and to the
vias of each cut layer. The extraction's resistance is exactly linear in
length and via count (median error 0.0%), and the old table was 56% too
resistive on M2 (46.2 against 29.7 ohm/um) and 16% on M3.
``flow/layer_rc.tcl`` now holds the values fitted to the first run. The
correlation report also prints the length agreement, the layer moves and
the share of coupling, so that each run shows the cause.

Synthesis reads the table too. Run into a scratch folder with the new
values, it wrote the same netlist of 60,221 cells.

Results
=======

From the second run's report::

    correlation: 8351 nets over 20 um, 8351 with both capacitances
    correlation: 55.2% of them within 10% of extraction (at least 90%)
    correlation: median difference +0.31% (within 3%)
    correlation: median share of a net's length routed on another layer than planned: 30.9%
    correlation: M5             53269        80078
    correlation: M7             46780        24466
    correlation: median share of coupling in the extracted capacitance: 36.2%

.. list-table::
   :header-rows: 1

   * - Figure
     - Old table
     - New table
     - Target
   * - long nets within 10% of extraction
     - 54.8% of 8,392
     - 55.2% of 8,351
     - at least 90%
   * - median capacitance difference
     - +1.72%
     - +0.31%
     - within 3%
   * - placement WNS less margin, over extracted (ps)
     - +0.3
     - -9.8
     - at most 15
   * - clock tree WNS less margin, over extracted (ps)
     - -41.6
     - -69.1
     - at most 15
   * - global route WNS less margin, over extracted (ps)
     - -6.0
     - -1.4
     - at most 15
   * - routed setup WNS at SS, extracted (ps)
     - +7.0
     - +9.5
     -
   * - router violations
     - 0
     - 0
     - 0
   * - design area (um²)
     - 22,912
     - 23,055
     -

The timing correlation holds at every stage. The share of long nets within
10% still misses, and 55.2% is the best figure. Because the table also feeds
placement, the second run placed differently, so its gain of 0.4 points is
within the spread between placements. On the same global routes, the new
values gave 55.1% against 54.5% for the old ones. The router's other
estimate, which forecasts extraction from the kit's rules, reached 56.1% on
those routes with a median of -4.8%, outside the 3% bound. The target needs
the estimate to know each wire's neighbours within a few percent, which a
global route does not settle, so it stays open with this figure.

Not checked
===========

- Both figures are measured against the route stage's extraction. OpenROAD's
  own extractor, given the same rules and the same routed DEF, reads about
  6% less capacitance on long nets (median) and a third less resistance.
  The sign-off extraction was not compared net by net. On the first routed
  layout, sign-off read setup 10.6 ps better than the route stage, which
  fits a lower capacitance.
- The router keeps half of the M7 length that the global route plans
  (24.5 mm of 46.8 mm) and moves the rest to M5, which is 50% more
  resistive. The bank paths were planned on M6 and M7, and were not traced
  through this move.
- In the second run the clock tree stage reads 69 ps more pessimistic than
  extraction. Its worst path runs through the slot 0 hasher of
  ``ogp_node_in``, whose launching flop is clocked 38 ps after the capturing
  one, and repair on the global routes mends it. Why this placement gave the
  tree that skew was not looked into.
- The placement estimate (one mixed wire value) was not refitted.

Against OpenRCX
===============

The figures above were measured against the router's own extraction. The
flow now extracts every routed layout with OpenRCX and the kit's rules, as
sign-off does, and the table and the estimate were refitted to it. The run
record Closure against the sign-off extraction gives the runs. Against
OpenRCX the old table put 47.2% of long nets within 10% with a median of
+7.76% (route-rcx). The refitted table and the router's forecast from the
kit's rules reached 60.3% to 64.7% with medians of -0.18% to +1.20% (closure-1
to closure-4), and the stage rule held in every run. The items under Not
checked above were taken up there.

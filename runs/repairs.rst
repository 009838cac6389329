=========================================
Release 1.5: repairs in both speed grades
=========================================

Release 1.5 mends four faults that release 1.4's RTL (``bcd94e8``) shares
with release 1.3's, and one gap in the layout checks. One RTL serves both
speed grades. This record gives each fault's cause and mend, the testbench
runs that failed on release 1.4's RTL and pass on release 1.5's, and the
layout trials that led to the signed-off layouts (section Layout).

Faults and mends
================

Context beats ahead of their point tile
---------------------------------------

The node input let a tile's first beat into the hashers once its set was
BUILDING, and the reorder buffer marked every slot without a lookup done as
the entry opened. A beat with no lookup (an empty mask, or every valid slot
at or above the level count) was therefore complete at once and left while
its set was still being built. Only beats with lookups waited for ACTIVE.

The reorder buffer now marks such slots done only when the window retires
the beat, and the window retires a beat only while its set is ACTIVE. The
mend costs no cycle for beats with lookups, because their lane returns come
after the retire.

Rate across node tiles
----------------------

A set was cleared only after its node tile released it, and the clear swept
all 256 addresses. The build of tile t+2 could start only after that, while
tile t+1 covered just its own lookups of about 110 cycles, so the context
stream stopped for 150 to 180 cycles before every second tile of 512 nodes.
The tile control now keeps a dirty flag for every group of four addresses
that the builder writes, and the sweep visits only those groups. A one-point
tile at level count 10 leaves at most ten groups, which clear in about 40
cycles. A full set still takes 256 cycles, as after a core reset.

First beat latency
------------------

The arbiter activated a tile only when its first beat held the oldest window
position, and the pulse and then the set state were registered before the
beat's nodes could request banks. A tile behind another also waited for that
tile's release. Tiles are now activated in order as soon as each set is
BUILT, without waiting for a beat, and both sets can be ACTIVE at once. Each
bank read carries the set of its node, and the bank enables only that set's
macro and steers the returned data by a registered copy of it. Each set is
released on its own.

Stream outputs at a fall of rst_n
---------------------------------

The top level ANDed ``node_ready``, ``pt_ready`` and ``ctx_valid`` with the
``rst_n`` pin, and ``hreadyout`` depended on ``hresetn`` through two gates,
so a fall of either reset switched an output at any instant. The gates are
gone. The three stream outputs come straight from their port registers, and
``hreadyout`` from an ``hclk`` register that samples ``hresetn`` as a timed
input. At power-up the stream outputs are unknown until the third ``clk``
edge with ``rst_n`` low, which the integration notes (Resets) turn into a
rule for the frame reader and the geometry coder.

ECO stage router violations
---------------------------

The routed layout check read ``router_violations`` only from the routing
stage. It now reads the count of the last stage that routed the checked
layout, and the timing ECO stage stops on a violation unless
``signoff/pending`` lists the routing row. ``tests/flow_bad`` holds a copy
with ECO violations, which the check fails.

Testbench runs
==============

The checks are added to every run, and the new cases are segments at the
end of the runs ``directed`` (tile order), ``tiles`` (rate across ten
tiles of 512 nodes), ``latency`` (first beats, cases A and B), ``core_reset``
and ``bus_reset`` (resets between clock edges), because the sign-off
command takes at most twelve runs. The figures are the same at 1.6 GHz and
at 1.375 GHz.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4's RTL (``bcd94e8``)
     - Release 1.5's RTL
   * - no context beat of node tile t before the last point beat of point tile t
     - fails in ``directed`` (tiles 0, 1 and 2) and in ``core_reset``
     - passes in every run
   * - ``tile_nodes_per_cycle``, at least 4.667
     - 2.542
     - 5.247
   * - ``first_latency_cycles``, at most 10
     - 16 (13 in case A)
     - 10
   * - ``latency_cycles``, at most 10
     - 10
     - 10
   * - stream outputs switch only at a ``clk`` edge, ``hreadyout`` only at an ``hclk`` edge
     - fails in ``core_reset``, ``registers``, ``directed`` and ``bus_reset``
     - passes in every run

Lines from the runs on release 1.4's RTL with release 1.5's testbench (the
simulator at 0.625 ns):

.. code-block:: text

   [4897] ERROR context beat of node tile 0 (mask 00) taken at clk edge 4898 before the last beat of point tile 0
   [5543] ERROR context beat of node tile 1 (mask 21) taken at clk edge 5544 before the last beat of point tile 1
   FIGURE tile_nodes_per_cycle 2.542
   [10157] ERROR tile_nodes_per_cycle 2.542 is below 4.667
   FIGURE first_latency_cycles 16
   [17141] ERROR first-beat latency 16 cycles is over 10
   [1205] ERROR node_ready 0 pt_ready 0 ctx_valid 0 changed 0.313 ns after the rising clk edge, at 754.380 ns (rst_n 0 hresetn 1)
   [3198] ERROR hreadyout 0 changed 0.600 ns after the rising hclk edge, at 2001.910 ns (rst_n 1 hresetn 1)

The window of the check of the stream ports in reset follows the new rule:
the first three ``clk`` edges that sample ``rst_n`` low may still transfer
beats, which the reset discards, and from the fourth edge the outputs must
be low. The ``hreadyout`` check now starts at the first ``hclk`` edge that
samples ``hresetn`` low, power-up included. Two bad copies of release 1.5's
RTL fail the narrowed windows (``node_ready`` reset one edge late, and
``hreadyout`` waiting for the synchronized reset).

The timing check of the mend is ``make check-reset-paths``. It reads the
release timing table and passes only when no path runs from ``rst_n`` or
``hresetn`` to an output of release 1.5 in either mode at any corner, and it
fails on release 1.4's rows.

Other runs on release 1.5's RTL: ``make four-state`` (600 samples, none
unknown), ``make four-state-bench`` 12 of 12, ``make power-up`` 32 of 32,
``make point-reset``, ``make point-first`` and ``make bank-state``, each
passing with its bad copies caught. ``make compare-beats`` is no longer part
of ``make signoff``: on release 1.5 it fails at the first line of every
trace, because the stream outputs are unknown at the first edges of
power-up, and the core takes beats at the first edges of a core reset, which
no earlier release does.

Layout
======

repair-place-1 (commit ``f0e1eee``, 1.6 GHz) placed the block with the
clear sweep's group search as a linear chain, which became the worst path:

.. code-block:: text

   Startpoint: u_tile_ctrl.g_set[0].state[1]$_DFF_P_
   Endpoint: u_tile_ctrl.group[0]$_DFFE_PP_
   ... 22 cells ...
   -21.5   slack (VIOLATED)

   place: setup WNS -21.5 ps, less the stage margin of 40 ps -61.5 ps
   place: 14952 of 69457 logic cells are SLVT (21.5%)

A group takes four cycles, so commit ``0421dd8`` searches in two levels of
eight and registers the choice a cycle ahead of its use. repair-layout-1
(``f47ab5f``) then ran the whole flow. Placement met its margin, and the
routed layout closed with no ECO repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - repair-place-1 setup at SS
     - repair-layout-1 setup at SS
     - repair-layout-1 hold at FF
   * - placement, after repair
     - -21.5 ps
     - +48.1 ps (+8.1 ps over the 40 ps margin)
     - +4.1 ps
   * - global route
     - -25.4 ps
     - +13.4 ps
     - +5.5 ps
   * - detailed route, OpenRCX
     -
     - +18.3 ps
     - +3.1 ps
   * - final
     -
     - +18.6 ps
     - +3.1 ps

The same flow at ``RELEASE=1.5`` (``7d1b168``) gave the same final figures.

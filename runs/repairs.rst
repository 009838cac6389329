=========================================
Release 1.5: repairs in both speed grades
=========================================

Release 1.5 mends three faults that release 1.4's RTL (``bcd94e8``) shares
with release 1.3's, the stream outputs' timing at a fall of ``rst_n``, and
one gap in the layout checks. One RTL serves both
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
``rst_n`` pin, so a fall of ``rst_n`` switched them at any instant. The
gates are gone, and the three outputs come straight from their port
registers. At power-up they are unknown until the third ``clk`` edge with
``rst_n`` low, which the integration notes (Resets) turn into a rule for the
frame reader and the geometry coder.

``hreadyout`` first moved to an ``hclk`` register that sampled ``hresetn``
as a timed input (``f0e1eee``). signoff-16 failed the crossings check on
it::

    FAIL  crossings    7 of 8 items passed, 167 s
        fail reset/rst_n: hresetn to u_bus_reset.reset_n_stage1: stage 1 of 2
        (u_bus_reset.reset_n_stage1) must feed one flip-flop of its own clock and
        nothing else, and feeds u_bus_reset.reset_n_stage2, u_regs.u_bus.ready,
        hresetn to u_regs.u_bus.ready: stage 1 of 2 (u_regs.u_bus.ready) must
        feed one flip-flop of its own clock and nothing else, and feeds hreadyout

The check is right that the register is an unsynchronized sample of a reset
that the design declares asynchronous. A register fed only by the
synchronized reset cannot hold the first transfer after a release, which
needs a wait state in the cycle after ``hresetn`` rises, and without the
``hresetn`` port at the output the bus side's data phase stays unknown
through a four-state power-up, because ``hready`` is fed back from
``hreadyout``. ``9c8dbd9`` therefore keeps release 1.4's two gates. They
switch ``hreadyout`` only while ``hresetn`` is low, or at a release while a
transfer addressed during the reset waits. A master that shares the bus
reset makes no such transfer, so with ``hresetn`` the reset of every master
on the bus, which the interface description (Resets) now requires, the path
reaches no master that is out of reset. The testbench's master in the
register-interface reset between edges shares the bus reset, and its edge
check skips changes of ``hreadyout`` while ``hresetn`` is low. This item is
open in the README.

signoff-16's views check also missed by 1.17 ps, functional SS setup 15.98
ps in the views against 14.81 ps in sign-off, against 1.0 ps allowed. That
layout held the ``hreadyout`` register and is no longer built.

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
   * - stream outputs switch only at a ``clk`` edge, ``hreadyout`` only at an ``hclk`` edge or while ``hresetn`` is low
     - fails in ``core_reset``, ``registers`` and ``directed`` (stream outputs)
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

The window of the check of the stream ports in reset follows the new rule:
the first three ``clk`` edges that sample ``rst_n`` low may still transfer
beats, which the reset discards, and from the fourth edge the outputs must
be low. A bad copy of release 1.5's RTL with ``node_ready`` reset one edge
late fails the narrowed window at ``clk`` edge 4.

The timing check of the mend is ``make check-reset-paths``. It reads the
release timing table and passes only when no path runs from ``rst_n`` to a
stream output of release 1.5 in either mode at any corner, and it fails on
release 1.4's rows::

    check_reset_paths: FAIL release 1.4 func ss: a timing path from rst_n to node_ready, pt_ready or ctx_valid, worst 17.2 arrival 942.8 at ctx_valid

Other runs on release 1.5's RTL at ``9c8dbd9``, in its working clone:
``make bench`` (lock, design and bench, 16 of 16 items), ``make
four-state`` (600 samples, none unknown), ``make four-state-bench`` 12 of
12, ``make power-up`` 32 of 32, ``make point-reset`` 13 of 13 runs and 2 of
2 cases, ``make point-first`` 13 of 13 runs and 3 of 3 cases and ``make
bank-state`` 12 of 12, each with its bad copies caught. ``make compare-beats`` is no longer part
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

After the revert of the ``hreadyout`` register (``9c8dbd9``) both grades
were laid out again by the whole flow, in signoff-17 and signoff-18. The
timing ECO stage repaired hold at 1.6 GHz (routed -7.3 ps at FF before it).

.. list-table::
   :header-rows: 1

   * - Layout
     - placement, after repair
     - final setup at SS (flow)
     - final hold at FF (flow)
     - sign-off setup at SS
     - sign-off hold at FF
   * - 1.6 GHz, signoff-17
     - +46.4 ps (+6.4 ps over the margin)
     - +11.0 ps
     - +5.4 ps
     - +0.9 ps (``pt_data`` into motion compensation)
     - +5.4 ps
   * - 1.375 GHz, signoff-18
     -
     - +15.7 ps
     - +1.1 ps
     - +16.1 ps
     - +1.0 ps

At 1.6 GHz the flow's own timing and sign-off's differ at SS by 10.1 ps,
and the cause was not traced. The point stream's input path meets its 240 ps
budget inside the block by 0.9 ps in sign-off, against +10.3 ps in release
1.4.

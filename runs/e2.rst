==============================
Stream ports closed in reset
==============================

Review point E2 of release 1.0 found that ``node_ready``, ``pt_ready`` and
``ctx_valid`` can accept a transfer while the core is in reset. The three
outputs come from port registers that the synchronized reset clears, and
those fall only at the third ``clk`` edge with ``rst_n`` low. At power-up the
first three edges see them unknown. In a reset in mid-traffic the same edges
see the values from before the reset, so a source that keeps valid high
hands over beats that the core reset then discards. Release 1.1 kept the RTL
and told the integrator to hold the sources off until edge 3.

The failing runs
================

The testbench of commit ``5600284`` reads the three outputs 10 ps before
every ``clk`` edge at which ``rst_n`` is low, power-up included, and counts
the beats that change hands there. ``make power-up`` also runs
``core_reset +offer_in_reset``, in which the sources hold valid high and the
context sink holds ``ctx_ready`` high at every such edge. On release 1.1's
RTL (``4a889bf``):

::

   four_state_bench: test=workload on .../rtl, log in .../test=workload.log
   [0] ERROR node_ready x pt_ready x ctx_valid x at clk edge 1 with rst_n low, reset power-up
   [49] ERROR reset power-up: 3 clk edges with a stream output not 0 and 0 beats transferred while rst_n was low
   four_state_bench: test=workload FAIL, BENCH FAIL in 0.6 s
   ...
   four_state_bench: 0 passed, 12 failed

   power_up: test=core_reset,offer_in_reset seed 8 FAIL (exit 0), log in .../test=core_reset,offer_in_reset_seed_8.log
   [0] ERROR node_ready 1 pt_ready 0 ctx_valid 1 at clk edge 1 with rst_n low, reset power-up
   [49] ERROR reset power-up: 2 clk edges with a stream output not 0 and 5 beats transferred while rst_n was low
   [1168] ERROR node_ready 0 pt_ready 0 ctx_valid 1 at clk edge 1169 with rst_n low, reset rst_n alone
   reset power-up: rst_n low at 49 clk edges, stream outputs not 0 at 2, beats transferred: 2 node, 1 point, 2 context
   reset rst_n alone: rst_n low at 13 clk edges, stream outputs not 0 at 3, beats transferred: 0 node, 1 point, 2 context
   ...
   power_up: 0 passed, 32 failed

Over the 16 seeds of ``core_reset +offer_in_reset``, 48 beats changed hands
at power-up with ``rst_n`` low (25 node, 11 point, 12 context) and 5 in each
seed's two core resets.

The fix
=======

Each output is now its port register ANDed with the ``rst_n`` port
(commit ``0245187``, ``rtl/ogp.v`` alone). The core still sees the ungated
values, so raw ``rst_n`` reaches no register but the first synchronizer
stage, and a beat that the core takes in at an edge with ``rst_n`` low is
discarded by the core reset that follows, as before. The port registers are
low before ``rst_n`` rises from any reset of three edges or more, so the
release is unchanged and the rising ``rst_n`` never switches the outputs,
which the testbench asserts at every release. Both constraint files bound
``rst_n`` to the three outputs to two ``clk`` periods with both port budgets
counted, and the paths have no hold check (section Bound of the reset
paths).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 (``4a889bf``)
     - Commit ``0245187``
   * - ``make four-state-bench``
     - 0 of 12 pass
     - 12 of 12 pass, 9.9 s
   * - ``make power-up``
     - 0 of 32 pass
     - 32 of 32 pass, 3.0 min
   * - ``make four-state``
     -
     - pass, 600 samples, none unknown
   * - ``make bench``
     -
     - pass, 12 runs, every figure as in signoff-10
   * - mutants, as ``make mutants`` with ``-j 4``
     -
     - 30 of 30 and 20 of 20 caught, 6.2 min
   * - ``make coverage``
     -
     - 99.8% of lines, 99.4% of branches, the same three branches as before
   * - Synthesis, cells
     - 59,332
     - 61,009
   * - Synthesis estimate of the clock
     - met by 0 ps
     - missed by 1 ps, at ``u_mc.ready_n`` to ``pt_ready``
   * - ``rst_n`` to ``node_ready`` and ``ctx_valid``, synthesized netlist
     -
     - +106.2 ps of 147 ps (ideal wires, SS)
   * - ``rst_n`` to ``pt_ready``, synthesized netlist
     -
     - +39.6 ps of 77 ps (ideal wires, SS)

The mutant draw has one mutant in the new gates, ``rst_n`` stuck at 1 in
``node_ready``'s, which ``config`` catches at power-up, where the mutant runs
start every register at 1. In a copy of the RTL with one gate taken out at a
time, the twelve runs in Verilator from zeros fail as follows: without ``node_ready``'s gate
``core_reset`` and ``registers`` fail (``node_ready 1`` at edges 2941 and
2729), without ``pt_ready``'s every run fails at power-up (``pt_ready 1`` at
edge 1, because its register holds the inverse and starts at 0), and
without ``ctx_valid``'s ``core_reset`` fails at its reset in mid-traffic.

The synthesized netlists come from the synthesis script on both RTLs with
the functional constraints. The path slacks were read with OpenSTA on the
new netlist with the slow libraries and ``constraints/ogp_func.sdc``, without
wires, so they only show that the gates fit. The output budgets leave
147 ps inside the block to ``node_ready`` and ``ctx_valid`` and 77 ps to
``pt_ready``, where the release 1.0 layout reaches ``pt_ready`` from its
register with +113.9 ps.

Synthesis of the new RTL also warns that in four-state runs of the
netlist from power-up the cells give an unknown at ``pt_ready`` and 38 other
points where the RTL has a value, with the unknown coming from the bus
side's reset synchronizer among others. Release 1.1's RTL gave no such
warning. The sign-off gate-level runs start from two-state values, so they
are not affected, and no four-state run of a netlist was made.

What was not run
================

The layout was not rebuilt, so there are no extracted slacks of the new
paths, no views with the new arcs and no sign-off run of the new RTL. The
pins of ``rst_n`` (middle of the west edge) and ``ctx_valid`` (east end of
the north edge) lie about 330 um apart, which the next layout must cover in
the 147 ps. An early sign-off or the exceptions check on release 1.1's
layout will find no path from ``rst_n`` to the three outputs, because that
layout has no gates there.

Bound of the reset paths
========================

The bound of one ``clk`` period, in which every edge that sees ``rst_n`` low
also sees the outputs low, was laid out in two trials on the fixed RTL with
the floorplan held at release 1.1's core. It leaves 77 ps inside the block
from the ``rst_n`` pin on the west edge to ``pt_ready`` at x = 20.1 um on the
north edge (input budget 290 ps, output budget 360 ps), and 147 ps for the
338 um to ``ctx_valid`` at the north-east corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``ctx_valid``
     - ``pt_ready``
     - ``node_ready``
     - Worst setup slack
   * - The flow as it stands, placement
     - -72.9 ps
     - -21.3 ps
     - -9.7 ps
     - -72.9 ps, with hash paths at -26 ps left unrepaired behind it
   * - The same, global route
     - -276.4 ps
     -
     -
     - -276.4 ps
   * - Port buffers taken off, the paths kept to M6 and M7, repair told
       that area counts little (placement)
     - -12.9 ps
     - -7.8 ps
     - +27.6 ps
     - -12.9 ps

In the best trial the path to ``pt_ready`` was two inverters and the AND
gate after the driver's 15.8 ps into the pin, 69 ps in all, and the path to
``ctx_valid`` six inverters and the gate. The repair aims at the worst end,
so a reset path that cannot close also leaves the rest of the design
unrepaired. The constraints therefore bound these paths to two ``clk``
periods, as for ``hresetn`` to ``hreadyout``. At power-up the outputs are
low from time zero, but in a reset in mid-traffic the first edge after the
fall can still see them high, and a source that keeps offering can lose the
beat taken there. The trials ran on scratch copies of the placement script
and are not part of the flow.

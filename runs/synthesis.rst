=========================
First full synthesis
=========================

This run synthesized the complete RTL at commit ``d5fa19f`` (the first commit
with the top module and every unit) and set the lane count. You can repeat it
with ``make synth``, and with ``make synth LANES=N`` for another lane count.
Synthesis runs at the slow corner (SS, 0.63 V, 100 C) against the functional
constraints, with every RTL register kept under its own name and polarity.

Counts by unit
==============

The unit counts come from a second run that keeps each unit apart, so they
add up to a few percent more than the flat netlist that layout takes.

.. list-table:: Cells at six lanes
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Plan
   * - ``ogp_builder``
     - 1
     - 20,411
     - 14,000
   * - ``ogp_node_in``
     - 1
     - 8,846
     - 10,000
   * - ``ogp_mc``
     - 1
     - 7,615
     - 10,000
   * - ``ogp_reorder``
     - 1
     - 6,738
     - 8,000
   * - ``ogp_arbiter``
     - 1
     - 4,764
     - 4,000
   * - ``ogp_regs``
     - 1
     - 2,970
     - 5,000
   * - ``ogp_context``
     - 1
     - 2,525
     - 6,000
   * - ``ogp_bank``
     - 8
     - 2,337
     - 6,400
   * - ``ogp_lane``
     - 6
     - 1,676
     - 21,000
   * - ``ogp_tile_ctrl``
     - 1
     - 1,310
     - 2,500
   * - ``ogp_stage``
     - 1
     - 990
     - 1,000
   * - reset synchronizers and top level
     - 
     - 33
     - 
   * - all, units kept apart
     - 
     - 60,215
     - 87,900
   * - flat netlist
     - 
     - 57,267
     - 

The flat netlist has 12,240 registers and 18 macros. Of its cells, 8.8% are
SLVT, against the limit of 35%, and the rest LVT but for the six RVT clock
gates that the RTL instantiates. Every flop is a DFFHQN, whose output is the
complement, so about a sixth of the cells are inverters behind flops that no
gate absorbed.

Lane count
==========

.. list-table:: Flat netlist by lane count
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - SLVT
     - Estimated slack (ps)
   * - 3
     - 54,930
     - 11,958
     - 11.3%
     - -38
   * - 4
     - 56,382
     - 12,052
     - 9.2%
     - -26
   * - 5
     - 57,571
     - 12,146
     - 11.0%
     - -39
   * - 6
     - 57,267
     - 12,240
     - 8.8%
     - -25
   * - 7
     - 61,092
     - 12,699
     - 10.3%
     - -38

The whole range spans only 6,000 cells, because a lane is about 280 cells
where the plan counted 3,500. In the RTL a lane selects among ``9 - LANES``
neighbouring banks (three at six lanes) instead of all eight, and the arbiter
holds the granted requests. Seven lanes come nearest
the 87,000 instances of the estimate, with 61,092, so the plan's rule sets
``LANES`` to 7. The block is then about 30% under the estimate, well inside
the sign-off size limit of 261,000 cells. Note that seven lanes bring the
three-beat window and its wider arbitration, which the sustained-rate and
latency runs must cover at that count. The floorplan was sized for 87,000
instances at 62% utilization and should be sized again from this netlist's
area (20,700 um2 with the macros at seven lanes).

Timing
======

The estimate of the layout misses the 727 ps clock by 25 ps at six lanes. The
worst paths are:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - core reset synchronizer, through gates, to ``pt_ready``
     - -25
   * - hash rounds 2 and 3 in ``ogp_node_in`` (``g_slot[3].u_hash``)
     - -18
   * - tile number to hash rounds 0 and 1 in ``ogp_node_in``
     - -8
   * - first to second multiplier stage in ``ogp_mc`` (``s1_point`` to ``s2_low``)
     - -7
   * - core reset synchronizer to ``node_ready`` and ``ctx_valid``
     - -3

The reset paths start at the second stage of the core reset synchronizer,
whose net reaches every flop with a synchronous reset, and end at an output
with 290 or 360 ps outside the block. A register of its own for the reset of
the three ready and valid outputs would take these paths off the reset net.
The hash paths carry two Feistel rounds between registers and move by about
20 ps with the draw of the build, so they are the paths to watch at placement.

Medium effort gave 58,936 cells and a miss of 40 ps, high effort 57,267 cells
and 25 ps, so the script uses high effort (about a minute with the count run).
Allowing the kit's full adder cell gave 1.3% fewer cells and no better slack,
so it stays barred.

Checks on this netlist
======================

The equivalence of the netlist with the RTL was proved in 15 s
(``make equiv``). Sign-off's early run on the netlist passed its constraint
checks (sdc, constrained, exceptions). On a database made from the netlist
without placement, sign-off's rtl check matched every register (147 of 38,562
compare points, in the multipliers of ``ogp_mc``, rest on random cycles
instead of a proof), crossings passed with every crossing listed, and
structure failed only on the scan ports, which stay unconnected until the
chains are stitched.

The first routed layout of this netlist gave a final netlist that was proved
equal to the synthesized netlist in 5 s, register by register, with scan held
off. A direct proof of that final netlist against the RTL ended undecided
(exit 2) after ten minutes, and had not ended after 28 minutes with the
resets named, so the final netlist is proved against the synthesized one.

Follow-up
=========

After this run the RTL took seven lanes as the top's default (``80a8660``),
drove ``pt_ready``, ``node_ready`` and ``ctx_valid`` from registers of their
own (``b31ae1e``, ``4343e74``), and reset the rest of the core from a register
copy of the synchronized reset one cycle later.

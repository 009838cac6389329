=======================
First routed layout
=======================

This run took the first placed database of the full design (six lanes,
57,267 synthesized cells, placed by ``make place``) through the clock tree,
routing, the timing ECO and the finishing stage. You can repeat it with
``make cts route eco finish views figures``. Every stage ran on eight threads
and times setup at SS and hold at FF, both from the functional constraints.

Clock tree
==========

The tree builder reached 11,341 sinks of ``clk`` and 899 of ``hclk`` with the
18 macros taken off the net. Each macro then got a leaf buffer of its own, fed
from the parent net of the nearest leaf and sized against the lane flops. The
macros' clock landed within 6.2 ps of the lane flops' mean at both corners
before routing, and within 5.1 ps after extraction:

.. list-table::
   :header-rows: 1

   * - Macro
     - Buffer
     - SS (ps)
     - FF (ps)
   * - ``g_bank[7].u_bank.g_set[1]``
     - BUFx12f
     - +4.5
     - +6.2
   * - ``g_bank[5].u_bank.g_set[0]``
     - BUFx8
     - -4.0
     - -4.9
   * - ``g_bank[6].u_bank.g_set[1]``
     - BUFx12f
     - +2.9
     - +4.7

Before repair, setup missed by 36 ps at SS over 5,548 ends, every one of them
a scan enable. ``scan_en`` is timed against ``hclk`` as well as ``clk``, so
once the tree is built its 290 ps budget starts after the ``hclk`` latency
(143 ps), and the crossing bound of one ``clk`` period then covers the whole
17-level ``scan_en`` buffer tree::

    Startpoint: scan_en (input port clocked by hclk)
    Endpoint: g_lane[2].u_lane.address[3]$_DFF_P_ (SE)
      290.0  432.8 v input external delay
      ...
      727.0  727.0   max_delay
                       -29.1   slack (VIOLATED)

Repair after the tree left this at -29 ps. Repair on the global routes took it
to +7 ps, so it did not block routing, but the bound deserves a look in the
constraints. Every ``clk`` to ``clk`` path met (+0.7 ps).

Hold repair kept 1,449 nets from the arbitration registers to the macro
address and enable pins free of buffers. It left four scan inputs of arbiter
flops at -4.6 ps, because their nets also feed the arbitration. The script
then put a delay cell right at each of those scan inputs, and no cell joined
the arbitration-to-address path.

Routing
=======

Global routing on the full track capacity overflowed nowhere. The tightest
spot was the channel beside bank 4 at (168.7, 49.0) um, at 122% of what
detailed routing can fill. With the layers derated (M2 by 10%, the rest by 5%,
M6 over the macro row not at all), the router counted 5 gcell edges over the
derated capacity, and 13 after repair, all with free tracks. Any derate at all
left a few such edges, whatever the values, so the judgement of overflow is
made on the full capacity.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
   * - placement
     - +53.3
     - 0
     - +3.6
   * - clock tree, before repair
     - -36.2
     - -75,887
     - -21.9
   * - clock tree
     - -29.1
     - -61,198
     - +5.4
   * - global route, before repair
     - -19.7
     - -3,481
     - -4.2
   * - global route
     - +6.6
     - 0
     - +7.5
   * - routed, extracted
     - +4.3
     - 0
     - +7.7

Detailed routing ended with no violation and no antenna fault, with 554,696 um
of wire and 795,204 vias. The whole routing stage took 34 s and 2.5 GB. The
worst routed path runs from ``u_builder.seed[0]`` through a hash round to
``u_builder.key_slot[2].u_hash.right2_q[1]``. With nothing missed, the ECO
stage kept the routed database as it was.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - SLVT share
     - 16.7% of 70,749 cells
     - at most 35%
   * - macros' clock from the lane flops
     - 5.1 ps
     - at most 15 ps
   * - long nets within 10% of extraction
     - 55.6% of 7,952
     - at least 90%
   * - median capacitance difference
     - +0.8%
     - within 3%
   * - placement WNS less margin, over extracted
     - 4.0 ps
     - at most 15 ps
   * - clock tree WNS less margin, over extracted
     - -53.4 ps
     - at most 15 ps
   * - global route WNS less margin, over extracted
     - -2.8 ps
     - at most 15 ps

The share of long nets within 10% misses. Fitting the per-layer R and C to
this extraction (``flow/fit_rc.py``) still leaves a median error of 14% in
capacitance, even with the routed lengths of each layer, so the spread comes
from the neighbours of each wire and not from the per-layer values.

Sign-off
========

A partial sign-off run on this layout (``--only slack,clocks,electrical,
routing,placement,macros``) passed placement, macros, electrical, slack in
both modes at every corner, clocks and routing. Their rows in the pending
list can go. Its own extraction read setup 10.6 ps better than the routing
stage's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Routing stage
   * - setup slack, func, SS
     - +14.9 ps
     - +4.3 ps
   * - hold slack, func, FF
     - +6.2 ps
     - +6.2 ps

Sign-off measured a clock latency of 225 ps, a skew of 26.3 ps, 7.3 ps of
skew at the port registers and 26.1 ps of clock slew at the registers.

A second partial run (``--only drc,lvs,grid,antenna``) passed LVS, the grid
and the antenna check, which has no rules on this kit. The net trace of LVS
found every wire and via of the database in the GDS, so the merge of the kit's
cell layouts by KLayout holds. DRC failed on one rule that stock blocks do not
break::

    fail rule/M7.W.2: 1237 of 'Max. horizontal width of M7 : 640nm' at
    (191.05, 97.20) in ogp, (189.69, 97.47) in ogp, (191.05, 97.74) in ogp

The markers lie under the M9 pairs over the channels, one every rail pitch.
The via stacks that join the 0.8 um M9 straps to the M2 rails leave M7 pads
as wide as the strap, over the 0.64 um limit, so the fix belongs in the power
grid (narrower M9 straps, or stacks held to the limit on M7). Power and IR
drop were not run on this layout.

====================================
Functional ECO for release 1.1
====================================

Release 1.1 is release 1.0's routed layout with one functional change at the
register interface: ``hreadyout`` is now high whenever ``hresetn`` is low,
from power-up. The change was made by an engineering change order on the
released final database, not by a new layout.

The defect
==========

In release 1.0 the bus side drove ``hreadyout`` as ``!(data_phase &&
bus_reset)``. Neither the data phase nor the two reset synchronizer stages
have a reset, so they power up at any value. With the data phase at 1, the
synchronizer already asserting ``bus_reset`` and ``hready`` fed back from
``hreadyout`` (one slave on the bus), the data phase held itself until its
wait counter reached 3, and ``hreadyout`` stayed low for up to four ``hclk``
cycles while ``hresetn`` was low. The AHB-Lite protocol and the interface
description both ask for ``hreadyout`` high in reset.

The failing runs were written before the fix and fail on release 1.0's RTL
(``c186fd2``, or this checkout's RTL with ``eco/release-1.0.patch``
applied):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Release 1.1
   * - ``make four-state-bench``, all twelve testbench runs in the four-state
       simulator, with ``hreadyout`` checked from time zero
     - all twelve fail at time zero, ``hreadyout`` unknown while ``hresetn``
       is low
     - all twelve pass
   * - ``make power-up``, the ``registers`` run from random register values in
       two states, 16 seeds
     - seeds 4, 5, 6, 9, 10 and 15 fail at time zero, ``hreadyout`` low while
       ``hresetn`` is low
     - all 16 pass

The fix
=======

``hreadyout`` is ``!(data_phase && bus_reset && hresetn)`` (commit
``17506f7``). It is high as soon as the port is low, without a clock edge. A
transfer whose address phase arrives after ``hresetn`` rises, while the
synchronized reset still holds, still gets wait states (``test=bus_reset``).
The new path from ``hresetn`` to ``hreadyout`` is bounded to two ``hclk``
periods in both modes with both port budgets counted, which leaves one period
inside the block. Only the falling ``hresetn`` switches the path, and the
testbench asserts at every release that the rising one does not.

The ECO stage
=============

``flow/functional_eco.tcl`` (``make eco``) reads release 1.0's final database,
which ``make release-1.0`` rebuilds from the reverse patch in its own folder.
It finds the ready output's buffer and the buffered ``hresetn`` from the ports,
and checks that the ready logic starts at ``u_regs.u_bus.data_phase`` and
``u_bus_reset.reset_n_stage2`` and nowhere else. It then adds an inverter on
the buffered ``hresetn`` and an OR gate ahead of the ready buffer. Every cell
of the release is locked while the new gates are legalized into sites freed
from the fill beside the buffer. The fill is put back wherever the gates did
not land, and only the four nets whose pins changed are unrouted before the
router runs.

.. list-table::
   :header-rows: 1

   * - Change
     - Cell or net
   * - added
     - ``eco_hresetn_inverter`` (``INVx1_ASAP7_75t_R``) at 2.538, 72.090 um
   * - added
     - ``eco_hreadyout_or`` (``OR2x2_ASAP7_75t_R``) at 2.700, 72.090 um
   * - rewired
     - ``output10724/A``, the ready buffer's input, from ``net10724`` to
       ``eco_hreadyout``
   * - fill replaced
     - ``FILLER_259_7`` under the new gates, its gap filled again by
       ``ECO_FILLER_259_16``
   * - rerouted
     - ``net10724`` (ready logic), ``net9797`` (buffered ``hresetn``),
       ``eco_hresetn_low`` and ``eco_hreadyout``

No cell of the release was moved, resized or removed, apart from the one fill
cell. The stage took 41 seconds, 36 of them in detailed routing, with no router
violation and no net over the antenna rules.

.. image:: images/eco_area.png

The picture, drawn by ``make eco-picture`` in signoff-9, shows the changed
area at the west edge, 12 by 12 um, with only
the wires of the two ports and of the four rerouted nets drawn. The
``hreadyout`` pin (red, M6) enters at 72.3 um and the ``hresetn`` pin at
70.2 um.

Timing before and after
=======================

``make eco-timing`` times both final layouts with their OpenRCX extraction in
every mode and corner, one session each, as sign-off does. The figures are
from run eco-1 (commit ``e1997af``), in ps, and signoff-9 (commit
``b38aad1``) gave every one of them again.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
     - ``hresetn`` to ``hreadyout``, 1.1
   * - func, SS
     - +14.2
     - +14.2
     - +19.4
     - +19.4
     - +1,728.5 (arrival 1,271.5)
   * - func, TT
     - +129.2
     - +129.2
     - +12.8
     - +12.8
     - +1,812.2
   * - func, FF
     - +177.0
     - +177.0
     - +4.4
     - +4.4
     - +1,859.1
   * - shift, SS
     - +6,479.2
     - +6,479.2
     - +19.4
     - +19.4
     - +13,729.2
   * - shift, TT
     - +6,620.7
     - +6,620.7
     - +12.8
     - +12.8
     - +13,812.2
   * - shift, FF
     - +6,699.1
     - +6,699.1
     - +4.3
     - +4.3
     - +13,858.7

No endpoint misses in either release, so the stage repaired nothing. The
target fails if the ECO leaves a miss in any mode or corner. The new path
arrives 271.5 ps after its 1 ns input budget at SS, so a bound of one
``hclk`` period would miss by that much.

Equivalence and the frozen check
================================

``make equiv`` proves the new RTL's synthesized netlist equal to the RTL, and
``make equiv-final`` proves the ECO's final netlist equal to that netlist with
scan held off (run eco-1). A trial of the sign-off command's ``frozen``,
``crossings``, ``equiv`` and ``slack`` checks on the stage's first result
passed, with 2 cells added, none removed, resized or moved, and 9 nets
rerouted, the router having moved five neighbours in that trial. It counted
the replaced fill cell neither as removed nor as added. In signoff-9 the
same check on the committed stage gave 2 cells added, none removed, resized
or moved, and 4 nets rerouted, with all six kept items unchanged::

    PASS  frozen       6 of 6 items passed, 456 s

``runs/signoff.rst`` (section signoff-9, signoff-10 and release-2) holds the
release runs.

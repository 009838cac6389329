===========================================
Seven lanes: placement, routing, sign-off
===========================================

These runs took the seven-lane RTL (the lane count that comes nearest the
planned 87,000 instances, see the synthesis record) from synthesis to the
final layout and through the first whole sign-off run. They ran in
``build/layout`` of the working tree with ``make synth floorplan place picture``
(place-2, commit ``18ee0e5``), then ``make floorplan place cts route eco finish
views figures`` (route-2, flow files as committed in ``49fe3f7``), and
``signoff run signoff/ogp.toml`` on route-2 (signoff-1).

Placement
=========

The floorplan kept the plan's outline: a 266.44 x 133.11 um core at 62.1%
utilization, 848 north pins at a 0.315 um pitch on M5 and M7, and the macro
row with 10 um channels. Placement met the clock with room to spare, and the
global route had no overflow::

    place: setup WNS -83.4 ps before timing repair
    place: setup WNS 54.6 ps, less the stage margin of 45 ps 9.6 ps
    place: 11005 of 68105 logic cells are SLVT (16.2%)
    place: setup WNS 48.2 ps on global routes
    [INFO GRT-9011] Tightest area (102.6, 47.9) (104.9, 50.2) um: 119% of what
    detailed routing can fill; 1.3% of the die is above 100%.

The worst paths after repair are hash rounds and the ``scan_en`` tree, which
the flow times against both clocks. Sign-off holds ``scan_en`` at 0 in the
functional mode, so that tree is timed only in the shift mode there.

Routing
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
   * - placement
     - +52.3
     - 0
     - +3.7
   * - clock tree
     - -14.6
     - -6,886
     - +5.1
   * - global route
     - +5.9
     - 0
     - +6.3
   * - routed, extracted
     - +7.0
     - 0
     - +6.1

Detailed routing ended with no router violation and no antenna fault. The
macros' clock landed within 4.8 ps of the lane flops, and 14.9% of the cells
are SLVT.

First whole sign-off run
========================

The run took 24 minutes. Its figures: setup slack +13.5 ps at SS and hold
slack +5.5 ps at FF in the functional mode, +6.42 ns setup in shift, clock
latency 239 ps with 17.7 ps of skew and 5.1 ps at the port registers, clock
slew 25.6 ps, 99.8% of lines and 99.2% of branches covered, 29 of 30 and 19
of 20 mutants caught. It passed placement, macros, grid, routing, antenna,
LVS, corners, slack, clocks, sdc, constrained, size, bench, coverage, goals
and mutants, but failed on rows of the pending list that no longer failed,
and left these open::

    OPEN  rtl  error run: yosys exited with 1: .../layout/final.v:296166: ERROR:
          Cannot add cell `\macro_clock_0' because a signal with the same name
          was already created
    OPEN  electrical  fail port_buffers: 6 ports meet logic with no buffer or
          pad between: hwdata[10], hwdata[12], hwdata[1], hwdata[2], hwdata[9]
          and 1 more
    OPEN  drc  fail rule/M5.W.3: 2283 of 'M5 horizontal width may not be an
          even integer multiple of its minimum width' at (192.53, 106.08)

The netlist failure also stopped equiv, structure, crossings, gatesim, power
and IR, and the 18 nets named ``macro_clock_N`` showed no parasitics.

Causes and fixes
----------------

* The clock tree stage gave each macro's leaf buffer and its net the same
  name, which the netlist reader refuses. The buffers are now named
  ``macro_clock_buffer_N`` (``26a55f9``).
* Timing repair had moved loads onto six ``hwdata`` port nets, so those ports
  drove logic cells directly. The nets between the ports and their buffers
  are now held untouched after the ports are buffered (``31862c7``).
* The M9 straps over the channels were 0.6 um, chosen to clear the M7 width
  rule that the 0.8 um straps of the six-lane run broke. Their via stacks left
  0.48 um pads on M5, an even multiple of the 24 nm minimum width. The straps
  are now 0.4 um, like those over the macros, whose stacks leave legal pads
  on every layer (``31862c7``).

Not checked in these runs: power and IR drop (stopped by the netlist), and
the capacitance correlation, which missed (54.8% of long nets within 10% of
extraction against 90%, median +1.7%).

=================
Hand-off views
=================

Run views-1 built the hand-off views of the signoff-5 layout (commit
``3fc9fdb``) with ``make views`` at commit ``bdf1575``, on a copy of that
layout and its sign-off extraction, and ran ``make check-views`` on them. The
sign-off figures it compares with are those of signoff-5.

What was built
==============

``make views`` took 45 s from the final layout and its SPEF: the two resolved
SDC files and six Liberty views, each in a session of its own. The GDS, both
netlists and the abstract come from the finish stage. The 18 macro instances
in the GDS point to two cells, ``fakeram_256x64`` and ``fakeram7_128x64``,
that hold no shape at all, not even their pins, because the kit ships no
layout for them. The finish stage's message calls them black boxes drawn as
their pins, which they are not.

Causes and fixes
================

Hold at FF. The timing that the extraction step prints for the final
layout reads hold at FF as +4.7 ps, against sign-off's +5.5 ps, with setup at
SS equal (+19.3 ps). That step reads the SPEF once for both corners. Read
into each corner, or with one corner a session, OpenSTA gives +5.527 ps,
equal to sign-off. The other
settings of sign-off's timing sessions (on-chip variation, recovery and
removal checks, inferred clock gating checks) are OpenSTA's defaults and
change nothing here. The constraints are resolved with the SPEF read into
each of the three corners.

Shift mode. With the kit's libraries as installed, OpenSTA passes no rising
edge through the ICG cells while ``scan_en`` holds their SE at 1, because
their clock arc is conditioned on ENA and SE. The registers behind the six
clock gates then go untimed, and the hand-off SDC's ``hclk`` reference
register, one of them, has no rising arrival::

    check_view_sdc: FAIL shift setup at ss: 6625.48 ps against sign-off's 6429.29 ps, +196.19 ps apart
    view_timing: no rising arrival of hclk at u_regs.u_bus.push_hold_q[42]$_DFF_P_/CLK in: (hclk v) r ---:--- f 5097.2080:5116.7192

The timing checks now read copies of the sequential libraries without that
condition on the ICG timing arcs (240 arcs a corner), and shift setup at SS
comes within 0.53 ps of sign-off.

Liberty views. Written with the layout tool's default, which times the inputs
of a gate that carry one signal as switching together, the SS view read the
AHB-Lite setup 6.04 ps and the context stream's hold 5.22 ps worse than flat
timing. The tool timed single arcs of ``OA332x1`` up to 7.5 ps slower and of
``AO32x1`` 4.9 ps faster than OpenSTA. With the inputs timed one by one, as
OpenSTA times them, every group is within 2.0 ps.

Abstract. The stock abstract obstructed M8 and M9 over the whole die and gave
the supplies their M9 straps alone, so the chip grid could not reach the
block. The abstract is now written from the database: 978 signal pins as in
the DEF, VDD and VSS with every shape they have on M8 and M9 (3,846 and 3,838
rectangles on M8, 20 straps each on M9), and obstructions over the die on M1
to M7 only.

Checks
======

The abstract check reads the final DEF and the LEF::

    check_abstract: PASS signal pins: 978 pins in the layout, 0 differ in name, direction, layer, position or edge
    check_abstract:   424 on the north edge on M5, 424 on the north edge on M7, 65 on the west edge on M4, 65 on the west edge on M6
    check_abstract: PASS supply VDD shapes: 3886 pin and strap shapes of the layout (3846 on M8, 40 on M9), 0 not in the abstract
    check_abstract: PASS obstruction M7: 1 rectangles, covering the die
    check_abstract: PASS, 17 checks

The constraints check reads each mode's SDC alone with the netlist and SPEF
in ``sta``::

    check_view_sdc: func   ss     setup       19.31         19.31      +0.00  PASS
    check_view_sdc: func   ff     hold         5.53          5.53      +0.00  PASS
    check_view_sdc: shift  ss     setup     6429.82       6429.29      +0.53  PASS
    check_view_sdc: shift  ff     hold         5.53          5.53      +0.00  PASS

The Liberty check times the flat block and a test top that holds the block's
view, both with every port delay counted from the clock port plus the mean
clock arrival at the SDC's reference register (clk 226.0 ps, hclk 104.0 ps at
SS). The table gives the worst difference of each mode over the three corners
and both checks, with the view's slack less the flat one.

.. list-table::
   :header-rows: 1

   * - Group
     - func (ps)
     - shift (ps)
     - Tolerance (ps)
   * - node stream
     - -0.21
     - -0.21
     - 3
   * - context stream
     - -0.55
     - -0.55
     - 3
   * - point stream
     - +0.20 and -0.19
     - +0.20 and -0.19
     - 3
   * - AHB-Lite
     - -0.51
     - -0.51
     - 3
   * - scan
     - +2.00 (hold at TT)
     - +2.00 (hold at TT)
     - 3
   * - resets, not judged
     - +133.3 to +211.5
     - +133.3 to +211.5
     -

The reset ports are bounded by ``set_max_delay -ignore_clock_latency``. The
view turns that bound into a setup arc against the clock port, which credits
the clock latency to the synchronizer, so the test top reads them 133 to 212
ps better than the flat block. The check reports them and does not judge
them. The func and shift views differ by at most 0.02 ps in any value,
because ``scan_en`` is constant in both and the timer checks both D and SI
of the scan flops in either mode.

Sign-off counts a port delay from the reference register's arrival with the
5% derates on its tree, the late arrival for setup and the early one for
hold, and credits back the part of the tree that the capturing register
shares. Counted from the mean instead, the node stream reads 80.03 ps of
setup at SS where sign-off's convention gives 62.48 ps, half the spread of the
reference register's arrival (208.5 to 243.6 ps).

Each check was seen to fail on bad views (``tests/views_bad/run.py``)::

    views_bad: saw check_abstract: FAIL signal pins: 978 pins in the layout, 2 differ in name, direction, layer, position or edge
    views_bad: saw check_abstract: FAIL supply VSS layers: GROUND on M9, M8 and M9 expected
    views_bad: saw check_view_sdc: FAIL func: .../ogp_func.sdc line 1 needs a file or helper outside the views: source /opt/signoff/sdc.tcl
    views_bad: saw check_view_sdc: FAIL func setup at ss: 55.16 ps against sign-off's 19.31 ps, +35.84 ps apart, more than 1.0 ps
    views_bad: saw check_view_liberty: FAIL func context setup at ss: 65.80 ps through the view against 92.60 ps flat, -26.80 ps apart, more than 3.0 ps
    3 passed, 0 failed

``make check-views`` took 9 minutes.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold at FF, func, OpenSTA against sign-off's +5.53 ps
     - +4.68 ps, SPEF read once for both corners
     - +5.53 ps
   * - setup at SS, shift, against sign-off's +6429.29 ps
     - +6625.48 ps, ICG arcs conditioned
     - +6429.82 ps
   * - worst port group difference, Liberty against flat
     - -6.04 ps (AHB-Lite setup at SS)
     - +2.00 ps (scan hold at TT)
   * - supply pins of the abstract
     - M9 only, M8 and M9 obstructed
     - M8 and M9, M1 to M7 obstructed

Not checked
===========

- The via landings of the supply nets are compared only where they are M8 or
  M9 wiring of the DEF. The check does not read the DEF's via definitions.
- The GDS was not checked beyond its macro cells. DRC and LVS of it are
  sign-off's.
- The netlist with supply connections was not simulated or compared with the
  layout.
- The constraints were compared with sign-off at SS for setup and FF for hold
  only. TT and the other checks of each corner were not compared.
- The reset ports' timing through the Liberty views, as above.

Clean rebuild
=============

``make synth floorplan place cts route eco finish views`` from an empty
build folder at commit ``bdf1575`` took 7 min 28 s. It gave the signoff-5
DEF byte for byte (SHA-256 ``e517b36b...``), a SPEF equal to sign-off's but
for its date, and the same abstract and SDC files as views-1. ``make
check-views`` on the rebuilt views, against the signoff-5 report, printed
the same figures as views-1 in 9 min 45 s, so the figures above hold for
the rebuilt layout too.

views-2: the views of signoff-6 and signoff-7
=============================================

``make signoff`` on a clean checkout of ``774381a`` (run signoff-7, the
layout of signoff-6) built every view in its own session a mode and corner
and ran ``make check-views`` against that run's sign-off report. All three
checks passed, and ``tests/views_bad`` saw each fail on its bad copy::

    check_abstract: PASS signal pins: 978 pins in the layout, 0 differ in name, direction, layer, position or edge
    check_abstract: PASS, 17 checks
    check_view_sdc: mode   corner check   views (ps)  sign-off (ps)  difference
    check_view_sdc: func   ss     setup       14.20         14.20      +0.00  PASS
    check_view_sdc: func   ff     hold         4.54          4.38      +0.17  PASS
    check_view_sdc: shift  ss     setup     6479.38       6479.88      -0.50  PASS
    check_view_sdc: shift  ff     hold         4.54          4.38      +0.17  PASS
    check_view_liberty: func   ss     node     setup      103.64      103.90       +0.25  PASS
    check_view_liberty: func   ss     bus      setup      469.37      468.32       -1.05  PASS
    check_view_liberty: func   ff     bus      hold        12.18       11.79       -0.39  PASS
    check_view_liberty: func   ss     reset    setup      109.19      310.87     +201.69  not judged
    check_view_liberty: PASS, 60 group slacks within 3.0 ps of flat timing
    views_bad: 3 passed, 0 failed

The largest Liberty difference is the bus group's setup at SS, 1.05 ps. The
reset groups stay unjudged for the reason given above. In flat timing with
the view SDC, ``clk`` reaches its reference register at 202.98 to 237.74 ps
at SS and ``hclk`` its own at 95.98 to 115.99 ps.

======================================
Release 1.2: the new base and its runs
======================================

Release 1.2 is release 1.1's RTL with the stream outputs gated by ``rst_n``
(run record Stream ports closed in reset), laid out again by the whole flow
with the spare cells of the plan (run record Spare cells), inside release
1.1's outline, core and pins. The floorplan stage now holds the core at
release 1.1's 493 rows of 4,934 sites instead of sizing it from the netlist.
Every run below used eight threads for the layout stages.

Trials before the release
=========================

Three layouts of this checkout's flow decided the release's constraints and
settings. None is a release.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and settings
     - Placement setup / hold (FF)
     - Global route setup / hold
     - Routed setup (SS) / hold (FF)
     - Outcome
   * - held-1
     - release 1.1's netlist (59,332 cells), core held, no spares
       (``893b604``)
     - +25.4 / +2.9 ps
     - +7.2 / +5.8 ps
     - +7.3 / +5.2 ps
     - the floorplan hold and the release 1.2 make rules work through
       ``make early check-floorplan check-flow`` (28 minutes)
   * - e2-bound-1
     - the gated RTL (61,009 cells), ``rst_n`` to the stream outputs
       bounded by one ``clk`` period, no spares (``fc78b08``)
     - -72.9 ps
     - -276.4 ps
     - not reached
     - stopped after global route, the reset paths could not close
   * - release-1.2-1
     - the gated RTL (58,941 cells), the reset paths bounded by two
       periods, spares (``aed2a06``)
     - +45.7 / +2.9 ps
     - +11.1 / +5.9 ps
     - +12.9 / +3.5 ps
     - closed, the layout of the release

In e2-bound-1 the worst paths at placement ran from ``rst_n`` to
``ctx_valid`` (-72.9 ps) and ``pt_ready`` (-21.3 ps), and the repair, which
aims at the worst end, left hash paths of the node input and the builder
at -26 ps behind them. At global route the router put the reset nets on
the lower layers and the path to ``ctx_valid`` fell to -276.4 ps. Three
placement trials with the reset nets kept to M6 and M7 and without port
buffers came no closer than -12.9 ps, so the constraints now bound these
paths by two ``clk`` periods, as ``hresetn`` to ``hreadyout`` is bound
(run record Stream ports closed in reset, section Bound of the reset paths).

Layout of release 1.2
=====================

release-1.2-1 ran ``make early check-floorplan check-spares check-flow`` in
the development build at ``aed2a06``. Synthesis gave 58,941 cells with an
estimated miss of 7 ps on the path from ``u_mc.ready_n`` through the new
gate to ``pt_ready``, which the layout met. The stage logs read::

    place: setup WNS -67.3 ps before timing repair
    place: setup WNS 48.7 ps, less the stage margin of 40 ps 8.7 ps
    spares: 118 groups of 13 cells, 160.0 um2, 0 grid points without a legal place
    route: no global route overflow on the full track capacity
    route: 7 gcell edges over the derated capacity after repair
    global_route: setup_ss worst slack 11.1 ps, total negative 0.0 ps
    global_route: hold_ff worst slack 5.9 ps, total negative 0.0 ps
    route: 0 router violations, 0 nets over the antenna rules
    route: 1534 spare cells stand as placed
    eco: routed slack 12.9 ps setup at SS, 3.5 ps hold at FF
    eco: no setup or hold miss, the routed database is kept
    check_flow: all checks passed

The spare grid has 118 points on this placement, where the plan's figures
were taken on release 1.1's netlist with 121. The spare check passed on the
placed design: 160.0 um2 of spares, 1.52% of the standard-cell area, and
every logic cell within 24.4 um of a spare of each kind against the bound
of 30 um. Its two bad copies failed as they must. The design area grew from
22,695 um2 at placement to 22,876 um2 (65%) after the ECO stage.

Timing of release 1.2 beside release 1.1
=========================================

``make release-timing`` in signoff-11 timed the final layouts of both
releases on their OpenRCX extractions with their own constraints, one
session a mode and corner. Worst slack in ps, with no miss in either:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func SS
     - +14.2
     - +13.0
     - +19.4
     - +14.9
   * - func TT
     - +129.2
     - +126.0
     - +12.8
     - +7.9
   * - func FF
     - +177.0
     - +173.0
     - +4.4
     - +3.5
   * - shift SS
     - +6,479.2
     - +6,387.3
     - +19.4
     - +14.9
   * - shift TT
     - +6,620.7
     - +6,566.9
     - +12.8
     - +7.9
   * - shift FF
     - +6,699.1
     - +6,666.4
     - +4.3
     - +3.5

The path from ``rst_n`` to the stream outputs, which only release 1.2 has,
reads +297.4 ps at SS against its two-period bound, with ``ctx_valid``
arriving 866.6 ps after the launch, so one period would have failed by
about 430 ps on this layout. ``hresetn`` to ``hreadyout`` reads +1,761.7 ps
at SS (release 1.1: +1,728.5 ps).

Views and older releases
========================

signoff-11 rebuilt the hand-off views from release 1.2, and ``make
check-views`` passed: the abstract matches the final DEF in all 978 signal
pins, its size and its supply shapes, the four constraint slacks lie within
1.0 ps of the sign-off run, and the 60 group slacks of the Liberty views
within 3.0 ps of flat timing, with each bad view failing as it must. Each
Liberty view holds combinational, positive-unate arcs from ``rst_n`` to
``node_ready``, ``pt_ready`` and ``ctx_valid``.

The same run rebuilt releases 1.0 and 1.1 from their reverse patches in
their own folders before release 1.2, and ``make release-checksums`` found
all eight recorded files equal (``runs/release_checksums.txt``, from
signoff-10's build). The GDS files are compared with their write times
zeroed, because every write of a stream stamps them.

Not run: release 1.1's own sign-off configuration (``make signoff-1.1``),
for lack of session time; its files are those that signoff-10 and release-2
signed off, rebuilt byte for byte.

=====================
Release 1.3 layout
=====================

Release 1.3 is release 1.2's function with 43 clock gates (37 new), laid
out again by the whole flow inside release 1.2's outline, core and pins, with
a recovery stage after routing. Each trial below started from an empty
layout folder or from the stage named, at 8 threads.

Recovery on release 1.2 (recover-1)
===================================

The recovery stage was first run on release 1.2's ECO database and route
extraction (signoff-11's build of ``3c81358``), in a folder of its own.
Swapping every candidate at once and stepping back what broke the floor
left only 2,308 changes, because nearly every path then broke it; batches
of 1,000 from the most slack down kept 10,748. Registers were taken off the
candidates after a first run lowered the worst hold slack from +3.5 to
+3.4 ps: an RVT flop loads its leaf of the tree differently and moves that
leaf's arrival. With downsizing (commit ``6f2b141``)::

    recover: LVT and SLVT to RVT: 8601 of 18926 cells changed
    recover: SLVT to LVT: 2142 of 4905 cells changed
    recover: smaller drive: 17482 of 23133 cells changed
    recover: slack 13.2 ps setup at SS, 3.5 ps hold at FF
    recover: 17482 cells resized, 35402 nets unrouted
    recover: 0 router violations

That run judged timing only before the reroute, and counted no slew
violation; both checks were added after the plan's review (points P9).

First layout (release-1.3-1)
============================

The first layout of the gated RTL (commit ``8bc734e``) was stopped at
routing. Placement repair ended at +5.2 ps of setup against its 40 ps margin
(release 1.2: +48.7 ps), because its worst end was the lookup gate's test
enable: ``scan_en`` reached it through the flops' 17-level buffer tree, and
the gate's clock pin stands 168 ps ahead of the last register. The repair
works from the worst end and stalled there::

         0 |  ... |  -50.245 |   -15969.5 |   1440 | u_lookup_gate.u_icg/SE
     final |  ... |    1.908 |        0.0 |      0 | u_lookup_gate.u_icg/SE

The tree stage then ended at -30.0 ps (TNS -34.1 ns), and with the lanes
behind the lookup gate the macros' leaf buffers, copied from far ungated
leaves, came 15.2 to 19.7 ps late at SS (bound 15 ps).

Fixes: the gates' test enables get a net of their own from one buffer on
``scan_en`` (``flow/place.tcl``), and each macro buffer may hang one level
up the tree (``flow/cts.tcl``), both for release 1.3 only.

Second layout (release-1.3-2)
=============================

With both fixes (commit ``6baa46b`` and ``20bab35``), placement repair
reached +30.3 ps and the tree stage -15.8 ps (TNS -4.95 ns). The worst ends
were ``scan_en`` paths to the flops' scan enables (-15.8 ps) and hash rounds
of the builder and node input (-11.2 ps). Every gated group lay within
12.6 ps of its clock's registers, but the group means spread over 17.5 ps
at SS (builder groups at 232.6 ps, tile control's at 250.1 ps), and paths
between groups paid for it. Sizing the macro buffers all at once over two
levels made it worse for four banks (27.7 to 32.2 ps late at SS), because
buffers that share a net move each other. Routing still closed::

    global_route: setup_ss worst slack 7.2 ps
    eco_before: setup_ss worst slack 8.6 ps
    eco_before: hold_ff worst slack 6.9 ps
    eco: no setup or hold miss, the routed database is kept

The recovery stage then failed, rightly: downsizing added 100 slew
violations, which its final check counts. The batches now also step back on
any added slew, capacitance or fanout violation.

A tree trial on the same placement with a skew limit of 15 ps brought the
skew to 9.1 ps but the whole tree 20 ps later (269.0 to 278.1 ps), and the
scan_en paths, whose input delay follows the tree's mean while their bound
does not, fell to -41.1 ps after repair (TNS -104 ns). The limit stays
30 ps. Sizing the macro buffers one macro at a time over both levels put
every macro within 15.2 ps of the lane flops in that trial.

Third layout (release-1.3-3)
============================

Commit ``98187b6`` with the recovery stage of ``085a284`` sized the macro
buffers one macro at a time over two levels, from release-1.3-2's placement
(the floorplan and placement ran again and came out the same). Routing
closed as before::

    clock_tree: setup_ss worst slack -16.8 ps, total negative -7623.9 ps
    global_route: setup_ss worst slack -1.5 ps, total negative -14.0 ps
    eco_before: setup_ss worst slack 8.2 ps
    eco_before: hold_ff worst slack 6.3 ps
    eco: no setup or hold miss, the routed database is kept

The macros were not held: at the tree stage banks 5 to 7 came 27.4 to
29.0 ps late at SS against the lane flops (bound 15 ps; 6.5 to 8.1 ps at
FF). The leaf buffers of the banks' bottom row hang on nets of the ungated
tree near the port registers, over 80 um away, and neither a level up nor
any size brings them in time. A tree trial that also allowed two levels up
and a second pass left them at 25.8 to 31.0 ps (ctsy). The next attempt has
to give the macros ungated nets near the banks, for instance a buffer chain
from the clock net of a gate there, sized to the lane flops' arrival.

The recovery stage with downsizing changed 23,215 cells (6,916 to RVT,
2,039 SLVT to LVT, 15,892 resized), routed 32,557 nets again with no router
violation and kept +8.4 ps of setup by its own timing, but the recovered
layout's extraction read +6.0 ps against +8.1 ps before, so
``flow/check_recovery.py`` failed the build::

    recovery: setup_ss_wns +8.1 ps before, +6.0 ps after, at least +8.1: missed

Downsizing is now off by default. With thresholds alone the stage changed
8,955 cells, no wire moved, and the extraction read the same slack::

    recovery: setup_ss_wns +8.1 ps before, +8.1 ps after, at least +8.1: met
    recovery: hold_ff_wns +6.3 ps before, +6.3 ps after, at least +5.0: met

The final layout of release-1.3-3 (thresholds only in the recovery stage)
times at +8.2 ps of setup at SS and +6.3 ps of hold at FF on its
extraction (release 1.2: +12.9 and +3.5). Every gated group lies within
11.6 ps of its clock's registers, but eleven groups on macro paths lie 15.7
to 20.3 ps from the macros' mean and the banks up to 38.3 ps from the lane
flops, which ``signoff/pending`` lists (rows clock and gates).

At SS the group gates sit 43.1 to 79.5 ps ahead of their registers, the
builder's busy gate 145.2 ps and the lookup-side gate 139.7 ps, which leaves
their enables about 540 ps by the plan's budget; the final timing has no
gating check among its worst paths. Against the mean of all of their
clock's registers the groups lie between -5.6 ps (builder queue slots) and
+11.6 ps (tile control's set seeds), and against the macros' mean between
-20.3 and -3.1 ps, the banks being late (``final_gates.tsv`` of the run).

Macro feed buffers (trial ctsz, release-1.3-4)
==============================================

The tree of release-1.3-3 shows why the banks came late: the leaf buffers
of banks 5 and 6 (three macros) hung on one net driven by a BUFx4 of the
tree, ``clkbuf_3_1_0_clk``, whose wires to the bottom row brought its load
to 29 fF and its delay at SS to 96.8 ps with 98.9 ps of slew, while the
tree builder had sized it for its three register leaves. Every size of the
macro buffers and a level up only moved that net's load.

Commit ``6820cff`` gives each macro a third kind of option: a feed buffer
beside the driver of an ungated tree net whose arrival leaves 60 to 140 ps
for the feed and a leaf buffer, so that the tree net takes one input pin
and the feed drives the long wire (the three nearest such nets, every size
of both buffers). On release-1.3-3's placement the tree stage put every
macro within 9.6 ps of the lane flops (ctsz; was 29.0 ps), with 13 of 18
macros fed.

The clean build of that commit (release-1.3-4, folder of run signoff-probe
below) reproduced ctsz at the tree stage and closed as before::

    global_route: setup_ss worst slack 7.2 ps
    eco_before: setup_ss worst slack 9.4 ps
    eco_before: hold_ff worst slack 6.1 ps
    recover: LVT and SLVT to RVT: 9205 of 19882 cells changed
    recover: SLVT to LVT: 2439 of 4934 cells changed
    final: setup_ss worst slack 9.9 ps
    final: hold_ff worst slack 6.1 ps

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``6820cff``
built release 1.2 (its SHA-256 held, 24 minutes) beside release 1.3 and
passed every target before the sign-off command: ``release-timing``,
``scan-shift``, ``four-state``, ``four-state-bench``, ``power-up``,
``compare-ports`` and ``paths``. The project's figures missed on ``clock``
(below) and ``correlation`` (61.0% against 90%, row correlation of
``signoff/pending``). The run was stopped as the sign-off command began,
since the clock had missed and its cause was found.

Every gated group met its bounds (worst 12.3 ps), but bank 3's bottom
macro came +16.9 ps from the lane flops at SS (+11.0 at FF) and bank 4's
+11.1 ps: both are fed from the same BUFx4 net, and the router's estimate,
on which the macro options were judged, had put them at +9.6 and +3.2 ps.
The same tree under the clock wire model on M5, with which the tree is
built, reads +16.8 and +9.7 ps, and foretells every macro's final offset
within 8 ps at SS and FF (the router's estimate: 7.9 ps short on the fed
macros). Commit ``e925495`` therefore sizes the macros' leaves on the
clock model before the flow returns to the router's estimate, for release
1.3 only. On release-1.3-4's placement that put every macro within 9.7 ps
on the clock model and 9.0 ps on the router's estimate, and every gated
group within 13.2 ps of its reference (trial ctsw); the stage ends at
-15.9 ps of setup at SS and +5.3 ps of hold at FF.

Sign-off run signoff-probe: the sign-off command alone (no ``--record``)
on release-1.3-3's build (commit ``98187b6`` with ``085a284``'s recovery
stage) with release 1.2's final DEF as the frozen start, to find early what
else release 1.3 breaks. Every check passed but ``record``, whose figures
(power, wire length, the new ``cell_power_mw``) a ``--record`` run renews::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        8 of 8 items passed
    FAIL  record       22 of 25 items passed
    SIGNOFF FAIL ogp (not signed off): 29 passed; failed: record

Fifth layout (release-1.3-5, signoff-12)
========================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``e925495``,
with the locked files copied in and an empty build folder, built release
1.2 (its SHA-256 held, 17 minutes) beside release 1.3 (38 minutes to the
views) and ran every target and the sign-off command in 136 minutes. The
tree stage fed 14 of the 18 macros::

    placement: setup_ss worst slack 30.9 ps
    clock_tree: setup_ss worst slack -15.9 ps, total negative -4787.8 ps
    clock_tree: hold_ff worst slack 5.3 ps
    global_route: setup_ss worst slack 7.2 ps
    global_route: hold_ff worst slack 7.1 ps
    route: 0 router violations, 0 nets over the antenna rules
    eco_before: setup_ss worst slack 9.3 ps
    eco_before: hold_ff worst slack 5.9 ps
    recover: LVT and SLVT to RVT: 8218 of 18335 cells changed
    recover: SLVT to LVT: 2510 of 4786 cells changed
    recovery: setup_ss_wns +9.5 ps before, +9.6 ps after, at least +9.5: met
    recovery: hold_ff_wns +5.9 ps before, +5.9 ps after, at least +5.0: met
    recover: 1534 spare cells stand as placed
    final: setup_ss worst slack 9.4 ps
    final: hold_ff worst slack 5.9 ps

The project's figures of the final layout::

    slvt: 4947 of 73657 cells are SLVT, 6.7%, at most 35%: met
    clock: macros within 7.7 ps of the lane flops, at most 15: met
    gates: 43 gates, worst offset 13.8 ps, 0 groups over a bound
    correlation: verdict: missed: only 61.7% of long nets within 10%

Each gate's and each macro's line, at SS and FF, is committed in
``release_1.3_gates.txt`` and ``release_1.3_clock.txt``. Against the mean
of all of their clock's registers the gated groups lie
between -6.5 and +13.8 ps at SS and FF (bound 36 ps), and the 58 offsets
of groups on macro paths between -10.1 and +11.1 ps from the macros' mean
(bound 15 ps). The correlation stays in ``signoff/pending`` as for every
release. The sign-off command (excerpt of its report)::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ogp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes to ports, pins, pin order and outline
against release 1.2's final DEF. Sign-off slack: setup +9.6 ps at SS and
hold +5.9 ps at FF in both modes; static drop 1.01% on VDD and 1.11% on VSS
(at most 2%); goals ``cell_power_mw`` 17.483 (at most 28.642) and
``leakage_power_mw`` 2.4329 (at most 2.4806). ``make check-views`` passed
(4 slacks within 1.0 ps of sign-off, 60 group slacks within 3.0 ps of flat
timing, every bad view refused). Setup and hold of both releases by mode
and corner (``make release-timing``, worst slack in ps, no miss in either):

=====  =====  ======  ======  ======  ======
Mode   Corner 1.2     1.3     1.2     1.3
              setup   setup   hold    hold
=====  =====  ======  ======  ======  ======
func   SS       13.0     9.6    14.9    19.2
func   TT      126.0   120.6     7.9    11.3
func   FF      173.0   164.5     3.5     5.9
shift  SS     6387.3  6367.6    14.9    26.9
shift  TT     6566.9  6558.4     7.9    17.0
shift  FF     6666.4  6662.5     3.5     9.8
=====  =====  ======  ======  ======  ======

The picture below is the final layout of release-1.3-5: the same floorplan
and macro row as release 1.2, with the logic above the banks.

.. image:: images/release_1.3_final.png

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

.. image:: images/release_1.3_final.png

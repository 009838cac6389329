=================================
Alpamayo-OGP implementation flow
=================================

The flow takes ``ogp`` from its RTL to a routed and extracted layout, its GDS
and the hand-off views in ASAP7, timed for setup at 727 ps at SS and for hold
at FF. Each step is a make target that runs one script on the database of
the step before it, and everything it writes lands under ``build/``, which
is never committed. Synthesis and the layout stages run in the tools that
``tools/README.rst`` lists with their versions and steps. The layout scripts
in ``flow/`` keep to OpenROAD's commands, and what is particular to a tool
stays in ``tools/``. Before the first run you set ``PYTHON_EXE`` to a Python
with the ``klayout`` module, which the GDS merge needs.

Running the flow
================

``make`` builds the hand-off views of release 1.3 and every stage before
them, from the RTL in ``rtl/`` by the whole flow. Databases and DEF files go
to ``build/layout``, stage reports to ``build/layout/reports`` and views to
``build/views``. The older releases are built in folders of their own
(section Releases).

=====================  =============================  =================================================
Target                 Script                         Writes
=====================  =============================  =================================================
``tech``               ``flow/setup.tcl``             ``build/tech/kit.tcl``, cell lists
``synth``              ``tools/synth.tcl``            ``build/synth/ogp.v``, cell counts, reports
``floorplan``          ``flow/floorplan.tcl``         ``floorplan.odb``, ``floorplan_drc.rpt``
``place``              ``flow/place.tcl``,            ``place.odb``, ``place_paths.rpt``, grid reports,
                       ``flow/spares.tcl``            ``spares.odb``, ``place_spares.tsv``
``cts``                ``flow/cts.tcl``               ``cts.odb``, ``placement.*``, ``clock_tree.*``
``route``              ``flow/route.tcl``             ``route.odb``, ``global_route.*`` (figures,
                                                      SPEF of each corner, guides), congestion,
                                                      router and antenna reports
(extraction)           ``flow/extract.tcl``           ``route_rcx.spef``, ``route_rcx.figures``
``eco``                ``flow/eco.tcl`` (1.0),        ``eco.odb``, ``eco_before.*``, ``eco.figures``
                       ``flow/functional_eco.tcl``    (1.0); ``eco.odb``, ``eco_changes.txt``,
                       (1.1)                          ``eco.figures`` (1.1)
(extraction)           ``flow/extract.tcl``           ``eco_rcx.spef``, ``eco_rcx.figures`` (1.3)
``recover``            ``flow/recover.tcl``,          ``recover.odb``, ``recover_changes.tsv``,
                       ``flow/check_recovery.py``     ``recover.figures``, ``recover_rcx.*`` (1.3)
``finish``             ``flow/finish.tcl``            ``final.odb``, ``final.gds``, ``final.v``,
                                                      ``ogp.v``, ``ogp_power.v``, ``ogp.lef``
(extraction)           ``flow/extract.tcl``           ``build/views/ogp.spef``, ``final_rcx.figures``
``final-report``       ``flow/final_report.tcl``      ``final.figures``, ``final_arrivals.tsv``,
                                                      ``final_gates.tsv``
``views``              ``flow/view_sdc.tcl``,         ``ogp_func.sdc``, ``ogp_shift.sdc``, and
                       ``flow/timing_model.tcl``      ``ogp_MODE_CORNER.lib`` for both modes at
                                                      SS, TT and FF
``final-picture``      ``flow/picture.tcl``           ``build/layout/final.png``
``check-spares``       ``flow/check_spares.py``       the spare report, and its bad copies
``spares-picture``     ``flow/spares_picture.tcl``    ``build/layout/place_spares.png``
``check-clock``        ``flow/check_clock.py``        each macro against the lane flops
``check-gates``        ``flow/check_gates.py``        each gated group, and its bad tables
``paths``              ``flow/report_paths.tcl``      ``build/figures/paths.txt``
``check-views``        ``flow/check_*.py``            the integrator's checks of the views
``power-split``        ``flow/power_split.py``        ``build/figures/power/RUN/split.*``, ``units.tsv``
``power-clock-pins``   ``flow/power_clock_pins.tcl``  ``clock_pins.tsv``, ``clock_kinds.tsv`` there
``power-leakage``      ``flow/power_leakage.tcl``     ``leakage.tsv`` there
``figures``            ``flow/check_*.py``,           ``build/figures``, with
                       ``flow/fit_rc.py``             ``correlation_report.txt``
``refit-rc``           ``flow/fit_rc.py``             ``build/figures/layer_rc_fitted.tcl``
``layer-moves``        ``flow/layer_moves.py``        ``reports/layer_moves.txt``
``eco-timing``         ``flow/eco_timing.tcl``        ``build/release-1.1/figures/eco_timing.txt``
``eco-picture``        ``flow/eco_picture.tcl``       ``build/release-1.1/layout/eco_area.png``
``release-timing``     ``flow/eco_timing.tcl``        ``build/figures/release_timing.txt``
``release-checksums``  ``flow/release_checksums.py``  releases 1.0 to 1.3 against their SHA-256
``older-releases``     ``flow/release_checksums.py``  releases 1.0 to 1.3 with the ECO timing and picture
``release-1.3-patch``  ``git diff``                   ``eco/release-1.3.patch``
``release-1.2-patch``  ``git diff``                   ``eco/release-1.2.patch``
``signoff``            the sign-off command           ``build/signoff/ogp``
``signoff-1.1``        the sign-off command           ``build/signoff_release_1.1``
``ci``                 the checks of every landing    a folder for each check
=====================  =============================  =================================================

Every layout stage also writes a DEF beside its database, and keeps its
log as ``build/layout/STAGE.log``. The two extractions have no target of
their own, and are made when the ECO stage or the final report needs them.

``signoff`` first rebuilds release 1.2 and compares it with its recorded
SHA-256 (section Releases). It then builds release 1.3's views, the
pictures of the final layout and the placed spares, the spare check, the
timing of releases 1.2 and 1.3 in every mode and corner, the scan shift,
the four-state checks, the power-up check and the path report. It then runs
the figures, the sign-off command and the view checks, each even if one
before it failed, and exits non-zero if any did. Releases 1.0 and 1.1 are
rebuilt only by ``older-releases``. While the capacitance
correlation is missed, ``make signoff`` therefore ends non-zero after running
everything.

From the floorplan on, every stage depends on a stamp, ``STAGE.inputs``,
which holds the SHA-256 of each file that the stage reads, the earlier
stage's database included. The stamp is rewritten only when a hash changes.
Touching a file, or rebuilding an earlier stage to the same bytes, leaves
the later stages alone, while any change of content reruns the stage and
those after it. Synthesis and the set-up use ordinary timestamps.

Placement and routing results can depend on the thread count, so every
script pins its own and a run repeats exactly. The layout stages run on 8
threads, and finishing, extraction, the Liberty views and synthesis on 4.

Technology set-up
=================

``tclsh flow/setup.tcl build/tech`` (``make tech``) reads the ASAP7 platform
under ``$FLOW_HOME`` and writes the lists below, and ``kit.tcl``, which holds
the same as Tcl variables for every stage. It only restricts what the kit
offers, and it fails if a chosen cell is missing from the kit or also
barred. The libraries are the NLDM views of the LVT, SLVT and RVT cells at
SS, TT and FF, and the two memories, whose typical view serves every corner.

================  =====  =====================================================
List              Cells  Contents and reason
================  =====  =====================================================
don't-use         186    Every ``xp`` and ``x1p`` cell except the ``HB`` delay
                         cells, because weak cells are hard to reach for pin
                         access, as in the kit's own set-up. Also ``DFFHQx4``
                         and ``DFFLQx4``, which have no scan twin, and
                         ``DFFASRHQNx1``, which has asynchronous pins. All
                         three flavours.
synthesis         196    The remaining LVT and SLVT logic, 98 of each. Scan
                         flops, clock gates, latches, negative-edge flops,
                         ``HB`` and ``CKINVDC`` cells are placed by the RTL or
                         the layout scripts, and ``FAx1`` and ``HAxp5`` have
                         slow carry arcs at this clock. RVT is kept for hold
                         cells and the RTL's clock gate. The other 410 cells
                         are barred from synthesis.
clock tree        10     ``BUFx4``, ``x8``, ``x12``, ``x12f``, ``x16f`` and
                         ``CKINVDCx5p33`` to ``x20``, LVT, with ``BUFx24`` as
                         the root. The tree builder is given the buffers and
                         the root, and the inverters are listed but not used.
hold repair       5      ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, RVT, the
                         slowest flavour. ``flow/hold_repair.tcl`` places
                         ``HB4xp67`` where it mends a path off the
                         arbitration-to-address nets.
fill              7      ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to
                         ``DECAPx10``. The names are LVT, and each stage takes
                         them in all three flavours, because a gap is filled
                         only with its neighbours' implant.
tap               1      ``TAPCELL``, LVT, also the end cap, every 25 um of
                         row against the 30 um allowed.
tie               2      ``TIEHIx1`` and ``TIELOx1``, LVT, for synthesis.
scan pairs        9      ``DFFHQNx1``, ``x2``, ``x3`` to ``SDFHx1``, ``x2``,
                         ``x3`` in each flavour, so a flop keeps its drive.
lockup latch      1      ``DLLx1``, LVT, in ``kit.tcl`` only. It is named for
                         a chain that crosses clocks, and none does.
================  =====  =====================================================

The counts are those that the set-up prints on this checkout.

Wire RC and the estimate
========================

``flow/layer_rc.tcl`` holds the resistance (kohm/um) and capacitance
(fF/um) of each layer and the resistance of each via. M2 to M7 and V1 to V6
are fitted by ``flow/fit_rc.py`` to OpenROAD's extraction of the final
layout of run route-rcx (commit ``fd74a14``). Capacitance is fitted to the
global routes that the estimate prices, and resistance to the routed wires
and via counts, because the router moves about a third of a long net's
length to another layer of the same direction. M1, M8, M9, V7 and V8 take
the kit's own figures, since signals carry little or no wire there. For
placement, signal wires take the kit's mixed value and clock wires the M5
value, because the tree runs on M5 and M6 and the kit's mixed clock value
is about two and a half times too resistive. Synthesis reads the table too.

To refit, run ``make refit-rc`` on a finished layout. It writes
``build/figures/layer_rc_fitted.tcl``, whose header names the checkout and
the hashes of the DEF, SPEF and guides that it read. You copy its lines
into ``flow/layer_rc.tcl`` by hand and change the comment to name that run.
The change reruns synthesis and every stage from placement on.

Extraction (``flow/extract.tcl``) runs OpenRCX in OpenROAD with the kit's
``rcx_patterns.rules``. The technology LEF has no cut resistance, so the
script first gives each cut layer the kit's via resistance. This is the
extraction that the sign-off command runs. On the layout of signoff-5 the
SPEF of commit ``5e7e711`` equalled the sign-off run's but for the date
line, and both gave +19.3 ps of setup slack at SS.

The table ends by reading the router's estimate settings, which
``tools/estimate.tcl`` holds and the make include names. They have the
router forecast extraction from the same kit rules, with the older of its
extraction engines. The table is then the fallback, used by synthesis and by
any stage run without the make include. The clock tree stage reads the
settings again after the tree is built, because the clock value replaces
them. The choice was made on the global routes of run closure-1 (commit
``8949a93``), each estimate compared with OpenRCX of the same layout. The
first row below comes from the layout of run route-rcx instead.

=================================  ==========  ======  =========================
Estimate                           Within 10%  Median  Run
=================================  ==========  ======  =========================
table before the refit             47.2%       +7.76%  route-rcx (``fd74a14``)
fitted table                       56.2%       -0.66%  closure-1 (``8949a93``)
forecast from the rules            59.1%       +2.49%  closure-1 (``8949a93``)
forecast, older engine (chosen)    60.7%       +2.17%  closure-1 (``8949a93``)
=================================  ==========  ======  =========================

Routed with the chosen estimate, closure-1 put 62.0% of long nets within
10% of extraction, with a median of -0.18%.

Stage margins
=============

The specification (section Timing margins) sets the correlation rule and
the first margins. Each margin in ``flow/margins.tcl`` is the setup slack
that a stage is expected to show over the extracted slack of the routed
layout, and repair at that stage aims at it. The rule is that each stage's
WNS, less its margin, is at most 15 ps better than the extracted WNS at SS
of the same run.

=============  ======  ==========================  ==========================
Stage          Margin  Applied by                  WNS less extracted WNS,
                                                   closure-2
=============  ======  ==========================  ==========================
floorplan      120     no script                   not measured, no wires
placement      40      ``flow/place.tcl``          +36.5
clock tree     15      ``flow/cts.tcl``            +12.3
global route   5       ``flow/route.tcl``,         -6.8
                       ``flow/eco.tcl``
=============  ======  ==========================  ==========================

Margins and offsets are in ps. The offsets come from run closure-2 (commit
``911a4ea``), which had the refitted table, the forecast estimate and the
bank buses held to their layers. The placement and clock tree offsets were
rounded up to the next 5 ps. The global route read under the extracted
slack, so its margin stays at the 5 ps that the ECO stage keeps. Hold repair
keeps 5 ps at FF at every stage (``flow/hold_repair.tcl``).

On the signed-off layout (signoff-7, commit ``774381a``) the extracted WNS
at SS is +6.5 ps, and each stage's WNS less its margin lies under it: by
6.2 ps at placement, 5.0 ps at the clock tree and 10.6 ps at global route,
so the rule holds.

Derive the margins again whenever the table, the estimate settings or the
block changes. Run the flow through ``figures``, take each stage's WNS less
the extracted WNS from the stage table of the correlation report, and round
it up to 5 ps. Because repair aims at the margin, a new margin moves the
stage's own slack, so check the rule on a run made with the new values.

Correlation report
==================

``make figures`` runs ``flow/check_correlation.py``, which compares the
route stage's global-route estimate (``global_route_ss.spef`` and the
guides) with the extraction of the final layout, and writes
``build/figures/correlation_report.txt``. It stops with an error when fewer
than 95% of the long nets carry both capacitances. Long nets are those over
20 um of routed wire.

=========================  ====================================================
Line                       How to read it
=========================  ====================================================
within 10%                 Share of long nets whose estimated total
                           capacitance is within 10% of the extracted total.
                           Both count coupling as grounded. Target 90%.
median difference          Median of estimate over extraction, less one. A
                           positive value means the estimate is high. Target
                           within 3%.
largest differences        The ten worst nets, where a diagnosis starts.
global route length        Share of long nets whose planned length is within
                           5% of the routed length, and the median difference.
                           Detours show here.
another layer              Median share of a net's length that the router put
                           on another layer than the global route planned.
planned and routed         Length of the long nets on each layer, in the
                           guides and in the routed DEF.
coupling                   Median share of coupling in a long net's extracted
                           capacitance.
stage table                Each stage's WNS at SS, its margin, the two
                           together, and the difference from the extracted
                           WNS of ``route_rcx``. A positive difference means
                           the stage was optimistic. Target at most 15 ps.
verdict                    ``met``, or the misses.
=========================  ====================================================

The placement row of the stage table is timed at the start of the clock tree
stage, on the placed database. The 90% target is missed. On the signed-off
layout (signoff-7, commit ``774381a``, the layout of closure-4) the report
reads 60.3% within 10% and a median of +1.20%, so the median is met; the
best share of any run is 64.7% (closure-3, commit ``15a6387``). Release 1.2's
own route stage reads 63.1% and a median of +0.20% (signoff-11). Coupling is
57.6% of a long net's extracted capacitance there and varies fourfold
between wires of one layer (run corr-1), and a global route does not settle
a wire's neighbours. The run records *Capacitance correlation before
routing* and *Closure against the sign-off extraction* in ``runs/`` give the
diagnosis, and the miss stands in ``signoff/pending`` with its figure.

Routing layers
==============

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only
the supply.

The address, write data and read data of the store macros cross the macro
field, where the plan puts them on M6 and M7. Left free, the router moves a
third of such wire to M4 and M5, which are about half again as resistive.
The step "Keep the bank buses on their planned layers" of
``flow/route.tcl`` collects every signal net on a pin of a store macro, and
the router's own settings file, ``tools/route_settings.tcl``, holds those
nets to M6 and M7. This took the median share of a long net moved to another
layer from about 31% in closure-1 to 23.5% in closure-2, where M7 kept 86%
of its planned length. ``make layer-moves`` shows where the router still
leaves the planned layers, split by whether a move lies near an M9 strap,
over the macro row or under the north pins.

The route stage first routes globally on the full track capacity and stops
if any gcell edge overflows. It then derates M2 by 10%, for pin access, and
M3 to M7 by 5%, and routes again for detailed routing, with edges over the
derated capacity reported but allowed. Over the box of the macro row M6
keeps all its tracks, because it is the only horizontal signal layer there
and carries the lane returns, requests and builder buses.

Scan
====

Scan is inserted by the layout scripts, because the router has no scan
commands. After the taps, ``flow/floorplan.tcl`` swaps every flop for its
scan twin under the same name, connects its scan enable to ``scan_en`` and
feeds its scan input from its own output, so that no cell is pulled across
the die before the chains exist. The first stages of the synchronizers
(``sync_first_stage`` in ``flow/settings.tcl``) stay plain and out of every
chain. The floorplan counts the twins' extra area before it sizes the core.

``flow/place.tcl`` places once, orders the flops by location and stitches
16 chains before the timing-driven placement. The ``clk`` flops form one
serpentine of 30 bands, two to each of chains 0 to 14, and the ``hclk``
flops form chain 15, so no chain crosses a domain. The kit's scan flop has
only an inverting output, so a chain of N flops inverts a bit N times.
Route-3 (commit ``170629b``) swapped 12,691 flops and kept 10 plain, with
786 or 787 flops in each ``clk`` chain and 893 in the ``hclk`` chain.

ECO stage
=========

``flow/eco.tcl`` reads the routed database and the OpenRCX SPEF of
``route.def`` and times them at SS and FF. Where neither setup nor hold
misses, it saves the routed database unchanged. Otherwise it repairs setup
towards 5 ps and hold with the arbitration-to-address nets protected, as
the earlier stages do, and legalizes. It then compares every instance's
cell, location, orientation and nets with those before the repair, removes
the wires of the nets that changed and of no others, refills the rows and
routes those nets again.

Its figures, ``eco.figures``, hold ``routed 0`` where the routed database
was kept, and otherwise ``routed 1`` with the router's violation count and
the nets over the antenna rules. The stage stops when the router leaves a
violation, unless a row of ``signoff/pending`` lists ``ogp:routing``. It
writes its database and figures before it stops, so that you can inspect
them. Note that a second make then goes on from that database, and the
routed layout check fails on the count instead. The open items only decide
whether the stage stops, so they are not part of its stamp.

Recovery stage
==============

From release 1.3 on, ``flow/recover.tcl`` runs between the ECO stage and the
finish (``RECOVERY=0`` leaves it out, and releases 1.0 to 1.2 never run it).
It reads the ECO database with the OpenRCX SPEF of ``eco.def`` and changes
cells in three passes: LVT and SLVT cells to RVT, SLVT cells that could not
take RVT to LVT, and, with ``RECOVERY_SIZES=1``, each cell to the next
smaller drive of its family and threshold, no wider than before, at the same
origin. A threshold keeps the footprint, so no wire moves; the nets of a
resized cell are routed again. Downsizing is off by default: in
release-1.3-3 the reroute of 15,892 resized cells' nets cost a path under the
floor 2.1 ps of setup (+8.1 to +6.0 ps at SS), because a net that a resized
cell shares with a critical cell is routed anew, which the stage's own
timing, on the extraction from before, cannot see. The recovered layout's
extraction caught it. A resized cell would have to keep every net it shares
at the floor as well before the pass can return.

A cell may change only if its setup slack at SS is at least 20 ps and its
hold slack at FF at least the hold margin (5 ps), through every one of its
pins, before and after the change. The floor of 20 ps is the margin of the
clock tree stage (15 ps) and that of the global route (5 ps) together: a
path that the recovery slows keeps the slack that those stages held back
for what the routes could still cost, which covers the reroute of the
resized cells' nets and a later metal-only change on the spares. Paths
under the floor keep every cell, so the block's worst slack never falls.
Spares, macros, the clock network, registers (whose clock pins load the
tree's leaves), port buffers, ties, delay cells and physical cells keep
their masters.

Cells change in batches of 1,000 from the most slack down. A changed cell of
the batch that falls under a floor steps back. If a cell changed earlier
falls under one, or the block's worst setup or hold slack falls under its
own floor (20 ps and 5 ps, or the ECO layout's slack where that is lower),
the batch steps back and is tried again in halves. The stage fails if the
worst slack falls or a slew, capacitance or fanout violation is added, and
logs every change in ``recover_changes.tsv``. The recovered layout is then
extracted, and ``flow/check_recovery.py`` holds its slack to the same
floors with no router violation, before the finish reads it. Every check
of the later stages (spares, router, setup and hold of the final layout)
runs on it as on the ECO database. The stage's figures say ``routed 1``
only when it resized cells and routed their nets.

Routed layout check
===================

``make check-flow``, which CI runs, reads the final layout with
``flow/check_flow.tcl``. It fails on negative setup or hold slack, a router
violation, an illegal placement, a supply pin on no net or a signal net
without wires, unless a row of ``signoff/pending`` lists the check
(``ogp:slack``, ``ogp:routing``, ``ogp:placement`` or ``ogp:grid``). A
missing or unreadable figures file fails it too.

The final layout carries the wires of the stage that the finish read, which
the check takes from ``FINISH_INPUT`` as the finish does (``recover`` where
the recovery stage runs, otherwise ``eco``). The router count is that of the
last stage up to that one which routed.

=========  ===================  ============================================
Stage      Figures              Routes
=========  ===================  ============================================
route      ``route.figures``    always
ECO        ``eco.figures``      when it repairs a setup or hold miss, and
                                always in release 1.1's functional ECO
recovery   ``recover.figures``  when it resizes a cell (``RECOVERY_SIZES=1``)
=========  ===================  ============================================

``tests/flow_bad/run.tcl`` then runs the check on a copy of the final
layout three times: with a setup slack of -5 ps and with three router
violations after the ECO stage, where it must fail, and with the ECO's count
at 0, where it must pass.

Releases
========

Every release is rebuilt from this checkout. Release 1.3, the default, is
the RTL in ``rtl/`` and the constraints in ``constraints/``, laid out by the
whole flow with spare cells inside release 1.2's outline, core and pins.
The older releases are copies that the reverse patches in ``eco/`` take
back one release at a time.

=======  =======================  =============================================
Release  Folder                   Sources and build
=======  =======================  =============================================
1.3      ``build``                ``rtl/``, ``constraints/``, the whole flow
1.3      ``build/release-1.3``    ``eco/release-1.3.patch`` applied to copies
                                  of ``rtl/``, ``constraints/``, ``tb/`` and
                                  ``tests/cases/``; the whole flow
1.2      ``build/release-1.2``    ``eco/release-1.2.patch`` applied to release
                                  1.3's copies; the whole flow
1.1      ``build/release-1.1``    ``eco/release-1.1.patch`` applied to release
                                  1.2's copies; the functional ECO on release
                                  1.0
1.0      ``build/release-1.0``    ``eco/release-1.0.patch`` applied to release
                                  1.1's copies; the whole flow without spares
=======  =======================  =============================================

``make release-1.3``, ``make release-1.2``, ``make release-1.1`` and ``make
release-1.0`` build each release's final layout and parasitics from its
copies, and ``make release-1.2-views``
and its like build the hand-off views. Each runs make again with the
release's own netlist, constraints and folders, and with ``RELEASE`` set to
the release. Every synthesis and layout stage gets ``RELEASE`` in its
environment and in its stamp, and ``flow/settings.tcl`` sets the Tcl
variable ``release`` from it. A stage run by hand without ``RELEASE``
builds release 1.3. A flow script that changes for a new release tests
``release``, so that the older releases keep their bytes.

``eco/release-1.3.patch`` turns the checkout's ``rtl/`` and
``constraints/`` into those of commit ``e925495``, and
``eco/release-1.2.patch`` turns those into the ones of ``3c81358``. ``make
release-1.3-patch`` and ``make release-1.2-patch`` write them from ``git
diff``, the first from the checkout, the second from the two commits, and
their first lines say so. Write release 1.3's patch again and commit it
after every change to either folder. Add a new file to git before you do,
because the diff leaves out files that git does not track. A copy is
refused while its patch differs from what its target would write, and a
patch without a file in it is skipped.

``make release-checksums`` rebuilds releases 1.0 to 1.3 and compares
their synthesized netlists, final netlists, final DEF and GDS with the
SHA-256 in ``runs/release_checksums.txt``. Those of releases 1.0 and 1.1
were taken from the build of signoff-10, those of release 1.2 from the
build of signoff-11 and those of release 1.3 from the build of signoff-13
(``flow/release_checksums.py --append``). A GDS carries
the time at which it was written, so the stream is compared with those
fields zeroed. ``make older-releases`` runs it with ``make eco-timing`` and
``make eco-picture``. ``make signoff`` rebuilds only release 1.2, holds it
to its checksums (``make release-1.2-checksums``), and then signs off
release 1.3 with a ``[frozen]`` table whose start is release 1.2's final
DEF, keeping ports, pins, pin order and outline. ``make release-timing``
times releases 1.2 and 1.3 in both modes at SS, TT and FF.

The floorplan stage keeps the core at the released 493 rows of 4,934 sites
(``core_rows`` and ``core_sites`` in ``flow/settings.tcl``) instead of sizing
it from the netlist. One site more would move all 848 north pins, which chip
integration has routed to. The utilization check at the floorplan then tells
when a netlist has outgrown the core. A check named in
``flow/floorplan_waivers.tsv`` may miss up to the value given there, with the
reason, and is then reported as WAIVED; a miss beyond that value fails, and
so does a waiver of a check that passes. The utilization is waived up to
63.6%: release 1.5's netlist fills 63.50% of the core at 1.6 GHz and 63.53%
at 1.375 GHz (ci27, signoff-19, signoff-20), over the 63.5% that the plan
budgets (plan, section Area).

Speed grades
------------

``GRADE`` chooses the speed grade: 1375 (727 ps, the default) or 1600
(625 ps). make exports it to every stage and stamps it with the release.
Both constraint files source ``constraints/grade.sdc``, which sets the
``clk`` period and the outside delays of the grade, from the Tcl variable
``grade`` when a reader sets it (the sign-off configurations do, in each
mode) and otherwise from ``GRADE``. An unknown grade stops the read. The
outside delays are the same times in both grades, so the 1.6 GHz grade
takes its whole 102 ps from the time inside the block. Build the other
grade in a checkout or build folder of its own, for example ``make
GRADE=1600 final-report``. ``signoff/ogp.toml`` signs off the 1.375 GHz
grade and ``signoff/ogp_1600.toml`` the 1.6 GHz grade, each with its own
locked limits and grade. Both include ``signoff/ogp_block.toml``, which
holds what the grades share (design list, files, macros, crossings and
allowed ports).

``make grade-paths`` times the final layout at a grade's period
(``PATHS_GRADE``, 1600 by default) in each mode and corner and writes, for
each path class, the worst setup at SS and hold at FF, the failing
endpoints, the period at which the class meets and the cause read from its
worst path (``flow/grade_paths.tcl``). ``make check-grade-constraints``
shows that the constraints at the default grade write the same SDC and
timing as those of ``e925495``, release 1.3's commit, in both modes.

Functional ECO of release 1.1
-----------------------------

``flow/functional_eco.tcl`` reads release 1.0's final database, finds the
cells to change from the ports, checks that the ready logic starts at the
bus side's data phase and reset synchronizer, and adds its two gates. It
locks every released cell, frees fill beside the ready buffer, legalizes the
new gates there and puts the rest of the fill back as it was. Only the nets
whose pins changed are unrouted before the router runs. The stage writes
``eco.odb``, ``eco_changes.txt`` (every cell and net it touched) and the
router's figures, and takes under a minute.

``make eco-timing`` times release 1.0 and release 1.1 in both modes at SS,
TT and FF, a session each, and fails on any miss after the ECO. ``make
eco-picture`` draws the changed area with only the rerouted nets' wires.
Release 1.1 has its own sign-off configuration, ``signoff/release-1.1.toml``,
with the same limits, its own design list, netlist, constraints and layout
in ``build/release-1.1``, and a ``[frozen]`` table that holds it to release
1.0's final DEF. ``make signoff-1.1`` runs it. The placement checks and the
capacitance correlation of release 1.1 read release 1.0's placement and
route stage, which the ECO does not repeat.

ECOs on release 1.2
-------------------

A change to release 1.2 leaves its RTL, constraints and scripts as they are,
so that ``make`` still rebuilds its database byte for byte. The change's RTL
or test edit is a patch in ``eco/`` that make applies to a copy, as for
release 1.1, and the change has its own sign-off configuration with the
same limits, a ``[frozen]`` table whose start is release 1.2's final DEF,
and its own make targets.

A metal-only change uses the spare cells (section Spare cells of the plan)
and keeps every base layer. Its steps are:

#. Synthesize the changed RTL from the patched copy, and find the cells of
   release 1.2 whose function changes by comparing the two netlists.
#. Read release 1.2's final database, find spares of the needed kinds
   nearest the change by their ``spare_`` prefix, and reconnect their inputs
   from the tie cells to the logic. No cell is added, moved or resized.
#. Destroy the wires of every net whose pins changed, route those nets
   incrementally and run the detailed router, then the finish stage.
#. Sign off with ``keep`` including ``base_layers``, ``placement`` and
   ``ports``, and with the used spares named under ``except`` where the
   check needs it. The project's equivalence compares every spare that
   drives logic, so the used spares are proved against the changed RTL.

Spare cells
===========

The placement stage inserts the spare cells of the plan (section Spare
cells) with ``flow/spares.tcl``, after the timing-driven global placement
and before the ports are buffered. It records each spare's cell, location
and orientation in a string property of the block (``spare_cells``), which
every later database carries, writes the same lines to ``place_spares.tsv``
for reading, and saves ``spares.odb``. The clock tree, route, ECO and finish
stages compare their database with that record before they write it, and
stop if a spare was removed, added, resized, moved, turned or unlocked. A
database without the record, such as release 1.0's, must hold no spare.
Their logs say how many spares stand as placed.

The stage is on by default. ``make SPARE_CELLS=0`` (or ``SPARE_CELLS=0`` in
the environment of a stage) leaves it out, and the placement stamp holds the
setting, so switching it reruns placement. With ``SPARE_CELLS=0`` the stage
writes ``place.def`` byte for byte as the flow without it did: on the same
floorplan database, commit ``13bc556`` and commit ``480d6a6`` gave the same
SHA-256 (``58c5b203...``), and so did their ``place.odb``. Release 1.0's
rebuild depends on that.

``make check-spares`` runs ``flow/check_spares.py`` on the flow's own
``place.def``. It counts the spares by kind and region, gives their share of
the standard-cell area and the farthest logic cell from the nearest spare of
each kind, and fails when a region holds no spare, a kind is missing, a
spare is not fixed or a distance is over ``spare_distance_bound``. It then
runs ``tests/spares_bad/run.py``, which shows the check failing on two bad
copies of the DEF, one with the registers region emptied and one with every
spare west of x = 100 um taken out. The regions, the grid and the bound are
set once in ``flow/settings.tcl``, which the insertion, the check, the
picture and the bad copies all read. ``make spares-picture`` draws the
spares and the regions (hatched) over the macros in
``build/layout/place_spares.png``.

Equivalence of the final netlist with the synthesized one pairs registers
one to one, and the synthesized netlist has no spares. The equivalence
script therefore leaves out of its copy of the compared netlist every cell
under the spare prefix whose outputs reach no port and no input of a cell
that stays, sweeping ties after the gates they feed. A spare that an ECO has
connected drives something, so it stays in the copy and is compared. The
run prints how many cells it left out and of which cells, and writes the
same, with every name, to ``build/equiv/NAME/spares.txt``.

To use a spare in an ECO, take the group nearest the fix (``get_cells
spare_17_*``, or a query by location on ``spare_*``), clear dont_touch on the
cells and on their tie net ``spare_17_low``, and move the inputs from the tie
net to the new nets. The cells stay where they are, so a metal-only change
leaves every base layer as it was. A ``[frozen]`` table of such an ECO lists
the spares it used under ``except``.

Power by unit
=============

The sign-off command's power check leaves each instance's power
(``power/instances.tsv``) and each pin's activity (``activity/activity.tcl``)
in its run folder. ``make power`` reads them, together with the layout that
the run signed off, and splits the power by unit of the plan and by kind of
cell. You point it at another run with ``POWER_RUN=FOLDER`` and at that run's
layout with ``LAYOUT_DIR=FOLDER``, and the results go to
``build/figures/power/NAME``, where NAME is the run folder's name.

``power-split`` gives every instance a unit and a kind. Registers, clock
gates and macros keep their RTL names, and the first part of the name gives
the unit (``u_node_in``, ``g_lane``, ``u_arbiter``, ``g_bank`` and so on, with
both reset synchronizers and the core reset register as one unit). The spare
cells are a unit of their own. Every other cell takes the majority unit of
the first named cells that its outputs reach through unnamed cells, or,
where it reaches none, that of the named cells that drive it. What is left
is counted and printed as unassigned. The kind comes from the cell (flop,
clock gate, macro, tie, fill) or from the prefix that the adding step gave
the name (clock tree, repair buffer, hold cell). The sums, with the macro
powers of the limits (``power.macro_mw``), must give the run's ``power_mw``
to within 0.005 mW.

``power-clock-pins`` times the layout at TT with the run's parasitics and the
functional constraints, ``scan_en`` held at 0, and annotates every pin with
the run's activity. Its totals must come within 1% of the run's. A second
analysis keeps every pin's duty but stops every pin outside the clock
network, so the flops' internal power there is their clock-pin power.
``power-leakage`` repeats the first analysis with the SS libraries and
parasitics. The duties set the state of every cell's leakage. The macros
have a typical view only, so their SS leakage is their typical figure and
the SS total is an estimate.

A run made with ``--only power`` has no SS parasitics. Leakage does not
depend on them, so you can give it another run's of the same layout with
``POWER_SS_SPEF=FILE``.

Moving the flow to a new block
==============================

When you take the flow to another block on ASAP7, change the files below.

=====================================  ==========================================
What                                   Where
=====================================  ==========================================
RTL file list and top                  ``design.json``, ``TOP`` in
                                       ``tools/backend.mk``, ``tools/synth.tcl``,
                                       ``flow/floorplan.tcl``
outline inputs                         ``flow/settings.tcl``
macro names, patterns, arrangement     ``flow/settings.tcl``, ``flow/floorplan.tcl``,
                                       ``flow/pdn.tcl``
pin order and sides                    ``flow/pins.tcl``
scan domains, chains, synchronizers    ``flow/settings.tcl``, ``flow/scan.tcl``
protected hold path, lane reference    ``flow/hold_repair.tcl``,
                                       ``flow/clock_arrivals.tcl``
constraints by mode                    ``constraints/``, ``signoff/ogp.toml``
clock names in stages and checks       ``flow/stage.tcl``,
                                       ``flow/check_floorplan.tcl``,
                                       ``flow/check_clock.py``,
                                       ``flow/scan_chains.tcl``
=====================================  ==========================================

The set-up, the extraction, the make includes, the correlation report and
the RC fit stay as they are. The RC table and the
margins also stay until the new block's first routed run, from which you
refit the table and then derive the margins, in that order.

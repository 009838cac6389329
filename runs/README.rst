====
Runs
====

Each run that decided something has a record in this folder. Slack is the
worst over both clocks, setup at SS and hold at FF, from the flow's own
timing after extraction unless the row names sign-off. From route-rcx on,
that extraction is OpenRCX with the kit's rules, timed in OpenROAD, as in
sign-off, and ``scan_en`` is free as the flow times it. Earlier rows used the
router's own extraction. Area is the standard cell area without fill, taps
and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC markers
     - Area
     - Record
   * - synth-1
     - ``d5fa19f``
     - 6
     - synthesis
     - -25 (estimate)
     -
     -
     -
     -
     - 57,267 cells
     - ``synthesis.rst``
   * - route-1
     - ``2d40bf4`` to ``0bf2a80``
     - 6
     - final layout, partial sign-off
     - +4.3, sign-off +14.9
     - 0
     - +7.7, sign-off +6.2
     - 0
     - router 0, deck 1,237 (M7.W.2)
     -
     - ``first_route.rst``
   * - synth-2
     - ``4343e74``
     - 7
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 60,221 cells
     - ``synthesis.rst``
   * - place-2
     - ``18ee0e5``
     - 7
     - placement
     - +54.6
     - 0
     -
     - 0
     -
     -
     - ``route_lanes7.rst``
   * - route-2
     - ``49fe3f7``
     - 7
     - final layout
     - +7.0
     - 0
     - +6.1
     - 0
     - router 0
     - 10,753 um2
     - ``route_lanes7.rst``
   * - signoff-1
     - ``26a55f9`` on route-2
     - 7
     - whole sign-off, FAIL
     - +13.5
     -
     - +5.5
     -
     - deck 2,283 (M5.W.3)
     - 10,753 um2
     - ``route_lanes7.rst``
   * - corr-1
     - ``a3e380f``
     - 7
     - final layout, correlation study
     - +9.5
     - 0
     -
     - 0
     - router 0
     -
     - ``correlation.rst``
   * - signoff-2
     - ``5ba8446``
     - 7
     - whole sign-off, FAIL (grid, ir)
     - +15.4
     - 0
     - +5.8
     - 0
     - 0
     - 10,683 um2
     - ``signoff.rst``
   * - signoff-3
     - ``170629b``
     - 7
     - whole sign-off, FAIL (ir)
     - +15.4
     - 0
     - +5.8
     - 0
     - 0
     - 10,683 um2
     - ``signoff.rst``
   * - signoff-4
     - ``596a7f1``
     - 7
     - whole sign-off, PASS; scan check failed
     - +22.1
     - 0
     - +5.0
     - 0
     - 0
     - 10,844 um2
     - ``signoff.rst``
   * - signoff-5
     - ``3fc9fdb``
     - 7
     - whole sign-off, PASS; correlation missed
     - +19.3
     - 0
     - +5.5
     - 0
     - 0
     - 10,859 um2
     - ``signoff.rst``
   * - route-rcx
     - ``fd74a14``
     - 7
     - final layout, signoff-5 rebuilt, extracted by OpenRCX
     - +19.3
     - 0
     - +4.7
     - 0
     - 0
     - 10,859 um2
     - ``closure.rst``
   * - closure-1
     - ``8949a93``
     - 7
     - final layout
     - +2.7
     - 0
     - +4.5
     - 0
     - 0
     -
     - ``closure.rst``
   * - closure-2
     - ``8949a93`` with the layer range of ``911a4ea``
     - 7
     - final layout
     - +1.4
     - 0
     - +4.4
     - 0
     - 0
     -
     - ``closure.rst``
   * - closure-3
     - ``15a6387``
     - 7
     - final layout
     - +2.7
     - 0
     - +5.0
     - 0
     - 0
     -
     - ``closure.rst``
   * - closure-4
     - ``1d25338``
     - 7
     - final layout
     - +6.5
     - 0
     - +2.5
     - 0
     - 0
     -
     - ``closure.rst``
   * - signoff-6
     - ``09d52be``
     - 7
     - whole sign-off with ``--record``, PASS; correlation missed
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``signoff.rst``
   * - signoff-7
     - ``774381a``
     - 7
     - ``make signoff`` from an empty build folder, PASS with the record check; correlation missed
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``signoff.rst``, ``views.rst``
   * - signoff-8
     - ``c186fd2``
     - 7
     - ``make signoff`` from an empty build folder on the release 1.0 files, PASS with the record check; correlation missed
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``signoff.rst``
   * - release-1
     - ``c186fd2``
     - 7
     - ``signoff run --release`` on signoff-8's layout, PASS, exit 0; the correlation row is the project's own and not judged
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``signoff.rst``
   * - eco-1
     - ``e1997af``
     - 7
     - functional ECO on release 1.0's final database, timing of both releases in every mode and corner
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``eco.rst``
   * - signoff-9
     - ``b38aad1``
     - 7
     - ``make signoff`` from an empty build folder on release 1.1; FAIL: no synthesized netlist of the new RTL, three recorded figures moved by the new bound
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``signoff.rst``
   * - signoff-10
     - ``4a889bf``
     - 7
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on release 1.1, PASS, frozen check 6 of 6; correlation missed
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``signoff.rst``, ``eco.rst``
   * - release-2
     - ``4a889bf``
     - 7
     - ``signoff run --release`` on signoff-10's layout and record
     - +14.2
     - 0
     - +4.4
     - 0
     - 0
     - 10,845 um2
     - ``signoff.rst``
   * - e2
     - ``0245187``
     - 7
     - synthesis of the RTL with the stream outputs gated in reset, with its bench, four-state, power-up, mutant and coverage runs; layout not rebuilt
     - -1 (estimate)
     -
     -
     -
     -
     - 61,009 cells
     - ``e2.rst``
   * - builder-rate
     - ``686b2dd``
     - 7
     - testbench, mutants, coverage and four-state runs on release 1.1's RTL, PASS; 4.051 cycles a point on the one-bank tile
     -
     -
     -
     -
     -
     -
     - ``builder_rate.rst``
   * - spares-1
     - ``13bc556``
     - 7
     - final layout with 121 spare groups, release 1.1 netlist, not a release
     - +13.1
     - 0
     - +5.4
     - 0
     - router 0
     - 11,026 um2 with 164 um2 of spares
     - ``spares.rst``
   * - spares-2
     - ``91d54a3``
     - 7
     - spares-1 again with the spare record in the database, DEFs equal to spares-1's; sign-off ``constrained`` PASS
     - +13.1
     - 0
     - +5.4
     - 0
     - router 0
     - 11,026 um2 with 164 um2 of spares
     - ``spares.rst``
   * - nospares-1
     - ``5014a5c``
     - 7
     - final layout with ``SPARE_CELLS=0``, release 1.1 netlist, not a release
     - +6.1
     - 0
     - +0.7
     - 0
     - router 0
     - 10,683 um2
     - ``spares.rst``
   * - held-1
     - ``893b604``
     - 7
     - final layout of release 1.1's netlist with the core held at release 1.1's, no spares, not a release
     - +7.3
     - 0
     - +5.2
     - 0
     - router 0
     -
     - ``release_1.2.rst``
   * - e2-bound-1
     - ``fc78b08``
     - 7
     - global route of the gated RTL with the reset paths bounded by one period, stopped
     - -276.4 (global route)
     - -771.9
     - +7.4
     - 0
     -
     -
     - ``release_1.2.rst``
   * - release-1.2-1
     - ``aed2a06``
     - 7
     - final layout of release 1.2 in the development build, with ``make early check-floorplan check-spares check-flow``
     - +12.9
     - 0
     - +3.5
     - 0
     - router 0
     -
     - ``release_1.2.rst``
   * - signoff-11
     - ``3c81358``
     - 7
     - ``make signoff`` with ``--record`` on a clean checkout: releases 1.0 and 1.1 rebuilt byte for byte, release 1.2 SIGNOFF PASS with 29 checks, frozen against 1.1
     - +13.0, sign-off
     - 0
     - +3.5, sign-off
     - 0
     - router 0, deck 53,938 in 18 stock rules, not judged
     - 10,717 um2 with 160 um2 of spares
     - ``signoff.rst``
   * - release-3
     - ``3c81358``
     - 7
     - ``signoff run --release`` on signoff-11's layout and record, SIGNOFF PASS with 30 checks
     - +13.0
     - 0
     - +3.5
     - 0
     - router 0
     - 10,717 um2
     - ``signoff.rst``
   * - enable-duty-1
     - ``8f2f3e7``
     - 7
     - workload run on the RTL with the enable probe; 17 register groups and four whole-unit idle conditions worth a gate
     -
     -
     -
     -
     -
     -
     - ``enable_duty.rst``
   * - power-stream-1
     - ``3c81358``
     - 7
     - ``signoff run signoff/ogp_stream.toml --only power`` on signoff-11's build, the node stream from the first node beat to the last context beat: 179.26 mW
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - relchain-1 to relchain-3
     - ``beff19a``
     - 7
     - releases 1.2, 1.1 and 1.0 rebuilt from their copies, equal to the recorded SHA-256; release 1.3 laid out in ``build``, equal to release 1.2
     - +13.0
     - 0
     - +3.5
     - 0
     - router 0
     - 10,717 um2
     - ``release_chain.rst``
   * - gates-1
     - ``62faaf7`` to ``87a0349``
     - 7
     - synthesis; 37 clock gates added, every output equal to release 1.2 at every edge of the twelve runs
     - -11 (estimate)
     -
     -
     -
     -
     - 58,604 cells
     - ``clock_gates.rst``

   * - signoff-1.1-1
     - ``c83fe24`` (build of ``3c81358``)
     - 7
     - whole sign-off of release 1.1's own configuration with ``--record``: SIGNOFF PASS, 29 checks
     - +14.2 (sign-off)
     - 0
     - +4.4 (sign-off)
     -
     -
     - 10,845 um2
     - ``signoff.rst``
   * - recover-1
     - ``6f2b141``
     - 7
     - recovery stage on release 1.2's ECO database: 10,743 threshold changes, 17,482 cells downsized, rerouted with no router violation
     - +13.2 (before the reroute)
     - 0
     - +3.5
     -
     - router 0
     -
     - ``release_1.3.rst``
   * - release-1.3-1
     - ``8bc734e``
     - 7
     - tree stage; stopped: test enable of the lookup gate stalled repair, macros up to 19.7 ps late
     - -30.0 (tree stage)
     - -34,086
     - +6.0
     -
     -
     -
     - ``release_1.3.rst``
   * - release-1.3-2
     - ``6baa46b``, ``20bab35``
     - 7
     - routed and ECO kept; recovery stage failed on 100 added slew violations
     - +8.6
     - 0
     - +6.9
     - 0
     - router 0
     -
     - ``release_1.3.rst``
   * - release-1.3-3
     - ``98187b6``, ``085a284``
     - 7
     - final layout; recovery stage by thresholds (downsizing failed its check); macros up to 38.3 ps late
     - +8.2
     - 0
     - +6.3
     - 0
     - router 0
     -
     - ``release_1.3.rst``
   * - power-13-1, power-13-stream-1
     - ``98187b6``, ``085a284``
     - 7
     - power check of release-1.3-3: standard cells 17.45 mW over the workload, 24.99 mW in the stream window
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - signoff-probe
     - ``98187b6``, ``085a284``
     - 7
     - sign-off command alone on release-1.3-3's build: every check passed but record (figures not renewed)
     - +10.4
     - 0
     - +6.3
     - 0
     - deck passed
     -
     - ``release_1.3.rst``
   * - ctsz
     - ``6820cff``
     - 7
     - tree stage on release-1.3-3's placement with macro feed buffers: macros within 9.6 ps
     - -14.4
     - -2,794.8
     - +5.3
     -
     -
     -
     - ``release_1.3.rst``
   * - release-1.3-4
     - ``6820cff``
     - 7
     - final layout (make signoff stopped before the sign-off command); macros up to 16.9 ps late, gates met
     - +9.9
     - 0
     - +6.1
     - 0
     - router 0
     -
     - ``release_1.3.rst``
   * - ctsw
     - ``e925495``
     - 7
     - tree stage on release-1.3-4's placement, macros sized on the clock wire model: within 9.7 ps
     - -15.9
     - -4,787.8
     - +5.3
     -
     -
     -
     - ``release_1.3.rst``
   * - relchain-4
     - ``6820cff``
     - 7
     - make older-releases on a clean clone: releases 1.0, 1.1 and 1.2 byte for byte, 58 minutes
     -
     -
     -
     -
     -
     -
     - ``release_chain.rst``
   * - release-1.3-5, signoff-12
     - ``e925495``
     - 7
     - make signoff --record on a clean clone: SIGNOFF PASS, 29 checks; macros within 7.7 ps, gates within 13.8 ps
     - +9.6
     - 0
     - +5.9
     - 0
     - deck passed
     - 37,210 um2 die
     - ``release_1.3.rst``, ``signoff.rst``
   * - power-13-2, power-13-stream-2
     - ``e925495``, ``7767e3e``
     - 7
     - power check of release-1.3-5: standard cells 17.48 mW over the workload, 24.99 mW in the stream window; SS leakage 3,140.7 and 3,137.7 uW
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - release-4, relchain-5
     - ``26c7a8f``, ``ed5c7f1``
     - 7
     - signoff run --release on signoff-12's build: SIGNOFF PASS, 30 checks; older releases byte for byte
     - +9.6
     - 0
     - +5.9
     - 0
     - deck passed
     - 37,210 um2 die
     - ``signoff.rst``
   * - ci-times-1, ci-lanes-1
     - ``3d56010``, ``f9b05ed``
     - 7
     - CI on clean clones: each target alone, 2,080 s in all; then two lanes side by side, passed in 1,443 s
     - +9.4
     - 0
     - +5.9
     - 0
     - router 0
     -
     - ``ci_times.rst``
   * - signoff-13
     - ``e925495``
     - 7
     - make signoff on a second clean clone: release 1.3 with signoff-12's figures, SHA-256 of release 1.3 recorded; sign-off FAIL on the record check only, the clone's record being release 1.2's
     - +9.6
     - 0
     - +5.9
     - 0
     - deck passed
     - 37,210 um2 die
     - ``signoff.rst``
   * - grade-baseline-1
     - ``e925495``
     - 7
     - a clean build of release 1.3 timed at the 1.6 GHz grade's 625 ps: 6,328 failing endpoints, every one in a class
     - -92.4
     -
     - +5.9
     -
     -
     - 37,210 um2 die
     - ``speed_grade.rst``
   * - grade-trial-1
     - ``d7b6101``
     - 7
     - release 1.3's RTL laid out for 625 ps by the unchanged flow (``make GRADE=1600``): logic depth, the point port, the reset port and the bank address remain
     - -92.5
     - -329,895.8
     - +5.4
     - 0
     - router 0
     - 62.1% at the floorplan
     - ``speed_grade.rst``
   * - relchain-6
     - ``35dbd30``
     - 7
     - make older-releases on a clean clone with release 1.3 built from its own copy: releases 1.0 to 1.3 equal to their SHA-256, 51 minutes
     -
     -
     -
     -
     -
     -
     - ``release_chain.rst``
   * - grade-verify-1
     - ``075a7dc``
     - 7
     - the grade's RTL: four-state, power-up, bank-state, beat comparison against release 1.3, mutants (30 of 30, control 19 of 20) and coverage (99.8% and 99.4%), all passed
     -
     -
     -
     -
     -
     -
     - ``speed_grade.rst``
   * - grade-layout-1
     - ``075a7dc``
     - 7
     - release 1.4 laid out at 625 ps (``make check-flow check-clock check-gates``), the plan without M1: every stage met its margin, first attempt
     - +13.4
     - 0.0
     - +4.3
     - 0
     - router 0
     - 63.0% at the floorplan, 11,233 um2
     - ``speed_grade.rst``
   * - grade-power-1, grade-power-stream-1
     - ``075a7dc``, ``33e5611``
     - 7
     - sign-off power of grade-layout-1 over the workload and in the node-stream window, split by ``make power``: standard cells 21.36 and 30.89 mW at TT
     -
     -
     -
     -
     -
     -
     - ``speed_grade.rst``
   * - signoff-14
     - ``d825fc4``
     - 7
     - make signoff SIGNOFF_FLAGS=--record on a clean clone: release 1.3 rebuilt to its SHA-256, release 1.4 laid out equal to grade-layout-1, SIGNOFF PASS with 29 checks, frozen check 0 changes, 107 minutes
     - +10.3 (sign-off)
     - 0.0
     - +4.3 (sign-off)
     - 0
     - router 0
     - 11,233 um2
     - ``signoff.rst``
   * - release-5
     - ``81b1e26``
     - 7
     - signoff run signoff/ogp_1600.toml --release on signoff-14's build and record: SIGNOFF PASS with 30 checks, record 25 of 25, 37 minutes
     - +10.3 (sign-off)
     - 0.0
     - +4.3 (sign-off)
     - 0
     - router 0
     - 11,233 um2
     - ``signoff.rst``
   * - relchain-7
     - ``d825fc4``
     - 7
     - make older-releases on a clean clone: releases 1.0 to 1.3 equal to their SHA-256, 53 minutes
     -
     -
     -
     -
     -
     -
     - ``release_chain.rst``
   * - signoff-15
     - ``81b1e26``
     - 7
     - make signoff on a second clean clone: release 1.3 to its SHA-256, release 1.4 equal to signoff-14's, SIGNOFF PASS with 30 checks (record 25 of 25), views check passed, 120 minutes
     - +10.3 (sign-off)
     - 0.0
     - +4.3 (sign-off)
     - 0
     - router 0
     - 11,233 um2
     - ``signoff.rst``
   * - build-14-1
     - ``bcd94e8``
     - 7
     - ``make views`` on a fresh checkout: release 1.4's files, whose SHA-256 were recorded for its copy
     - +13.4
     - 0.0
     - +4.3
     - 0
     - router 0
     -
     - ``release_chain.rst``
   * - repair-place-1
     - ``f0e1eee``
     - 7
     - placement at 1.6 GHz: the clear sweep's linear group search on the worst path
     - -21.5
     -
     -
     -
     -
     -
     - ``repairs.rst``
   * - repair-layout-1
     - ``f47ab5f``
     - 7
     - whole flow at 1.6 GHz, no ECO repair; the same at ``RELEASE=1.5`` on ``7d1b168``
     - +18.6
     - 0.0
     - +3.1
     - 0
     - router 0
     -
     - ``repairs.rst``
   * - signoff-16
     - ``7d1b168`` to ``5048ff5``
     - 7
     - make signoff on a clean clone, continued after a fix to compare-ports: SIGNOFF FAIL in crossings (the ``hreadyout`` register sampling ``hresetn``), views check 1.17 ps off
     - +14.8 (sign-off)
     - 0.0
     - +3.1 (sign-off)
     - 0
     - router 0
     - 11,483 um2
     - ``repairs.rst``
   * - ci25
     - ``c583a0b``
     - 7
     - ``.ci/run`` on a clean clone with an empty home folder: passed in 1,211 s
     -
     -
     -
     -
     -
     -
     - ``ci_times.rst``
   * - ci26
     - ``f257071``
     - 7
     - ``.ci/run`` on a clean clone with an empty home folder: passed in 1,049 s
     -
     -
     -
     -
     -
     -
     - ``ci_times.rst``
   * - signoff-17
     - ``f257071``
     - 7
     - make signoff in signoff-16's clone pulled to the commit: release 1.4 to its SHA-256, SIGNOFF PASS with 29 checks at 1.6 GHz, views check passed, 76 minutes
     - +0.9 (sign-off)
     - 0.0
     - +5.4 (sign-off)
     - 0
     - router 0
     - 11,405 um2
     - ``signoff.rst``
   * - signoff-18
     - ``f257071``
     - 7
     - make signoff-1375 in a clone first built clean at ``cb33dea``, pulled to the commit: release 1.3 to its SHA-256, SIGNOFF PASS with 29 checks at 1.375 GHz, power goals met, 25 minutes
     - +16.1 (sign-off)
     - 0.0
     - +1.0 (sign-off)
     - 0
     - router 0
     - 11,387 um2
     - ``signoff.rst``
   * - lane-bench-1
     - ``f257071`` and ``6af4760``
     - 7
     - the simulator, one run at a time: the latency run with each beat held to its own edge fails on the RTL before the mend (25 beats at edge 10) and passes after it; all twelve runs pass at both periods; the restored ``hreadyout`` check fails on a bad copy that release 1.5's testbench passes
     -
     -
     -
     -
     -
     -
     - ``lane_latency.rst``
   * - model-lifted-1
     - ``2feca6c``
     - 7
     - set ownership model with two hash stages and both cuts lifted: no error, 55,449,240 states in 246 s
     -
     -
     -
     -
     -
     -
     - ``lane_latency.rst``
   * - signoff-19
     - ``6af4760`` to ``b766b81``
     - 7
     - make signoff in a clone built clean at ``6af4760`` and pulled to ``b766b81`` (no layout input changed): release 1.4 to its SHA-256, SIGNOFF PASS with 29 checks at 1.6 GHz, views check passed, 97 minutes
     - +10.7 (sign-off)
     - 0.0
     - +1.7 (sign-off)
     - 0
     - router 0
     - 11,491 um2
     - ``signoff.rst``
   * - signoff-20
     - ``6af4760`` to ``b766b81``
     - 7
     - make signoff-1375 in a clone of its own built clean at ``6af4760`` and pulled to ``b766b81``: release 1.3 to its SHA-256, SIGNOFF PASS with 29 checks at 1.375 GHz, power goals met, 32 minutes
     - +2.1 (sign-off)
     - 0.0
     - +5.4 (sign-off)
     - 0
     - router 0
     - 11,461 um2
     - ``signoff.rst``
   * - ci27
     - ``50c8236``
     - 7
     - ``.ci/run`` on a clean clone with an empty home folder: failed after 1,230 s at the floorplan check, utilization 63.50% over the 63.5% budget
     -
     -
     -
     -
     -
     -
     - ``ci_times.rst``
   * - ci28
     - ``cda5070``
     - 7
     - ``.ci/run`` with the floorplan waiver: stopped before its floorplan check for ci29
     -
     -
     -
     -
     -
     -
     - ``ci_times.rst``
   * - lane-bench-2
     - ``3c8c6b9``
     - 7
     - ``make lookup-idle``: 12 of 12 runs, 41 quiet stretches with the lookup clock gate closed, the bad copy of mutant 96 caught
     -
     -
     -
     -
     -
     -
     - ``lane_latency.rst``
   * - ci29
     - ``3c8c6b9``
     - 7
     - ``.ci/run`` on a clean clone with an empty home folder: passed in 1,420 s, the utilization waived at 63.50%
     -
     -
     -
     -
     -
     -
     - ``ci_times.rst``
   * - signoff-21
     - ``a9f9a0d``
     - 7
     - make signoff on a clean clone from synthesis: final DEF equal to signoff-19's, release 1.4 to its SHA-256, SIGNOFF PASS with 29 checks at 1.6 GHz, views check passed, ``make lookup-idle`` passed, 112 minutes
     - +10.7 (sign-off)
     - 0.0
     - +1.7 (sign-off)
     - 0
     - router 0
     - 11,491 um2
     - ``signoff.rst``
   * - signoff-22
     - ``9304322``
     - 7
     - make signoff-1375 on a clean clone from synthesis: final DEF equal to signoff-20's, release 1.3 to its SHA-256, SIGNOFF PASS with 29 checks at 1.375 GHz, 73 minutes
     - +2.1 (sign-off)
     - 0.0
     - +5.4 (sign-off)
     - 0
     - router 0
     - 11,461 um2
     - ``signoff.rst``
   * - ci30
     - ``9b9e631``
     - 7
     - ``.ci/run`` on a clean clone of main with an empty home folder: passed in 1,121 s
     -
     -
     -
     -
     -
     -
     - ``ci_times.rst``

=====================
Whole sign-off runs
=====================

After the first whole run (signoff-1, in the seven-lane record), four more
whole runs of ``signoff run signoff/ogp.toml --record`` were made, each on a
clean checkout of the commit named, rebuilt from synthesis with ``make synth
floorplan place cts route eco finish views``. Each took about 22 minutes.

signoff-2 and signoff-3
=======================

signoff-2 (``5ba8446``) passed 26 checks and failed two::

    FAIL  grid  fail pins: 175636 supply pins are on no net of their kind
          (global_connect ties cells that were added late): FILLER_0_1014/VDD ...
    ERROR ir    error run: the current of macro_clock_buffer_0, ... cannot be
          counted, since their supply pins are on no supply net

Cause: the placement stage held the nets of every port, to keep the port
buffers, and that also held VDD and VSS, so ``global_connect`` skipped the
fill cells and the macro clock buffers added later. Fix: hold signal nets
only (``08a6ecb``). signoff-3 (``170629b``) then passed 27 checks and failed
the static drop::

    FAIL  ir  fail drop/VDD: 3.5 % (at most 2), 24.5 mV at u_stage.u_even.u_macro (46.396, 77.52)
              fail drop/VSS: 3.7464 % (at most 2), 26.2 mV at u_stage.u_even.u_macro (46.396, 77.136)

The banks' pins read 16.3 mV and the worst cells 10.8 mV, so the drop sat in
the macros' own grid. A drop analysis of the floorplan with the macros' power
alone gave 10.9 mV through M5 straps every 4.8 um and 0.24 um M8 straps every
10.8 um, and 1.7 mV with M5 every 2.4 um and 0.4 um M8 every 2.7 um, which
``596a7f1`` adopted.

signoff-4
=========

signoff-4 (``596a7f1``) gave SIGNOFF PASS with 28 checks passed::

    PASS  ir           2 of 2 items passed, 777 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  drc          3 of 3 items passed, 626 s
    SIGNOFF PASS ogp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts on the same layout found a broken scan chain::

    check_floorplan: FAIL scan_chains: 16 chains hold 11959 scan flops, 732 left
    out, faults: {chain 11 breaks after 55 flops}

The chain was whole in the database. Timing repair had placed a
``CKINVDCx16`` clock inverter on its scan path, and both chain tracers knew
only BUF, HB and INV cells. They now follow clock inverters too
(``6d81c8e``). The place-stage hold on the port nets was replaced by a check
after each repair that gives a port driving logic a buffer of its own
(``3fc9fdb``). signoff-4's figures therefore stand for a layout that the
committed flow no longer builds, and signoff-5 repeats the run.

signoff-5
=========

signoff-5 (``3fc9fdb``) gave SIGNOFF PASS with 28 checks passed, and wrote
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ogp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts on the same layout: the floorplan and scan check,
the routed layout check, the scan shift through all 16 chains and the
four-state check passed, and of the figures the SLVT share (16.3%), the
macros' clock (within 3.4 ps of the lane flops) and the stage WNS rule
passed. The capacitance correlation missed, with 56.5% of long nets within
10% of extraction against 90%, so the design is not signed off. The antenna
check has no rules on this kit, and the power and drop figures rest on the
macros' typical-only views and the specification's macro powers.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
     - signoff-4
     - signoff-5
   * - setup slack, func, SS (ps)
     - +15.4
     - +15.4
     - +22.1
     - +19.3
   * - hold slack, func, FF (ps)
     - +5.8
     - +5.8
     - +5.0
     - +5.5
   * - static drop VDD, VSS
     - not measured
     - 3.5%, 3.7%
     - 0.85%, 0.89%
     - 0.85%, 1.04%
   * - power (mW)
     - 171.4
     - 171.4
     - 171.4
     - 171.0
   * - cell area (um2)
     - 10,683
     - 10,683
     - 10,844
     - 10,859

signoff-6 and signoff-7
=======================

signoff-6 is ``signoff run signoff/ogp.toml --record`` on a clean checkout
of ``09d52be``, the flow of the closure runs (``closure.rst``), with the
locked limits copied in and the layout rebuilt from synthesis. It gave
SIGNOFF PASS with 28 checks passed and wrote the ``runs/signoff.csv`` that
``774381a`` commits; the record check had no file to compare with yet.

signoff-7 is ``make signoff`` on a clean checkout of ``774381a`` in an empty
build folder, on a newly laid machine: the whole flow from synthesis, the
project's own checks, then the sign-off run without ``--record``. It took 51
minutes with eight threads. Its layout is that of signoff-6, every figure
below is equal in both, and the record check compared all 22 recorded
figures with ``runs/signoff.csv`` within 2%::

    PASS  slack        36 of 36 items passed, 278 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ogp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    slack setup/func/SS   0.014202 ns (at least 0), u_mc.s1_coefs[18]$_DFF_P_/QN to u_mc.s2_middle[41]$_DFF_P_/D
    slack hold/func/FF    0.004377 ns (at least 0), node_data[103] to u_node_in.skid_data[103]$_DFFE_PP_/D
    slack setup/shift/SS  6.5824 ns (at least 0), hwdata[0] to u_regs.u_bus.u_push_hold_gate.u_icg/ENA
    ir drop/VDD           1.0013 % (at most 2), 7.01 mV at clkbuf_2_0_0_clk (56.484, 87.75)
    ir drop/VSS           1.1244 % (at most 2), 7.87 mV at clkbuf_2_0_0_clk (56.484, 88.02)
    goals die_area_um2    37210 (at most 37300)
    record setup_slack_ns 0.014202, recorded as 0.014202 (within 0.0145)

The project's own checks on the same layout, in the same ``make signoff``:
the scan shift through all 16 chains, the four-state check, the path report
and the view checks passed. (An earlier version of this record also named
the floorplan and scan check and the routed layout check here, but
``make signoff`` does not run them; signoff-8 below ran them on the same
layout.) Of the figures the SLVT share (7.3%), the macros' clock
(within 10.5 ps of the lane flops) and the stage WNS rule passed, and the
capacitance correlation missed::

    correlation: median share of a net's length routed on another layer than planned: 24.8%
    correlation: median share of coupling in the extracted capacitance: 57.6%
    correlation: extracted WNS at SS after route_rcx: 6.5 ps
    correlation: verdict: missed: only 60.3% of long nets within 10%
    check_view_sdc: PASS, 4 slacks within 1.0 ps of sign-off
    check_view_liberty: PASS, 60 group slacks within 3.0 ps of flat timing

``make signoff`` therefore ended with exit 2 after the sign-off run, as it
must while the correlation row stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6 and signoff-7
   * - setup slack, func, SS (ps)
     - +19.3
     - +14.2
   * - hold slack, func, FF (ps)
     - +5.5
     - +4.4
   * - setup slack, shift, SS (ns)
     - +6.43
     - +6.48 (output), +6.58 (register)
   * - static drop VDD, VSS
     - 0.85%, 1.04%
     - 1.00%, 1.12%
   * - power (mW)
     - 171.0
     - 170.7
   * - cell area (um2)
     - 10,859
     - 10,845
   * - die area (um2), goal at most 37,300
     - 37,210
     - 37,210
   * - wire length (mm)
     - not recorded
     - 569
   * - clock skew, port skew (ps)
     - not recorded
     - 31.3, 6.9
   * - SLVT share
     - 16.3%
     - 7.3%
   * - long nets within 10% of extraction
     - 56.5% (router's extraction)
     - 60.3% (OpenRCX)

The worst drop of both rails now lies at a first-level clock buffer in the
west logic. Why it rose from signoff-5 was not traced. Both rails stay
within the 2% per rail.

signoff-8 and release-1
=======================

Both ran on a clean checkout of ``c186fd2``, the files of release 1.0, with
the locked limits copied in and an empty build folder.

signoff-8 is ``make signoff``: the whole flow from synthesis, the project's
own checks, then the sign-off run. It took 103 minutes with eight threads,
of which the sign-off run took 46: its constraint checks (``exceptions``,
``clocks``, ``constrained``, ``sdc``) ended last, at 2,768 s, behind a
one-thread timing session of the functional mode at SS. signoff-7 took 51
minutes in all on an earlier machine. signoff-8 gave SIGNOFF PASS with 29 checks, and the
record check compared every recorded figure with ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 641 s
    PASS  rtl          7 of 7 items passed, 898 s
            note: not a full proof: 270 of 39945 compare points rest on 20000 random cycles (u_mc.s2_high[10], u_mc.s2_high[11], u_mc.s2_high[12] and 267 more)
    PASS  ir           2 of 2 items passed, 1410 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ogp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    slack setup/func/SS   0.014202 ns (at least 0), u_mc.s1_coefs[18]$_DFF_P_/QN to u_mc.s2_middle[41]$_DFF_P_/D
    slack hold/func/FF    0.004377 ns (at least 0), node_data[103] to u_node_in.skid_data[103]$_DFFE_PP_/D
    slack setup/shift/SS  6.5824 ns (at least 0), hwdata[0] to u_regs.u_bus.u_push_hold_gate.u_icg/ENA
    ir drop/VDD           1.0013 % (at most 2), 7.01 mV at clkbuf_2_0_0_clk (56.484, 87.75)
    ir drop/VSS           1.1244 % (at most 2), 7.87 mV at clkbuf_2_0_0_clk (56.484, 88.02)
    goals die_area_um2    37210 (at most 37300)
    record setup_slack_ns 0.014202, recorded as 0.014202 (within 0.0145)

Its project checks gave what signoff-7's gave: the scan shift passed through
all 16 chains (``SCAN SHIFT PASS: 16 chains``) and its two bad inputs
failed as they must; the four-state check, the path report (every figure in
``paths.rst``), the abstract check (17 checks), the constraint views (4
slacks within 1.0 ps of sign-off) and the Liberty views (60 group slacks
within 3.0 ps of flat timing) passed; the SLVT share is 7.3% and the macros'
clock lies within 10.5 ps of the lane flops. The capacitance correlation
missed again with the same figures::

    correlation: 60.3% of them within 10% of extraction (at least 90%)
    correlation: median difference +1.20% (within 3%)
    correlation: median share of a net's length routed on another layer than planned: 24.8%
    correlation: median share of coupling in the extracted capacitance: 57.6%
    correlation: verdict: missed: only 60.3% of long nets within 10%

so ``make signoff`` ended with exit 2. The routed picture it drew is
byte for byte the committed ``images/final.png``. ``make signoff`` does not
run the floorplan and routed layout checks, so their commands (those of
``make check-floorplan`` and ``make check-flow``) were run after it on the
same build folder, each with its bad input::

    check_floorplan: PASS north_pins: 848 pins on the north edge in bus, bit and slot order on M5 and M7, out of place:
    check_floorplan: PASS scan_chains: 16 chains hold 12691 scan flops, 0 left out, faults:
    check_floorplan: all checks passed
    floorplan_bad: the check failed on the swapped pins, as it must
    check_flow: PASS slack: worst setup or hold slack 2.28 ps
    check_flow: all checks passed
    flow_bad: the check failed on the slack as it must

release-1 is ``signoff run signoff/ogp.toml --release`` in the same
checkout, on the layout signoff-8 built. It took 36 minutes and ended with
exit 0::

    PASS  rtl          7 of 7 items passed, 846 s
            note: not a full proof: 138 of 39945 compare points rest on 20000 random cycles (u_mc.s2_high[10], u_mc.s2_high[11], u_mc.s2_high[12] and 135 more)
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  sdc          21 of 21 items passed, 2154 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ogp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of signoff-8. The correlation row in
``signoff/pending`` has a key of the project's own, which the sign-off
command does not judge, so the release verdict does not cover that target:
the design stays not signed off for it. The number of compare points left to
random cycles was 138 in signoff-7 and release-1 and 270 in signoff-8 for
the same netlist; the cause was not traced.

signoff-9, signoff-10 and release-2
====================================

These are the runs of release 1.1, the functional ECO of ``runs/eco.rst``,
each on a clean checkout with the locked limits copied in and an empty build
folder. ``make signoff`` now rebuilds release 1.0 from its reverse patch,
runs the ECO on its final database and then builds and checks release 1.1.

signoff-9 (``b38aad1``) rebuilt release 1.0 byte for byte (its final DEF
equals the released one) and gave the ECO of eco-1: 2 cells added and 4 nets
rerouted. It took 97 minutes with eight threads, beside a CI run. The
sign-off run failed::

    PASS  frozen       6 of 6 items passed, 456 s
    PASS  rtl          7 of 7 items passed, 709 s
            note: not a full proof: 138 of 39945 compare points rest on 20000 random cycles (u_mc.s2_high[10], u_mc.s2_high[11], u_mc.s2_high[12] and 135 more)
    FAIL  record       19 of 23 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
            fail excepted_endpoints: 3494, recorded as 3488 (within 0.02)
            fail exceptions: 20, recorded as 18 (within 0.02)
            fail max_delays_ns: 36.727, recorded as 12.727 (within 0.255)
    SIGNOFF FAIL ogp (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, levels, faults

``gatesim``, ``size`` and ``equiv`` stopped with ``files.synth: there is no
file build/synth/ogp.v``. Release 1.1's layout starts from release 1.0's
netlist, so nothing in ``make signoff`` built the new RTL's synthesized
netlist, the equivalence reference. ``make signoff`` now builds it
(``4a889bf``). Three recorded figures moved because release 1.1's
constraints add the bound from ``hresetn`` to ``hreadyout`` in each mode: two
more exceptions, six more excepted endpoints, and 24 ns more of maximum
delay (4 ns in the functional mode and 20 ns in shift). Every other figure,
slack and drop equals release 1.0's. The release is therefore recorded anew,
with ``--record``, in signoff-10. Of the project's own checks of signoff-9,
the correlation missed, reading 60.3% within 10% and +1.20% again on release
1.0's route stage, and so did the RC refit (``layer_rc missed``, ``fit_rc:
cannot read the inputs: missing input build/layout/reports/global_route.guide``),
which looked for a global route beside release 1.1's final DEF, where the ECO
layout has none. This record first said that only the correlation missed,
which its log does not bear out. The refit now reads the guides of the
layout that it fits.

signoff-10 (``4a889bf``) is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout, which records release 1.1's figures in ``runs/signoff.csv``.
It took 97 minutes with eight threads, the sign-off run 38 of them,
and gave SIGNOFF PASS with 29 checks::

    PASS  frozen       6 of 6 items passed, 597 s
    PASS  gatesim      24 of 24 items passed, 724 s
    PASS  rtl          7 of 7 items passed, 891 s
    PASS  ir           2 of 2 items passed, 1281 s
    PASS  sdc          21 of 21 items passed, 2052 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ogp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a recording run. The frozen check
counted 2 cells added, none removed, resized or moved, and 4 nets rerouted.
``rtl`` left 138 compare points to random cycles, as release-1 did, with
``patience = 4``. Against release 1.0's record, six figures changed: the
three of the constraint above, ``synth_cells`` (60,203 to 59,314, the new
RTL's netlist), ``cell_area_um2`` (10,844.7 to 10,844.9) and
``wire_length_um`` (569,063 to 569,066). Setup +14.2 ps at SS, hold +4.4 ps
at FF, shift setup +6.48 ns, the drop (1.12% on VSS) and the power
(170.7 mW) are release 1.0's. The project's own checks passed except the
correlation (60.3% within 10%, +1.20%) and the RC refit, which missed as in
signoff-9 for want of a global route beside release 1.1's final DEF (this
record first named only the correlation), so ``make signoff`` ended non-zero
as it must while that row stands: the ECO timing of both releases, both
pictures, the scan shift through 16 chains with its bad inputs, the
four-state check, all twelve runs in four states, the 16 power-up seeds, the
path report with its bad inputs, the SLVT share (7.3%), the macros' clock
(10.5 ps) and the view checks with their bad inputs (4 constraint slacks
within 1.0 ps, 60 Liberty group slacks within 3.0 ps).

release-2 is ``signoff run signoff/ogp.toml --release`` in the same
checkout, on signoff-10's layout and record, written to its own folder:
it took 38 minutes and ended with exit 0::

    PASS  frozen       6 of 6 items passed, 568 s
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  sdc          21 of 21 items passed, 2248 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ogp: 30 passed; not applicable: antenna, rebuilt, levels, faults

As for release 1.0, the correlation row in ``signoff/pending`` has a key of
the project's own, which the release verdict does not cover, so the design
stays not signed off for that target.

Release 1.2
===========

signoff-11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
``3c81358`` with the locked limits copied in and an empty build folder. It
took 140 minutes with eight threads, beside a CI run for its first 40, and
the sign-off run 38 of them. It first rebuilt releases 1.0 and 1.1 and compared them with the recorded
SHA-256: all eight files matched, the synthesized and final netlists and
final DEF byte for byte and both GDS but for their write times, and the
check's bad inputs failed as they must::

    release_checksums: PASS 1.0 layout/final.def: 1f9f5862d89d3ecd170b1012d03bafc806e63ad8fcac83bb82e91c03f61c0393
    release_checksums: PASS 1.1 layout/final.def: d7443b4bd46ba38d459956295539d4e6bf364a4ea2b7eca5e89f150551a28f27
    release_checksums: 0 failures

It then built release 1.2 by the whole flow, whose final DEF came out byte
for byte as in the development run release-1.2-1, and gave SIGNOFF PASS
with 29 checks::

    PASS  frozen       4 of 4 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 662 s
    PASS  rtl          7 of 7 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  sdc          21 of 21 items passed, 2259 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ogp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 1.1's final DEF found no change in ports,
pins, pin order or outline, and counted 10,575 cells added, 13,989 removed,
43,018 resized, 58,142 moved and 78,089 nets rerouted, as a new layout
inside the same boundary must. ``rtl`` left 134 compare points to random
cycles, all in the motion compensation's products. Setup +13.0 ps at SS,
hold +3.5 ps at FF, the drop (1.23% on VSS) and the power (170.6 mW) are
within a few picoseconds and a tenth of a percent of release 1.1's. Against
release 1.1's record, ``runs/signoff.csv`` gained the one-bank tile's figure
(4.051 cycles a point), and ``synth_cells`` (59,314 to 58,923),
``cell_area_um2`` (10,844.9 to 10,717, spares included), the slacks, the
three exception figures (22 exceptions, 3,512 excepted endpoints, 38.181 ns
of maximum delay, for the new bound), ``power_mw`` and ``wire_length_um``
(569,066 to 556,579) changed.

The project's own checks passed except the correlation, which read 63.1% of
long nets within 10% (median +0.20%) on release 1.2's own route stage, so
``make signoff`` ended non-zero as it must while that row stands: the spare
check and picture, the ECO timing of releases 1.0 and 1.1, the timing of
releases 1.1 and 1.2 in every mode and corner (no miss), the scan shift
through 16 chains with its bad inputs, the four-state check, all twelve runs
in four states, the 32 random-state runs, the path report with its bad
inputs, the SLVT share (11.6%), the macros' clock (5.6 ps), the RC refit,
which now reads release 1.2's own global route, and the view checks with
their bad inputs.

release-3 is ``signoff run signoff/ogp.toml --release`` in the same checkout,
on signoff-11's layout and record, written to its own folder. It took 35
minutes and ended with exit 0::

    PASS  frozen       4 of 4 items passed, 523 s
    PASS  rtl          7 of 7 items passed, 862 s
    PASS  sdc          21 of 21 items passed, 2090 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ogp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The correlation row in ``signoff/pending`` has a key of the project's own,
which the release verdict does not cover, so release 1.2 stays not signed
off for that target.

Release 1.1's own configuration
===============================

signoff-1.1-1 is the whole run of ``signoff/release-1.1.toml`` with
``--record`` on signoff-11's build of ``3c81358``, in a clean checkout with
the locked limits, where ``build/release-1.1`` holds release 1.1's copies,
netlists and layout as that ``make signoff`` built them (their copies were
checked equal to a fresh patch of the tree). The command is the recipe of
``make signoff-1.1 SIGNOFF_FLAGS=--record``; the Makefile of that commit did
not yet pass the flags. It took 40 minutes::

    PASS  frozen       6 of 6 items passed, 557 s
    PASS  ir           2 of 2 items passed, 1569 s
    figures: ... synth_cells=59314 ... power_mw=170.73 period_ns=0.727
    setup_slack_ns=0.014202 hold_slack_ns=0.004377 ...
    SIGNOFF PASS release-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had nothing to compare, because ``runs/signoff.csv`` held
no ``release-1.1`` rows; the run wrote its 22 figures there, and those rows
are committed, so a later run of the configuration is held to them.
Setup (+14.2 ps at SS) and hold (+4.4 ps at FF) equal signoff-7's figures of
the same layout.

Release 1.3 (signoff-12 and release-4)
======================================

signoff-12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``e925495`` with the locked files and an empty build folder (136 minutes):
SIGNOFF PASS, 29 checks, frozen check 0 changes against release 1.2's final
DEF, goals ``cell_power_mw`` 17.483 and ``leakage_power_mw`` 2.4329; the
project's figures met but correlation (61.7%, pending). Excerpts are in
``release_1.3.rst``. release-4 is ``signoff run signoff/ogp.toml --release``
in the same clone after the record was committed (``26c7a8f``)::

    PASS  sdc          21 of 21 items passed, 2757 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ogp: 30 passed; not applicable: antenna, rebuilt, levels, faults

relchain-5, ``make older-releases`` on a clean clone of ``ed5c7f1``, exited
0 in 53 minutes with releases 1.0, 1.1 and 1.2 equal to their SHA-256.

Release 1.3 rebuilt (signoff-13)
================================

signoff-13 is ``make signoff`` without ``--record`` on a second clean clone
of ``e925495`` with the locked files and an empty build folder (94 minutes,
beside CI runs and timing sessions of other clones), run to give
release 1.3's own figures for the rows of the README that signoff-12's
record left out (the port and bank path report, skew, hold at SS and TT,
reset paths, spares, DRC, mutants and coverage). It rebuilt release 1.2 to
its SHA-256 and laid out release 1.3 with signoff-12's figures: setup
+9.6 ps at SS, hold +5.9 ps at FF, SLVT 6.7%, macros within 7.7 ps, gated
groups within 13.8 ps, correlation 61.7%, static drop 1.01% and 1.11%,
154.42 mW on the workload. Every target before the sign-off command
passed, ``make figures`` missing only the correlation, and ``make
check-views`` passed after it.

The sign-off command ended with SIGNOFF FAIL on the record check alone::

    FAIL  record       21 of 25 items passed, 0 s
    SIGNOFF FAIL ogp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The clone's ``runs/signoff.csv`` is that of ``e925495``, which still held
release 1.2's figures, because signoff-12's record was committed after it
(``26c7a8f``). The four misses are release 1.2 against release 1.3: cell
area 10,980 against 10,717 um2, workload power 154.42 against 170.64 mW,
wire length 576,268 against 556,580 um, and ``cell_power_mw``, which the
old record does not list. Every other check passed, 29 in all. A rebuild of
release 1.3 for its record is to be run from ``26c7a8f`` or later, whose
layout inputs equal ``e925495``'s.

Further figures of this run, used in the README: skew at the port registers
14.3 ps (``clk``) and 3.8 ps (``hclk``) at SS, 0 changes in the frozen check
with 13,906 cells added, 9,092 removed and 78,119 nets rerouted against
release 1.2, mutants 30 of 30 and 20 of 20, coverage 99.8% of lines and
99.4% of branches, 258 DRC rules passing on 79 of 392 windows with 57,291
markers in 18 rules that stock blocks break, and 65.2% utilization.

Release 1.4 (signoff-14 and release-5)
======================================

signoff-14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``d825fc4`` with the locked files and an empty build folder (107 minutes,
beside an older-release rebuild and a CI run of other clones). It rebuilt
release 1.3 from its copy to its SHA-256, laid out release 1.4 at
``GRADE`` 1600 equal to grade-layout-1 byte for byte, and signed it off
with ``signoff/ogp_1600.toml``: SIGNOFF PASS, 29 checks, the frozen check
finding 0 changes to ports, pins, pin order and outline against release
1.3's final DEF, and goals 6 of 6 (lanes, rate margin 0.178 nodes a
cycle, latency 10, 2.996 cycles a point, die area 37,210 um2). Its 23
figures were committed as ``81b1e26``. Excerpts and the timing by mode and
corner are in ``speed_grade.rst``.

Further figures of this run, used in the README: skew at the port registers
15.4 ps (``clk``, against 31.25 ps) and 3.5 ps (``hclk``) at SS, mutants 30
of 30 and 19 of 20, coverage 99.8% of lines and 99.4% of branches, 258 DRC
rules passing on 79 of 392 windows with 60,087 markers in 18 rules that
stock blocks break, and 66.0% utilization.

``make figures`` missed the correlation alone, so the target exits
non-zero, and its last step, ``make check-views``, stopped on
``build/signoff/ogp/report.json``, release 1.3's run folder, which the
Makefile still named. ``6bd792e`` takes the folder from the configuration,
and ``make check-views`` then ran on signoff-14's build at ``81b1e26``:
it passed in 13 minutes::

    check_abstract: PASS, 17 checks
    check_view_sdc: PASS, 4 slacks within 1.0 ps of sign-off
    check_view_liberty: PASS, 60 group slacks within 3.0 ps of flat timing
    3 passed, 0 failed

The last line is the views check failing on its three bad views, as it
must.

release-5 is ``signoff run signoff/ogp_1600.toml --release`` in the same
clone at ``81b1e26``, on signoff-14's build and record: it took 37 minutes and
ended with exit 0::

    PASS  frozen       4 of 4 items passed, 385 s
    PASS  sdc          21 of 21 items passed, 2240 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ogp_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared the run with the rows of ``81b1e26``.

signoff-15 is ``make signoff`` without ``--record`` on a second clean clone
of ``81b1e26``, the commit whose Makefile names the configuration's run
folder (120 minutes, beside the release run and CI runs of other clones).
It rebuilt release 1.3 to its SHA-256, laid out release 1.4 equal to
signoff-14's final DEF byte for byte, and every step of the target
passed but the correlation figure, which ends it with a non-zero exit::

    SIGNOFF PASS ogp_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       25 of 25 items passed, 0 s
    check_abstract: PASS, 17 checks
    check_view_sdc: PASS, 4 slacks within 1.0 ps of sign-off
    check_view_liberty: PASS, 60 group slacks within 3.0 ps of flat timing

Its record check held it to signoff-14's committed figures.

Release 1.5
===========

signoff-16 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``7d1b168``. It rebuilt release 1.4 from its copy equal to the SHA-256 of
build-14-1::

    release_checksums: PASS 1.4 layout/final.def: 8b1f29b1584555e2ef2508c60c7a9e3f9a63fdbfaf5d172fcc675461f0c1414c
    release_checksums: PASS 1.4 layout/final.gds: content 5e551c708f9f05e7f8d9522d5501aa392ec886a03a6d36bc43470b5c51d016a7, only the write times differ

It stopped after 51 minutes at ``make compare-ports``, which ran release
1.5's testbench on release 1.3's copy. ``5048ff5`` gives both sides release
1.3's own testbench, and the target went on in the same clone. The sign-off
run then failed one check, and the views check missed by 1.17 ps::

    FAIL  crossings    7 of 8 items passed, 167 s
        fail reset/rst_n: hresetn to u_bus_reset.reset_n_stage1: stage 1 of 2 ...
    SIGNOFF FAIL ogp_1600 (not signed off): 28 passed; failed: crossings
    check_view_sdc: func   ss     setup       15.98         14.81      +1.17  FAIL

The run record Release 1.5 repairs gives the cause and the revert of the
``hreadyout`` register in ``9c8dbd9``.

signoff-17 is ``make signoff SIGNOFF_FLAGS=--record`` in the same clone,
pulled to ``f257071``, 76 minutes. Every stage whose inputs had changed was
built again: release 1.4's synthesis, whose netlist was unchanged, so its
layout was kept, and release 1.5's whole layout. It held release 1.4 to its
SHA-256 again, and every step of the target passed but the correlation
figure::

    check_reset_paths: the stream outputs switch on a clk edge alone
    check-reset-paths: release 1.4's reset-to-output paths are caught
    compare_ports: PASS, every output at every edge equals 3c81358
    PASS  crossings    8 of 8 items passed, 186 s
    PASS  frozen       4 of 4 items passed, 224 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ogp_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_abstract: PASS, 17 checks
    check_view_sdc: PASS, 4 slacks within 1.0 ps of sign-off
    correlation: verdict: missed: only 60.4% of long nets within 10%

The goals were lanes 7, rate margin 0.201 nodes a cycle, latency 10, first
beat latency 10, tile rate margin 0.580 nodes a cycle, 2.996 cycles a point
and a die area of 37,210 um2. The worst setup path at SS is the point
stream into motion compensation, at +0.9 ps. Its 26 figures are committed in
``runs/signoff.csv``.

signoff-18 is ``make signoff-1375 SIGNOFF_FLAGS=--record`` in a clone that
was first built clean at ``cb33dea`` (release 1.3's copy and the 1.375 GHz
grade) and pulled to ``f257071``, where the grade was laid out again, 25
minutes for the target after the build. It held release 1.3 to its SHA-256,
passed the spare cell, gated group (36 ps), macro clock and scan shift checks
on the grade's layout, and signed it off with ``signoff/ogp_1375.toml``::

    release_checksums: 0 failures
    spares: 160.0 um2 of spares, 1.46% of 10963.0 um2 of standard cells
    gates: 43 gates, worst offset 9.0 ps, 0 groups over a bound
    clock: macros within 7.5 ps of the lane flops, at most 15: met
    SCAN SHIFT PASS: 16 chains
    correlation: 61.3% of them within 10% of extraction (at least 90%)
    SIGNOFF PASS ogp_1375: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals were those of the 1.6 GHz grade and the two power goals, standard
cells 19.537 mW against 28.642 mW and leakage 2.4148 mW against 2.4806 mW
at TT. Setup at SS is +16.1 ps and hold at FF +1.0 ps at 727 ps. The target
exits non-zero for the correlation figure alone. Its 27 figures are committed
in ``runs/signoff.csv`` under ``ogp_1375``. It ran no path report, grade
paths, release timing, views check or power split.

Release 1.5 after the seven-lane latency mend
---------------------------------------------

The mend of the slots without a lookup (record Release 1.5: slots without a
lookup at seven lanes, and hreadyout at time zero) changed the RTL, so both
grades were laid out again and signed off. Each grade has a clone of its
own, built clean from synthesis at ``6af4760`` (the RTL of the mend; the
1.6 GHz grade with ``make``, 21 minutes, and the 1.375 GHz grade with ``make
grade-1375``, 20 minutes) and pulled to ``b766b81`` (the testbench, model and
reverse patches), which changed no input of either layout.

signoff-19 is ``make signoff SIGNOFF_FLAGS=--record`` in the 1.6 GHz clone
at ``b766b81``, 97 minutes with release 1.4's rebuild from its copy. It held
release 1.4 to its SHA-256, every step of the target passed but the
correlation figure, and the views check passed::

    release_checksums: PASS 1.4 layout/final.def: 8b1f29b1584555e2ef2508c60c7a9e3f9a63fdbfaf5d172fcc675461f0c1414c
    check_reset_paths: the stream outputs switch on a clk edge alone
    check-reset-paths: release 1.4's reset-to-output paths are caught
    compare_ports: PASS, every output at every edge equals 3c81358
    PASS  bench        16 of 16 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  crossings    8 of 8 items passed, 232 s
    PASS  frozen       4 of 4 items passed, 313 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ogp_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_abstract: PASS, 17 checks
    check_view_sdc: PASS, 4 slacks within 1.0 ps of sign-off
    check_view_liberty: PASS, 60 group slacks within 3.0 ps of flat timing
    correlation: verdict: missed: only 62.2% of long nets within 10%

The goals were lanes 7, rate margin 0.201 nodes a cycle, latency 10, first
beat latency 9, tile rate margin 0.580 nodes a cycle, 2.996 cycles a point
and a die area of 37,210 um2. The bench printed
``one_grant_latency_cycles`` 9 in the latency run. Setup at SS is +10.7 ps
(the tile control's seed into a node hasher) and hold at FF +1.7 ps
(``pt_data`` into motion compensation), in the sign-off run and in the
views check alike. The flow's own final timing read +10.3 ps and +4.4 ps.
The mutant draw caught 30 of 30 and 18 of 20 in control logic. Its two
survivors are the point buffer's tile-first load that ``make point-first``
catches, and ``~(|eligible)`` inverted in the arbiter's idle term, which
only keeps the lookup clock running: a window position is eligible only
while it is present, and ``~(|present)`` is in the same term, so no output
changes. The figures are committed in ``runs/signoff.csv``, and the picture
is ``runs/images/release_1.5_final.png``.

signoff-20 is ``make signoff-1375 SIGNOFF_FLAGS=--record`` in the
1.375 GHz clone at ``b766b81``, 32 minutes for the target after release
1.3's rebuild from its copy (``make release-1.3-checksums``, run ahead in the
same clone while signoff-19 ran). It held release 1.3 to its SHA-256, passed
the spare cell, gated group (36 ps), macro clock and scan shift checks on the
grade's layout, and signed it off with ``signoff/ogp_1375.toml``::

    release_checksums: PASS 1.3 layout/final.def: 3109806301b75bc0cd9c43026e487c88a27750d71ee281e104743d502e71ff3c
    release_checksums: 0 failures
    spares: 160.0 um2 of spares, 1.45% of 11007.5 um2 of standard cells
    gates: 43 gates, worst offset 14.4 ps, 0 groups over a bound
    clock: macros within 11.9 ps of the lane flops, at most 15: met
    SCAN SHIFT PASS: 16 chains
    correlation: 63.6% of them within 10% of extraction (at least 90%)
    SIGNOFF PASS ogp_1375: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals were those of the 1.6 GHz grade and the two power goals, standard
cells 18.922 mW against 28.642 mW and leakage 2.4258 mW against 2.4806 mW at
TT. Setup at SS is +2.1 ps and hold at FF +5.4 ps at 727 ps; the layout
before the mend read +16.1 ps and +1.0 ps. This layout's placement missed
its stage margin by 16.3 ps, its routed layout read -0.2 ps at SS before the
timing ECO, and the flow's final timing +5.0 ps. The mutant draw gave the
results of signoff-19. The target exits non-zero for the correlation figure
alone. The figures are committed in ``runs/signoff.csv`` under ``ogp_1375``,
and the picture is ``runs/images/release_1.5_1375_final.png``. It ran no
path report, grade paths, release timing, views check or power split.

signoff-21 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``a9f9a0d``, whose code is that of ``3c8c6b9`` (the floorplan waiver and
``make lookup-idle``; later commits changed records and the tools' notes
only), 112 minutes from synthesis with release 1.4's rebuild. Its
synthesized netlist and final DEF have the SHA-256 of signoff-19's
(``8f26594b...`` for the DEF), and every figure of the sign-off run equals
signoff-19's, so ``runs/signoff.csv`` did not change::

    release_checksums: PASS 1.4 layout/final.def: 8b1f29b1584555e2ef2508c60c7a9e3f9a63fdbfaf5d172fcc675461f0c1414c
    lookup_idle: 12 of 12 runs passed with 41 quiet stretches, 0 of 1 bad copy not caught
    compare_ports: PASS, every output at every edge equals 3c81358
    SIGNOFF PASS ogp_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_abstract: PASS, 17 checks
    check_view_sdc: PASS, 4 slacks within 1.0 ps of sign-off
    check_view_liberty: PASS, 60 group slacks within 3.0 ps of flat timing
    correlation: verdict: missed: only 62.2% of long nets within 10%

signoff-22 is ``make signoff-1375 SIGNOFF_FLAGS=--record`` on a clean clone
of ``9304322`` (the code of ``3c8c6b9``): release 1.3's rebuild and the
grade's layout in 40 minutes, then 33 minutes for the target. Its final DEF
has the SHA-256 of signoff-20's (``cdb36397...``), and every figure equals
signoff-20's::

    release_checksums: 0 failures
    SIGNOFF PASS ogp_1375: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    correlation: verdict: missed: only 63.6% of long nets within 10%

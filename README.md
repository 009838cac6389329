# Alpamayo-OGP

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar point-cloud
encoder. It predicts the child occupancy of every current-frame octree node from a
motion-compensated reference frame: reference points are rotated, translated and
built into a hashed octree in one set of an SRAM store, while current-frame node
descriptors, eight per beat, are hashed, looked up in the other set by seven lookup
lanes and leave as eight context words per beat in their arrival order. The block
is one flat level, `ogp`, in ASAP7 at 1.375 GHz, with 18 SRAM macros.

![Routed layout](runs/images/final.png)

The picture shows the final routed layout of release 1.2 (run signoff-11):
the store macros in one row along the south edge, the staging macros in
column 0 at the west, the lookup, builder and context logic above the macro
row, and the three streams' pins on the north edge. The design is **not
signed off**: the capacitance correlation before routing, one of the
requirements' targets, is missed, and it stands in `signoff/pending` with its
figure, cause and every attempt.

## Release 1.3

Release 1.3 is release 1.2's function and boundary with the clocks gated
where registers hold and cells recovered for power, and `make` builds it in
`build/`. `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
`e925495` (run signoff-12, 136 minutes) rebuilt release 1.2 to its SHA-256,
laid out release 1.3 inside release 1.2's outline, core and pins, and ended
with SIGNOFF PASS (29 checks), the frozen check finding no change to ports,
pins, pin order or outline. `signoff run signoff/ogp.toml --release` on the same build and record (run release-4) gave SIGNOFF PASS (30 checks, record 26 of 26), and `make older-releases` rebuilt releases 1.0 to 1.2 byte for byte on a clean clone of `ed5c7f1` (relchain-5). Release 1.3 is the signed-off release; the correlation stays open as for every release.

What changed since release 1.2:

- 37 new clock gates in the RTL (43 in all), on register groups chosen by
  their enable duty while their unit works and on whole units while they
  are idle (builder, lookup side, motion compensation); every output is
  equal to release 1.2's after every edge of all twelve testbench runs
  (`make compare-ports`), with the locked testbench, mutants and coverage
  as before (run gates-1, `runs/clock_gates.rst`).
- The clock gates' test enables on a net of their own, and the macros'
  leaf buffers fed, where far from an ungated leaf, by a buffer of their
  own beside a nearer ungated tree net, sized on the clock wire model;
  `make check-clock` and `make check-gates` hold every macro and gated
  group to the plan's bounds (`doc/plan.rst`, section Power).
- A recovery stage after routing (`flow/recover.tcl`): thresholds raised
  where 20 ps of setup and the hold margin stay, checked again on its own
  extraction (`doc/flow.rst`, Recovery stage); 10,728 cells changed.
- Release 1.2's baseline power in both windows of the serial workload,
  the plan and its review (`runs/power.rst`, `doc/plan.rst`,
  `doc/design_review.rst`).

| Figure (run) | Release 1.3 | Release 1.2 |
|---|---|---|
| Setup at SS, hold at FF (signoff-12; signoff-11) | +9.6 ps, +5.9 ps | +13.0 ps, +3.5 ps |
| Standard-cell power, whole workload, TT (signoff-12) | 17.48 mW (51.9%; goal at most 28.642) | 33.70 mW |
| Standard-cell power, node-stream window, TT (power-13-stream-2) | 24.99 mW (59.2%) | 42.24 mW |
| Leakage at TT, macros included (signoff-12) | 2.433 mW (goal at most 2.4806) | 2.481 mW |
| Leakage at SS, 100 C, whole run / stream window (power-13-2, est.) | 3,140.7 / 3,137.7 uW | 3,438.9 / 3,402.7 uW |
| Macros' clock against the lane flops (release-1.3-5) | within 7.7 ps (bound 15) | 5.6 ps |
| Gated groups against their reference (release-1.3-5) | within 13.8 ps (bounds 36 and 15) | 3.0 ps |
| Static drop, VDD / VSS (signoff-12; signoff-11, est.) | 1.01% / 1.11% | 1.16% / 1.23% |

Still open for release 1.3: the capacitance correlation before routing
(61.7% against 90%, row correlation of `signoff/pending`, as for every
release), the downsizing pass of the recovery stage (written, off, see
`doc/flow.rst`), and the stream window's clock-pin split, whose session
stops on its own 1% check (`runs/power.rst`).

## Building each release

Every release is rebuilt from this checkout, each in its own folder. The
older releases are built from copies of `rtl/`, `constraints/`, `tb/` and
`tests/cases/` that the reverse patches in `eco/` take back one release at
a time.

| Release | Folder | Command | Sources |
| --- | --- | --- | --- |
| 1.3 | `build` | `make` | `rtl/` and `constraints/` |
| 1.2 | `build/release-1.2` | `make release-1.2` | copies patched by `eco/release-1.2.patch` |
| 1.1 | `build/release-1.1` | `make release-1.1` | release 1.2's copies patched by `eco/release-1.1.patch`, and the functional ECO on release 1.0's layout |
| 1.0 | `build/release-1.0` | `make release-1.0` | release 1.1's copies patched by `eco/release-1.0.patch`, without spare cells |

Each release command builds the final layout and its parasitics, and `make
release-1.2-views` (likewise for 1.1 and 1.0) builds the hand-off views.
Every synthesis and layout stage gets the release that it builds in
`RELEASE`, and `flow/settings.tcl` sets `release` from it (1.3 when a stage
is run by hand without it), so that a flow script can tell the releases
apart. `make RELEASE=1.2` on its own stops with a message, because release
1.2 needs its own netlist and folders.

`eco/release-1.2.patch` is generated by `make release-1.2-patch`, which
writes `git diff` between this checkout's `rtl/` and `constraints/` and
commit `3c81358`. Write it again and commit it with every change to either
folder, and add new files to git first, because the diff leaves out files
that git does not know. Release 1.2's copy is refused while the patch
differs from the tree (`make check-release-1.2-patch`).

`make older-releases` rebuilds releases 1.0, 1.1 and 1.2, times releases
1.0 and 1.1 in every mode and corner and draws the area of release 1.1's
ECO, then compares the synthesized and final netlists, final DEF and GDS
of all three with the SHA-256 in `runs/release_checksums.txt`. Release 1.2's
checksums come from signoff-11's build of `3c81358`. The older releases
are not part of `make signoff` or of CI. On an empty build folder, runs
relchain-1 and relchain-2 rebuilt all three byte for byte (56 minutes), and
relchain-3 laid out release 1.3 with release 1.2's bytes and timing (run
record Release chain). Run relchain-4, `make older-releases` on a clean
clone of `6820cff` (whose flow differs from the signed-off `e925495` only in
release 1.3's tree stage), rebuilt all three byte for byte again in 58
minutes.

## Release 1.2

Release 1.2 is the files of commit `3c81358`, and `make release-1.2`
rebuilds it byte for byte from this checkout. The commits up to `c83fe24`
add only documents and the records of its release runs, `runs/signoff.csv`
and the figure in `signoff/pending` among them. It is a new base layout:
release 1.1's RTL with one more fix, laid out again by the whole flow with
spare cells placed by plan, inside release 1.1's outline, core and pins,
which chip integration has placed and routed to.

What changed since release 1.1:

- RTL: `node_ready`, `pt_ready` and `ctx_valid` are each ANDed with the
  `rst_n` port (`0245187`), so they are low from time zero at power-up and
  follow a fall of `rst_n` within a bounded time, where they were unknown at
  the first two `clk` edges of a power-up and took beats at two edges of a
  reset in mid-traffic (review point E2). No register but the synchronizer's takes
  raw `rst_n`. No other RTL line changed but two comments.
- Constraints: both modes bound the new paths by two `clk` periods with
  both port budgets counted, as `hresetn` to `hreadyout`, and the testbench
  asserts at every release that the rising `rst_n` never switches them. One
  period, which would also close the first edge after a fall in
  mid-traffic, could not be met (`runs/e2.rst`, section Bound of the reset
  paths), so a source that keeps offering can still lose the beats taken
  at the one or two edges before the outputs are low.
- Tests: every four-state run reads the three outputs at every `clk` edge
  with `rst_n` low, and `make power-up` also runs a core reset in
  mid-traffic from 16 random states with the sources offering, counting
  every beat that changes hands in reset. Release 1.1 fails both (12 of 12
  runs, 32 of 32 runs), release 1.2 passes. `test=tiles` now builds a tile
  whose points each put two read-modify-writes into one bank from a full
  staging FIFO, and holds it to the builder's worst case derived in the
  specification, 4P + 16 cycles (run builder-rate, `runs/builder_rate.rst`).
- Spare cells: 118 groups of 13 cells under the prefix `spare_`, 1.52% of
  the standard-cell area, on a grid that is four times as dense at the
  register interface, the stream ports, the arbitration, the builder and
  the context former (plan, section Spare cells). The placement stage puts
  them on legal sites after global placement, every later stage fails if
  one moved, and `make check-spares` holds them to the plan's 30 um bound.
  `runs/images/place_spares.png` shows them over the macros, with the
  plan's regions hatched.
- Flow: the floorplan keeps release 1.1's 493 rows of 4,934 sites instead
  of sizing the core from the netlist, and the rest of the flow, its
  macro placement, grid, clock structure, margins and RC tables are
  unchanged.
- Sign-off: `signoff/ogp.toml` signs off release 1.2 with a `[frozen]`
  table whose start is release 1.1's final DEF, built in the same checkout,
  keeping ports, pins, pin order and outline. Release 1.1 has its own
  configuration, `signoff/release-1.1.toml`, on its own copies.
- Older releases: `eco/release-1.1.patch` is the reverse of this release's
  RTL, constraint, testbench and case changes, and `make release-1.1` and
  `make release-1.0` rebuild both releases from it and `eco/release-1.0.patch`
  in their own folders. `make signoff` compared their netlists, final DEF
  and GDS with the SHA-256 recorded in `runs/release_checksums.txt` from
  signoff-10's build.

Release 1.2 was built and judged on a clean checkout of `3c81358` with the
locked limits copied in and an empty build folder (`runs/signoff.rst`).
signoff-11 (`make signoff SIGNOFF_FLAGS=--record`, 140 minutes) rebuilt
releases 1.0 and 1.1 byte for byte, laid out release 1.2 and gave SIGNOFF
PASS with 29 checks, the frozen check against release 1.1 among them; every
project check passed except the correlation, so the target ended with a
non-zero exit, as it must while that row stands in `signoff/pending`.
release-3 (`signoff run signoff/ogp.toml --release` on signoff-11's build, 35
minutes) gave SIGNOFF PASS with 30 checks, the record check (25 of 25
against the new `runs/signoff.csv`) and the frozen check among them, and
exit 0. The correlation row has a key of the project's own, which the
sign-off command does not judge.
Figures marked (est.) rest on the macros' typical-only timing views or on
the specification's macro powers.

## Release 1.1

Release 1.1 is the files of commit `4a889bf`, and `make release-1.1` rebuilds
it byte for byte from this checkout. It fixed one defect of release 1.0 at the
register interface: `hreadyout` could power up low and stay low for up to four
`hclk` cycles while `hresetn` was low. It is high from time zero at
power-up, without a clock edge, and within 3,000 ps of a later fall of
`hresetn` at its pin (`hreadyout` is
`!(data_phase && bus_reset && hresetn)`, `17506f7`). The fix was made by a
scripted functional ECO on release 1.0's routed database that added two
gates and moved, resized or removed no released cell (`runs/eco.rst`). It
was judged on clean checkouts (`runs/signoff.rst`): signoff-10 (`make signoff
SIGNOFF_FLAGS=--record`, 97 minutes) and release-2 (`signoff run
signoff/ogp.toml --release`, 38 minutes) gave SIGNOFF PASS, the frozen check
against release 1.0 among them. Every project check of signoff-10 passed
except the correlation and the RC refit, which then looked for a global route
beside release 1.1's final DEF, where the ECO layout has none (the record
first named only the correlation). The refit now reads the guides of the
layout that it fits. Release 1.1 now has its own sign-off configuration,
`signoff/release-1.1.toml` (`make signoff-1.1`), which was not run in this
checkout.

## Release 1.0

Release 1.0 is the files of commit `c186fd2`, and `make release-1.0` rebuilds
it byte for byte from this checkout. It was built and judged on a clean
checkout with the locked limits copied in and an empty build folder: signoff-8
(`make signoff`, 103 minutes) and release-1 (`signoff run signoff/ogp.toml
--release`, 36 minutes) both gave SIGNOFF PASS with 29 checks
(`runs/signoff.rst`).

## Targets and results

Release 1.2's figures come from signoff-11 (`make signoff` on a clean
checkout of `3c81358`) unless the row names another run.

| Target | Bound | Result | Run |
| --- | --- | --- | --- |
| Core clock `clk` at SS, 0.63 V, 100 C, setup | 727 ps, 25 ps uncertainty | +13.0 ps | signoff-11 (`3c81358`) |
| Hold at FF (also at SS and TT) | 8 ps uncertainty | +3.5 ps at FF, +14.9 ps at SS, +7.9 ps at TT | signoff-11 |
| Stream outputs while `rst_n` is low | no beat taken while the logic behind the port is in reset | low from time zero at power-up; in mid-traffic low at the receiver within 1,164 ps of the fall at the pin, the second `clk` edge after it, or the third after a fall more than 290 ps past an edge; 12 of 12 four-state runs and 32 of 32 random-state runs pass without delays, release 1.1 fails all | signoff-11, `make four-state-bench`, `make power-up` |
| `rst_n` to `node_ready`, `pt_ready`, `ctx_valid` | two `clk` periods, port budgets counted, so 1,164 ps from the fall at the pin to low at the receiver | +297.4 ps at SS (`ctx_valid`, 576.6 ps from the pin to the port, arriving 866.6 ps after the launch; the other two not recorded); +13,422.9 ps in shift | signoff-11, `make release-timing` |
| `hreadyout` while `hresetn` is low | high, from power-up | high from time zero at power-up; after a later fall high at the master within 3,000 ps of the fall at the pin, the second `hclk` edge after it, or the third after a fall more than 1,000 ps past an edge | signoff-11, `make four-state-bench`, `make power-up` |
| `hresetn` to `hreadyout` | two `hclk` periods, port budgets counted, so 3,000 ps from the fall at the pin to high at the master | +1,761.7 ps at SS; +13,762.6 ps in shift | signoff-11, `make release-timing` |
| Boundary of release 1.1 | ports, pins, pin order and outline unchanged | the frozen check against release 1.1's final DEF passes 4 of 4 items with 0 changes; inside it 10,575 cells were added, 13,989 removed and 78,089 nets rerouted, as a new layout does | signoff-11 |
| Older releases | rebuilt byte for byte | release 1.0 and 1.1: synthesized and final netlists and final DEF equal to the recorded SHA-256, GDS equal but for its write times | signoff-11, `make release-checksums` |
| Spare cells | 1% to 2% of the cell area, every region of the plan, within 30 um of every logic cell for each kind | 118 groups, 160.0 um2 (1.52%), in all five regions, at most 24.4 um | signoff-11, `make check-spares` |
| Fabric clock `hclk` at SS, setup | 2.0 ns, 60 ps uncertainty | +388.1 ps (register to `hrdata`) | signoff-11, `make paths` |
| `hclk` hold at FF | 8 ps uncertainty | +8.6 ps (register to register), +9.7 ps (`hwdata` to a register) | signoff-11, `make paths` |
| Scan shift at 100 MHz | 10 ns | +6.39 ns setup, +3.5 ps hold; 16 chains shift through in simulation | signoff-11, `make release-timing`, `make scan-shift` |
| Node and context ports | 290 ps outside | node in +30.5 ps setup, +10.8 ps hold; context out +81.3 ps, `ctx_ready` +74.7 ps setup, +38.2 ps hold; `node_ready` +151.8 ps | signoff-11, `make paths` |
| Point stream ports | 360 ps outside | `pt_valid` +31.4 ps setup, `pt_data` +13.2 ps hold; `pt_ready` +122.6 ps | signoff-11, `make paths` |
| AHB-Lite ports | 1.0 ns outside on `hclk` | `hwdata` +652.7 ps setup, +9.7 ps hold; `hrdata` +388.1 ps | signoff-11, `make paths` |
| Scan ports, shift mode | 3 ns outside | `scan_in` +6,721.3 ps setup, +15.3 ps hold; `scan_out` +6,638.8 ps | signoff-11, `make paths` |
| Skew at the port registers | 36 ps (`clk`), 100 ps (`hclk`) | 6.7 ps at the port registers, the worst corner; 21.5 ps over all registers | signoff-11 |
| Bank arbitration to macro address, SS | met in the cycle won | +33.3 ps (est.), 169.1 um, mostly M6, M7 and M2 | signoff-11, `make paths` |
| Arbitration to macro enable, SS | same cycle | +56.6 ps (est.), 168.1 um, mostly M6, M7 and M3 | signoff-11, `make paths` |
| Macro read data to lane return register, SS | one cycle | +137.3 ps (est.), 121.6 um, mostly M6, M7 and M5 | signoff-11, `make paths` |
| Any start into the lane return register, SS | one cycle | +100.5 ps, 270.9 um, mostly M6, M7 and M5 | signoff-11, `make paths` |
| Builder write into the store, SS | one cycle | +81.0 ps (est.), 344.4 um, mostly M4, M6 and M7 | signoff-11, `make paths` |
| Clear write into the store, SS | one cycle | +66.9 ps (est.), 264.0 um, mostly M6, M3 and M2 | signoff-11, `make paths` |
| Lookup lanes | 3 to 7, planned 6 | 7 | signoff-11, bench |
| Sustained rate | two thirds of the lanes, 4.67 nodes per cycle | 5.036 nodes per cycle | signoff-11, test=workload |
| Node in to contexts out | at most 10 cycles | 8 | signoff-11, test=latency |
| Point rate | one point per three cycles on hashed keys | 2.998 cycles per point, 2.997 on the pipe tiles and 2.998 on the short tiles | signoff-11, test=points, test=tiles |
| Builder worst case, one bank a point | 4P + 16 cycles (specification) | 4.051 cycles a point, 1,037 of 1,040 cycles | signoff-11, test=tiles |
| SLVT share | at most 35% of instances | 11.6% | signoff-11, `make figures` |
| Outline and utilization | about 2:1, long side north, 62% at the start | 266.44 x 133.11 um core, held at release 1.1's; 62.0% at the floorplan, 64.5% final | signoff-11 |
| Die area goal | at most 37,300 um2 | 37,210 um2 | signoff-11 |
| North pins | about 840, in the coder's order, M5 and M7 | 848 (424 on M5, 424 on M7), order checked | signoff-11, floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M8 and M9 only | signoff-11 |
| Static IR drop | 2% per rail | 1.16% VDD (8.12 mV), 1.23% VSS (8.58 mV) (est.) | signoff-11 |
| Power on the workload at TT | none stated | 170.6 mW (est.) | signoff-11 |
| Long nets, global-route capacitance within 10% of OpenRCX | 90% of nets over 20 um | **63.1%, missed**, on release 1.2's own route stage | signoff-11, `make figures` |
| Long nets, median difference | within 3% | +0.20% | signoff-11, `make figures` |
| Each stage's WNS less its margin against extracted WNS | at most 15 ps better | placement 7.3 ps, clock tree 10.1 ps, global route 6.9 ps worse | signoff-11, `make figures` |
| Macro clock against the lane flops | within 15 ps (plan) | 5.6 ps | signoff-11, `make figures` |
| DRC, LVS, router | no class beyond a stock block's | none; 53,938 markers in 18 rules that stock blocks break are not judged | signoff-11 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff-11 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | signoff-11 |

The port and bank path figures come from `make paths` on the final layout
and its OpenRCX extraction, with the sign-off constraints, and
`runs/paths.rst` gives the reports of release 1.0. Setup and hold of release
1.2 beside release 1.1 in every mode and corner are in
`runs/release_1.2.rst`.

## What is closed and what is open

Closed in release 1.2: the stream outputs low while `rst_n` is low from
power-up, with their failing runs on release 1.1; the builder's one-bank worst
case measured in the testbench and bounded in the specification; spare cells
placed by plan with their report and equivalence treatment; a new base layout
inside release 1.1's boundary, held by the frozen check; and releases 1.0 and
1.1 rebuilt byte for byte from their reverse patches.

Closed in release 1.1: `hreadyout` high while `hresetn` is low, from
power-up, the ECO on release 1.0's layout and its frozen check.

Closed in release 1.0: the RTL, testbench and reference model; the constraints
of both modes; synthesis, scan, floorplan, power grid, placement, clock tree,
routing, ECO and GDS; the hand-off views (GDS, abstract, Liberty for each mode
and corner, netlists, SPEF, SDC), each checked by `make check-views`
(`runs/views.rst`); the technology set-up, RC tables and stage margins; and
every check of the sign-off command.

Open, with their reasons:

- The capacitance correlation target (above). The router's forecast from the
  kit's extraction rules, a table refitted to OpenRCX and tables fitted to the
  router's extraction all missed it, because coupling is 59% of a long net's
  OpenRCX capacitance and the router moves a median 23.8% of a long net's
  length to another layer than planned (`runs/closure.rst`,
  `signoff/pending`). No new attempt was made for release 1.2.
- In a reset in mid-traffic the two-period bound on the paths from `rst_n`
  puts `node_ready`, `pt_ready` and `ctx_valid` low at the receiver only
  from 1,164 ps after the fall at the `rst_n` pin. The first `clk` edge
  after the fall, and the second after a fall more than 290 ps past an edge,
  can still see them high, and a source that keeps offering can lose the
  beats taken there. A bound of one period left 77 ps inside the block to
  `pt_ready` and 147 ps for the 338 um to `ctx_valid`, and the best
  placement trial missed both by 8 and 13 ps (`runs/e2.rst`). No simulation
  with the layout's delays checks these edges, because every testbench run,
  gate-level ones included, runs without delays. At power-up the outputs are
  low from time zero.
- Three mutants of the draw with `--seed 2` survive: bit 31 of the lookup-miss
  counter, which needs 2^31 misses and no testbench may preset; the active tile
  register loaded in every cycle, which changes no output in any reachable state;
  and the bus reset wait count, which only shows for a transfer presented during
  reset, which the bus protocol forbids (`doc/verification.rst`). The default
  draw catches every mutant.
- The SRAM macros have typical-only timing views, derated by 10%, and no layout:
  every path through a macro, the power and the static drop are estimates, and
  the GDS holds the two macro cells empty.
- The kit has no antenna rules, so the antenna check has nothing to judge.
- The sign-off DRC deck ran on 79 of the die's 392 windows, the default draw.
- Equivalence with the RTL leaves 134 of 39,945 compare points in signoff-11
  to 20,000 random cycles: bits of the motion compensation's products
  (`u_mc.s2_low`, `u_mc.s2_middle`, `u_mc.s2_high`) and two of its rounded
  sums (`u_mc.s4_coordinate`), which the check's last proof step gives up on
  after 3,000 conflicts, because synthesis rebuilds the multipliers. The project's own proof through the synthesis stages covers
  these registers (`doc/verification.rst`, section Equivalence with the RTL).
- The builder's worst case of 4P + 16 cycles is checked on one tile of 256
  points, one seed and one bank, and its idle allowance is argued, not
  proven (`runs/builder_rate.rst`).
- The reset ports' timing through the Liberty views is not judged, because a
  view turns their bounds into setup arcs (`doc/integration.rst`).
- No metal-only change has been made on the spares yet; the steps are in
  `doc/flow.rst` (section ECOs on release 1.2). Release 1.1's own sign-off
  configuration was not run in this checkout.
- Release 1.2 has no sign-off configuration of its own, since
  `signoff/ogp.toml` now signs off release 1.3. Its sign-off stands in
  release-3, on signoff-11's build.

Sign-off marks four checks not applicable: `antenna` (no rules in the kit),
`rebuilt` (no view is rebuilt from another level), `levels` (one level) and
`faults` (no fault list).

## Using the repository

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the testbench, mutants and coverage through the sign-off
command, the four-state check, every testbench run in four states and the
random-state runs, then release 1.3's synthesis and whole layout flow at full
size through detailed routing, with the early sign-off run on the placed
design, the floorplan check, the spare cell check, the routed layout check,
the scan shift through every chain, and the equivalence of the final netlist
with the RTL. The flow includes release 1.3's recovery stage and its two
extractions. On a clean clone of `a98d41d` with an empty home folder it
passed in 54 minutes on this machine, beside two layout runs. Other targets:

| Command | What it builds |
| --- | --- |
| `make` or `make views` | release 1.3: its hand-off views and everything before them |
| `make synth` | release 1.3's synthesized netlist, the equivalence reference, and its cell counts by unit |
| `make release-1.2`, `make release-1.2-views` | release 1.2's netlist, layout and parasitics, or its views, in `build/release-1.2`, from `eco/release-1.2.patch` |
| `make release-1.1`, `make release-1.1-views` | release 1.1's netlist, layout and parasitics, or its views, in `build/release-1.1`, also from `eco/release-1.1.patch` and the functional ECO |
| `make release-1.0`, `make release-1.0-views` | release 1.0's netlist, layout and parasitics, or its views, in `build/release-1.0`, also from `eco/release-1.0.patch` |
| `make release-1.2-patch`, `make check-release-1.2-patch` | `eco/release-1.2.patch` written from `git diff` against `3c81358`, or compared with it |
| `make release-1.2-checksums` | release 1.2, compared with the SHA-256 in `runs/release_checksums.txt` |
| `make release-checksums` | releases 1.0, 1.1 and 1.2, compared with the SHA-256 in `runs/release_checksums.txt` |
| `make eco-timing`, `make eco-picture` | setup and hold of releases 1.0 and 1.1 in every mode and corner, and the area that release 1.1's ECO changed |
| `make older-releases` | the two rows above with `make eco-timing` and `make eco-picture` |
| `make release-timing` | setup and hold of releases 1.2 and 1.3 in every mode and corner |
| `make four-state-bench`, `make power-up` | every testbench run in four states, and the random-state runs |
| `make compare-ports` | every output at every clock edge of each testbench run, against release 1.2's RTL |
| `make check-views` | the abstract against the final DEF, each SDC alone against sign-off, each Liberty view in a test top |
| `make check-spares` | the spare cells of the flow's own placement by kind and region, their distance bound, and the check failing on bad copies |
| `make spares-picture` | the placed spares and the regions of the plan, in `build/layout/place_spares.png` |
| `make paths` | the slack, routed length and layers of the bank paths and every port group, in `build/figures/paths.txt` |
| `make figures` | SLVT share, macro clock, the correlation report and an RC refit |
| `make refit-rc` | a per-layer RC table fitted to OpenRCX of the final layout |
| `make layer-moves` | where the router leaves the planned layers |
| `make signoff` | release 1.2 and its checksums, everything above from the netlist up except the older releases, the project's own checks, then the whole sign-off run of release 1.3 |
| `make signoff-1.1` | the sign-off run of release 1.1 on its own copies, with `SIGNOFF_FLAGS` passed on |
| `make model` | the two protocol models (outside CI) |

`make signoff` ends with a non-zero exit while the correlation row stands in
`signoff/pending`, after running every other check.

The project needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in `tools/README.rst`,
and the open tools OpenROAD, KLayout, Verilator and Rumur. `build/` holds every
result and is never committed. Everything that names the synthesis, layout,
simulation and equivalence tools is kept in `tools/`.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | functional specification |
| `doc/plan.rst` | structure, floorplan, clocking, sizes, bank path and port budgets, margins |
| `doc/interface.rst` | ports, registers and where requests meet |
| `doc/integration.rst` | integration notes: views, clocks, resets, scan, power grid, known limits |
| `doc/design_review.rst` | review findings and the tests and runs that cover them |
| `doc/verification.rst` | testbench runs, directed cases and mutant survivors |
| `doc/flow.rst` | implementation flow: technology set-up, RC tables, stage margins, correlation report |
| `runs/` | run table and run records |

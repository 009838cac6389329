# Alpamayo-OGP

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar point-cloud
encoder. It predicts the child occupancy of every current-frame octree node from a
motion-compensated reference frame. Reference points are rotated, translated and
built into a hashed octree in one set of an SRAM store, while current-frame node
descriptors, eight per beat, are hashed, looked up in the other set by seven lookup
lanes and leave as eight context words per beat in their arrival order. The block
is one flat level, `ogp`, in ASAP7 at 1.375 GHz, with 18 SRAM macros.

<img src="runs/images/release_1.3_final.png" width="560" alt="Routed layout of release 1.3">

The picture is the final routed layout of release 1.3 (run release-1.3-5,
commit `e925495`). The sixteen store macros stand in eight columns along the
south edge, two per bank, and the two staging macros at the west. The
lookup, builder and context logic lies above the macro row, and the three
streams' pins are on the north edge.

**Status.** Release 1.3 (commit `e925495`) passes the sign-off command
(SIGNOFF PASS in runs signoff-12 and release-4) and every project check but
the capacitance correlation before routing, which the specification
requires, so the block does not yet meet every target. The correlation
stands in `signoff/pending` with its figure and every attempt.

## Targets and results

| Target | Bound | Result | Run |
|---|---|---|---|
| Core clock `clk` at SS, 0.63 V, 100 C, setup | 727 ps, 25 ps uncertainty | +9.6 ps | signoff-12 |
| Hold at FF (also at SS and TT) | 8 ps uncertainty | +5.9 ps at FF, +19.2 ps at SS, +11.3 ps at TT | signoff-12, `make release-timing` |
| Stream outputs while `rst_n` is low | no beat taken while the logic behind the port is in reset | low from power-up, and within 1,164 ps of a later fall (below); 12 of 12 four-state and 32 of 32 random-state runs pass | signoff-13, `make four-state-bench`, `make power-up` |
| `rst_n` to `node_ready`, `pt_ready`, `ctx_valid` | two `clk` periods with the port budgets, 1,164 ps | +234.9 ps at SS (`ctx_valid`); +13,364.1 ps in shift | signoff-13, `make release-timing` |
| `hreadyout` while `hresetn` is low | high, from power-up | high from power-up, and within 3,000 ps of a later fall | signoff-13, `make four-state-bench`, `make power-up` |
| `hresetn` to `hreadyout` | two `hclk` periods with the port budgets, 3,000 ps | +1,719.7 ps at SS; +13,723.7 ps in shift | signoff-13, `make release-timing` |
| Boundary of release 1.2 | ports, pins, pin order and outline unchanged | 0 changes (frozen check, 4 of 4 items) | signoff-12, signoff-13 |
| Older releases | rebuilt byte for byte | 1.0, 1.1 and 1.2 equal to their SHA-256 (GDS with write times zeroed) | relchain-5; 1.2 also in signoff-12 and -13 |
| Spare cells | 1% to 2% of the cell area, every region, within 30 um of each logic cell | 118 groups, 1.55%, all five regions, at most 24.4 um | signoff-13, `make check-spares` |
| Fabric clock `hclk` at SS, setup | 2.0 ns, 60 ps uncertainty | +371.6 ps (register to `hrdata`) | signoff-13, `make paths` |
| `hclk` hold at FF | 8 ps uncertainty | +7.0 ps (register to register), +14.5 ps (`hwdata` to a register) | signoff-13, `make paths` |
| Scan shift at 100 MHz | 10 ns | +6,367.6 ps setup, +9.8 ps hold; 16 chains shift through in simulation | signoff-13, `make release-timing`, `make scan-shift` |
| Node and context ports | 290 ps outside | node in +24.6 ps setup, +18.5 ps hold; context out +73.1 ps; `ctx_ready` +21.9 ps setup, +31.1 ps hold; `node_ready` +135.1 ps | signoff-13, `make paths` |
| Point stream ports | 360 ps outside | `pt_valid` +28.8 ps setup, `pt_data` +12.4 ps hold; `pt_ready` +128.6 ps | signoff-13, `make paths` |
| AHB-Lite ports | 1.0 ns outside on `hclk` | `hwdata` +654.4 ps setup, +14.5 ps hold; `hrdata` +371.6 ps | signoff-13, `make paths` |
| Scan ports, shift mode | 3 ns outside | `scan_in` +6,746.3 ps setup, +14.6 ps hold; `scan_out` +6,663.7 ps | signoff-13, `make paths` |
| Skew at the port registers | 36 ps (`clk`), 100 ps (`hclk`) | 14.3 ps and 3.8 ps at SS, the worst corner | signoff-13 |
| Bank arbitration to macro address, SS | met in the cycle won | +21.4 ps (est.), 183.5 um, mostly M6, M7 and M4 | signoff-13, `make paths` |
| Arbitration to macro enable, SS | same cycle | +32.4 ps (est.), 151.0 um, mostly M2, M7 and M3 | signoff-13, `make paths` |
| Macro read data to lane return register, SS | one cycle | +145.4 ps (est.), 121.6 um, mostly M6, M7 and M5 | signoff-13, `make paths` |
| Any start into the lane return register, SS | one cycle | +24.7 ps, 270.7 um, mostly M6, M3 and M5 | signoff-13, `make paths` |
| Builder write into the store, SS | one cycle | +23.2 ps (est.), 244.1 um, mostly M6, M4 and M7 | signoff-13, `make paths` |
| Clear write into the store, SS | one cycle | +22.0 ps (est.), 217.1 um, mostly M2, M4 and M6 | signoff-13, `make paths` |
| Lookup lanes | 3 to 7, planned 6 | 7 | signoff-12, bench |
| Sustained rate | two thirds of the lanes, 4.67 nodes per cycle | 5.036 nodes per cycle | signoff-12, test=workload |
| Node in to contexts out | at most 10 cycles | 8 | signoff-12, test=latency |
| Point rate | one point per three cycles on hashed keys | 2.998 cycles per point, 2.997 on the pipe tiles and 2.998 on the short tiles | signoff-12, test=points, test=tiles |
| Builder worst case, one bank a point | 4P + 16 cycles (specification) | 4.051 cycles a point, 1,037 of 1,040 cycles | signoff-12, test=tiles |
| SLVT share | at most 35% of instances | 6.7% | signoff-12, `make figures` |
| Outline and utilization | about 2:1, long side north, 62% at the start | 266.44 x 133.11 um core, release 1.2's; 61.7% at the floorplan, 65.2% final | ci-lanes-1 floorplan check, signoff-13 |
| Die area goal | at most 37,300 um2 | 37,210 um2 | signoff-12 |
| North pins | about 840, in the coder's order, M5 and M7 | 848 (424 on M5, 424 on M7), order checked | ci-lanes-1, floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M8 and M9 only | signoff-12 |
| Static IR drop | 2% per rail | 1.01% VDD, 1.11% VSS (est.); 7.06 mV and 7.75 mV | signoff-12 |
| Power on the workload at TT | standard cells at most 28.642 mW, leakage at most 2.4806 mW (goals) | standard cells 17.48 mW, leakage 2.433 mW, 154.4 mW with the macros (est.) | signoff-12 |
| Long nets, global-route capacitance within 10% of OpenRCX | 90% of nets over 20 um | **61.7%, missed**, on release 1.3's own route stage | signoff-12, `make figures` |
| Long nets, median difference | within 3% | +1.05% | signoff-13, `make figures` |
| Each stage's WNS less its margin against extracted WNS | at most 15 ps better | placement 18.5 ps, clock tree 40.4 ps, global route 7.3 ps worse | signoff-13, `make figures` |
| Macro clock against the lane flops | within 15 ps (plan) | 7.7 ps | signoff-12, `make check-clock` |
| Gated groups against their reference | 36 ps to their clock's registers, 15 ps to the macros on macro paths (plan) | 13.8 ps at worst | signoff-12, `make check-gates` |
| DRC, LVS, router | no class beyond a stock block's | 0 router violations, opens or shorts; 258 rules pass on 79 of 392 windows, 57,291 markers in 18 rules that stock blocks break not judged | signoff-13 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff-13 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | signoff-13 |

(est.) marks figures that rest on the macros' typical-only timing views or
powers. The runs and their commits: signoff-12 is `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of `e925495`, and release-4 the
`--release` run on its build and record (`26c7a8f`). signoff-13 is `make
signoff` on a second clean clone of `e925495`, which rebuilt the same
layout with the same figures (`runs/signoff.rst`). ci-lanes-1 is CI on
`f9b05ed`, whose layout of release 1.3 equals the recorded SHA-256, and
relchain-5 is `make older-releases` on `ed5c7f1`.

## What is closed and what is open

Release 1.3 meets every target in the table but the capacitance
correlation. In the release run the sign-off command passes 30 checks and
finds four not applicable: `antenna` (no antenna rules in the kit),
`rebuilt`, `levels` (one level) and `faults`. What is open or weaker than
asked:

| Item | Figure | Where |
|---|---|---|
| Capacitance correlation before routing (row `correlation` of `signoff/pending`) | 61.7% of nets over 20 um within 10% of OpenRCX, against 90% (signoff-12); release 1.2 read 63.1%, releases 1.0 and 1.1 60.3% | `runs/closure.rst`, `runs/correlation.rst` |
| Stream outputs in a reset in mid-traffic | low at the receiver within 1,164 ps of the fall of `rst_n` at its pin, so the first `clk` edge after the fall can still take a beat | `runs/e2.rst`, `doc/interface.rst` |
| SRAM macro views | typical timing only, derated by 10%, and no layout; paths through a macro, power and static drop are estimates | `doc/integration.rst` |
| DRC deck | run on the sign-off command's sampled windows, not the whole die | `runs/signoff.rst` |
| Mutants of the draw with `--seed 2` | three survivors: a counter bit that needs 2^31 misses, a register load that changes no output, and a wait count that only a transfer during reset shows | `doc/verification.rst` |
| Recovery stage | its downsizing pass is written but off | `doc/flow.rst` |
| Stream window's clock-pin power split | not recorded; its session stops on its own 1% check | `runs/power.rst` |
| 1.6 GHz speed grade (release 1.4) | not built: release 1.3 misses 625 ps by 92.4 ps, and its RTL laid out again for 625 ps by 92.5 ps (runs grade-baseline-1 and grade-trial-1); the plan's pipeline changes are not yet made | `runs/speed_grade.rst`, `doc/plan.rst` |

## Building and testing

`make` builds release 1.3's hand-off views (GDS, abstract, Liberty for each
mode and corner, netlists, SPEF, SDC) in `build/views`, and `make signoff`
rebuilds release 1.2 to its SHA-256, lays out release 1.3, runs the project's
own checks and then the whole sign-off run. The older releases are rebuilt
from this checkout by the reverse patches in `eco/`, as the release history
(`doc/releases.rst`) describes.

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci` in two lanes side by side. The testbench lane runs the
testbench, mutants and coverage through the sign-off command, the four-state
checks and the random-state runs, then the early sign-off run, the
floorplan and spare cell checks on the placed design and the equivalence of
the synthesized netlist with the RTL. The layout lane runs synthesis and the
whole layout flow at full size: placement, clock tree, global and detailed
routing, the timing ECO, the recovery stage and the final layout with their
four extractions, then the routed layout check, the macro clock and gated
group checks, the scan shift through every chain, and the equivalence of
the final netlist. On clean clones with an empty home folder it passed in
20 to 24 minutes (runs ci-lanes-1, ci18 and ci19, the last on `357062f`),
against 35 minutes with the targets one after another (ci-times-1,
`runs/ci_times.rst`). CI
leaves to `make signoff` the views and their check, the path report, the
figures that the sign-off command does not measure, the timing of every
mode and corner, the comparison with release 1.2, the rebuild of release
1.2 and the whole sign-off run, because together they take about two
hours.

| Command | What it does |
|---|---|
| `make` or `make views` | release 1.3's hand-off views and every stage before them |
| `make synth` | the synthesized netlist and its cell counts by unit |
| `make ci` | the checks above, in two lanes |
| `make signoff` | everything from the netlist up, the project's checks and the whole sign-off run; `SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv` |
| `make paths` | slack, length and layers of the bank paths and every port group |
| `make figures` | SLVT share, macro clock, gated groups, the correlation report and an RC refit |
| `make check-views` | the abstract, each SDC and each Liberty view, held to the sign-off run |
| `make release-timing` | setup and hold of releases 1.2 and 1.3 in every mode and corner |
| `make older-releases` | releases 1.0 to 1.3 rebuilt from their copies (`eco/`) and compared with their SHA-256 |
| `make power` | power of a sign-off run by unit and kind, the flops' clock pins and leakage at SS |
| `make GRADE=1600 ...` | any target at the 1.6 GHz grade's 625 ps, in a checkout or build folder of its own |
| `make compare-beats` | the beats at every stream port of each run against release 1.3's RTL, reset segment by reset segment |
| `make grade-paths` | each path class of the final layout timed at 625 ps (`PATHS_GRADE`), with its cause |
| `make model` | the two protocol models (outside CI) |

`make signoff` ends with a non-zero exit while the correlation row stands
in `signoff/pending`, after running every other check. `build/` holds every
result and is never committed.

## Tools

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`, and the open tools OpenROAD,
KLayout, Verilator and Rumur. Everything that names the synthesis, layout,
simulation and equivalence tools is kept in `tools/`.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | functional specification |
| `doc/interface.rst` | ports, registers and where requests meet |
| `doc/plan.rst` | structure, floorplan, clocking, sizes, bank path and port budgets, margins, power |
| `doc/integration.rst` | integration notes: views, clocks, resets, scan, power grid, known limits |
| `doc/releases.rst` | release history: what changed in each release, how each is rebuilt, its sign-off runs and checksums |
| `doc/design_review.rst` | review findings and the tests and runs that cover them |
| `doc/verification.rst` | testbench runs, directed cases and mutant survivors |
| `doc/flow.rst` | implementation flow: technology set-up, RC tables, stage margins, correlation report |
| `runs/` | run table and run records |

# Alpamayo-OGP

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar point-cloud
encoder. It predicts the child occupancy of every current-frame octree node from a
motion-compensated reference frame. Reference points are rotated, translated and
built into a hashed octree in one set of an SRAM store, while current-frame node
descriptors, eight per beat, are hashed, looked up in the other set by seven lookup
lanes and leave as eight context words per beat in their arrival order. The block
is one flat level, `ogp`, in ASAP7 with 18 SRAM macros, in two speed grades:
release 1.4 at 1.6 GHz (625 ps) and release 1.3 at 1.375 GHz (727 ps).

<img src="runs/images/grade_layout_1.png" width="560" alt="Routed layout of release 1.4">

The picture is the final routed layout of release 1.4 (run grade-layout-1,
commit `075a7dc`, which signoff-14 rebuilt). The sixteen store macros stand
in eight columns along the south edge, two per bank, and the two staging
macros at the west. The lookup, builder and context logic lies above the
macro row, and the three streams' pins are on the north edge. Release 1.4
keeps release 1.3's ports, pins, pin order and outline.

**Status.** Release 1.4 (commit `81b1e26`), the 1.6 GHz grade, passes
the sign-off command with `signoff/ogp_1600.toml` (SIGNOFF PASS in runs
signoff-14 and release-5), its frozen check against release 1.3's final
layout included, and every project check but the capacitance correlation
before routing, which the specification requires, so the block does not
yet meet every target. The correlation stands in `signoff/pending` with
both grades' figures. Release 1.3 (commit `e925495`) stays the 1.375 GHz
grade, signed off in runs signoff-12 and release-4, and is rebuilt byte
for byte from this checkout.

## Targets and results

Release 1.4's figures are from signoff-14 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of `d825fc4`), whose layout equals
grade-layout-1's byte for byte; release 1.3's are from signoff-12 and
signoff-13 as before. Where the bound differs by grade, the 1.6 GHz figure
comes first.

| Target | Bound | Release 1.4 (1.6 GHz) | Release 1.3 (1.375 GHz) | Runs |
|---|---|---|---|---|
| Core clock `clk` at SS, 0.63 V, 100 C, setup | 625 ps or 727 ps, 25 ps uncertainty | +10.3 ps | +9.6 ps | signoff-14, signoff-12 |
| Hold at FF (also at SS and TT) | 8 ps uncertainty | +4.3 ps at FF, +19.0 ps at SS, +10.5 ps at TT | +5.9, +19.2, +11.3 ps | signoff-14, `make release-timing` |
| Stream outputs while `rst_n` is low | no beat taken while the logic behind the port is in reset | 12 of 12 four-state and 32 of 32 random-state runs pass | the same | signoff-14, signoff-13 |
| `rst_n` to `node_ready`, `pt_ready`, `ctx_valid` | two `clk` periods with the port budgets, 960 ps or 1,164 ps | +17.2 ps at SS (`ctx_valid`) | +234.9 ps | `make release-timing` in signoff-14 |
| `hresetn` to `hreadyout` | two `hclk` periods with the port budgets, 3,000 ps | +1,643.4 ps at SS | +1,719.7 ps | `make release-timing` in signoff-14 |
| Boundary of the release before | ports, pins, pin order and outline unchanged | 0 changes against release 1.3 (frozen check, 4 of 4 items) | 0 changes against release 1.2 | signoff-14, signoff-12 |
| Older releases | rebuilt byte for byte | 1.3 equal to its SHA-256 in signoff-14; 1.0 to 1.3 in relchain-7 | 1.0 to 1.2 in relchain-5 | signoff-14, relchain-7 |
| Spare cells | 1% to 2% of the cell area, every region, within 30 um of each logic cell | 118 groups, 1.48%, all five regions, at most 24.3 um | 118 groups, 1.55%, at most 24.4 um | signoff-14, `make check-spares` |
| Fabric clock `hclk` at SS, setup | 2.0 ns, 60 ps uncertainty | +281.5 ps (register to `hrdata`) | +371.6 ps | `make paths` in signoff-14 |
| `hclk` hold at FF | 8 ps uncertainty | +9.0 ps (register to register), +12.5 ps (`hwdata` to a register) | +7.0, +14.5 ps | `make paths` in signoff-14 |
| Scan shift at 100 MHz | 10 ns | +6,280.9 ps setup, +9.0 ps hold; 16 chains shift through in simulation | +6,367.6, +9.8 ps | `make release-timing`, `make scan-shift` in signoff-14 |
| Node and context ports | 290 ps outside, so 310 ps or 412 ps inside | node in +16.8 ps setup, +17.8 ps hold; context out +59.4 ps; `ctx_ready` +17.4 ps setup, +24.0 ps hold; `node_ready` +115.6 ps | node in +24.6, +18.5 ps; context out +73.1 ps; `ctx_ready` +21.9, +31.1 ps; `node_ready` +135.1 ps | `make paths`, `make grade-paths` in signoff-14 |
| Point stream ports | 360 ps outside, so 240 ps or 342 ps inside | `pt_valid`, `pt_data` +10.3 ps setup, +17.4 ps hold; `pt_ready` +75.1 ps | +28.8, +12.4 ps; +128.6 ps | `make paths`, `make grade-paths` in signoff-14 |
| AHB-Lite ports | 1.0 ns outside on `hclk` | `hwdata` +615.0 ps setup, +12.5 ps hold; `hrdata` +281.5 ps | +654.4, +14.5 ps; +371.6 ps | `make paths` in signoff-14 |
| Scan ports, shift mode | 3 ns outside | `scan_in` +6,726.6 ps setup, +26.8 ps hold; `scan_out` +6,722.1 ps | +6,746.3, +14.6 ps; +6,663.7 ps | `make paths` in signoff-14 |
| Skew at the port registers | 5% of the period: 31.25 ps or 36 ps (`clk`), 100 ps (`hclk`) | 15.4 ps and 3.5 ps at SS, the worst corner | 14.3 ps and 3.8 ps | signoff-14, signoff-13 |
| Bank arbitration to macro address, SS | met in the cycle won | +20.3 ps (est.), 207.1 um, mostly M6, M7 and M4 | +21.4 ps | `make paths` in signoff-14 |
| Arbitration to macro enable, SS | same cycle | +31.4 ps (est.), 217.7 um, mostly M7, M4 and M6 | +32.4 ps | `make paths` in signoff-14 |
| Macro read data to lane return register, SS | one cycle | +29.7 ps (est.), 120.8 um, mostly M5 and M6 | +145.4 ps | `make paths` in signoff-14 |
| Any start into the lane return register, SS | one cycle | +26.0 ps, 169.6 um, mostly M5, M6 and M3 | +24.7 ps | `make paths` in signoff-14 |
| Builder write into the store, SS | one cycle | +25.7 ps (est.), 103.6 um, mostly M3, M4 and M6 | +23.2 ps | `make paths` in signoff-14 |
| Clear write into the store, SS | one cycle | +81.9 ps (est.), 274.6 um, mostly M6, M7 and M4 | +22.0 ps | `make paths` in signoff-14 |
| Lookup lanes | 3 to 7, planned 6 | 7 | 7 | signoff-14, bench |
| Sustained rate | two thirds of the lanes, 4.67 nodes per cycle | 4.845 nodes per cycle | 5.036 | signoff-14, test=workload |
| Node in to contexts out | at most 10 cycles | 10 | 8 | signoff-14, test=latency |
| Point rate | one point per three cycles on hashed keys | 2.996 cycles per point | 2.998 | signoff-14, test=points |
| Builder worst case, one bank a point | 4P + 16 cycles (specification) | 4.051 cycles a point, 1,037 of 1,040 cycles | the same | signoff-14, test=tiles |
| SLVT share | at most 35% of instances | 7.0% | 6.7% | signoff-14, `make figures` |
| Outline and utilization | about 2:1, long side north, 62% at the start | release 1.3's 266.44 x 133.11 um core; 63.0% at the floorplan, 66.0% final | 61.7% and 65.2% | signoff-14, signoff-13 |
| Die area goal | at most 37,300 um2 | 37,210 um2 | 37,210 um2 | signoff-14 |
| North pins | about 840, in the coder's order, M5 and M7 | 848 (424 on M5, 424 on M7), order checked | the same | floorplan check in signoff-14 |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M8 and M9 only | the same | signoff-14 |
| Static IR drop | 2% per rail | 0.99% VDD, 0.89% VSS (est.); 6.94 mV and 6.20 mV, macros at 4.66 and 2.33 mW | 1.01%, 1.11% | signoff-14 |
| Power on the workload at TT | goals for release 1.3 only: standard cells at most 28.642 mW, leakage at most 2.4806 mW | standard cells 21.36 mW, leakage 2.450 mW, 180.4 mW with the macros (est.) | 17.48 mW, 2.433 mW, 154.4 mW | signoff-14, signoff-12 |
| Long nets, global-route capacitance within 10% of OpenRCX | 90% of nets over 20 um | **61.1%, missed** | **61.7%, missed** | signoff-14, signoff-12, `make figures` |
| Long nets, median difference | within 3% | +2.32% | +1.05% | `make figures` in signoff-14, signoff-13 |
| Each stage's WNS less its margin against extracted WNS | at most 15 ps better | placement 9.8 ps, clock tree 26.6 ps, global route 4.5 ps worse | 18.5, 40.4, 7.3 ps worse | `make figures` in signoff-14, signoff-13 |
| Macro clock against the lane flops | within 15 ps (plan) | 9.4 ps | 7.7 ps | `make check-clock` in signoff-14 |
| Gated groups against their reference | 31 ps or 36 ps to their clock's registers, 15 ps to the macros on macro paths (plan) | 7.9 ps at worst | 13.8 ps | `make check-gates` in signoff-14 |
| DRC, LVS, router | no class beyond a stock block's | 0 router violations, opens or shorts; 258 rules pass on the sampled windows, 60,087 markers in rules that stock blocks break not judged | 57,291 markers not judged | signoff-14, signoff-13 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 20 of 20 | signoff-14, signoff-13 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | 99.8% and 99.4% | signoff-14, signoff-13 |

(est.) marks figures that rest on the macros' typical-only timing views or
powers. The runs and their commits: signoff-14 is `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of `d825fc4`, and release-5 the
`--release` run on its build and record (`81b1e26`). grade-layout-1 is the
same layout built by `make check-flow` on `075a7dc`. relchain-7 is `make
older-releases` on a clean clone of `d825fc4`. signoff-15 is a second `make signoff`, on
`81b1e26`, which gave the same layout and record and passed the views check. signoff-12 is `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of `e925495`, release-4 the
`--release` run on its build and record (`26c7a8f`), and signoff-13 a
second `make signoff` on `e925495` with the same figures
(`runs/signoff.rst`). The run record Speed grade (`runs/speed_grade.rst`)
gives release 1.3 and release 1.4 at 625 ps by path class, and the power
of both grades.

## What is closed and what is open

Release 1.4 meets every target in the table but the capacitance
correlation, as release 1.3 does. In the release run the sign-off command
passes 30 checks and finds four not applicable: `antenna` (no antenna
rules in the kit), `rebuilt`, `levels` (one level) and `faults`. What is
open or weaker than asked:

| Item | Figure | Where |
|---|---|---|
| Capacitance correlation before routing (row `correlation` of `signoff/pending`) | 61.1% of nets over 20 um within 10% of OpenRCX on release 1.4's route stage and 61.7% on release 1.3's, against 90%; release 1.2 read 63.1%, releases 1.0 and 1.1 60.3%; no new attempt for the grade | `runs/closure.rst`, `runs/correlation.rst` |
| Stream outputs in a reset in mid-traffic | low at the receiver within 960 ps (release 1.4) or 1,164 ps (release 1.3) of the fall of `rst_n` at its pin, so the first `clk` edge after the fall can still take a beat | `runs/e2.rst`, `doc/interface.rst` |
| SRAM macro views | typical timing only, derated by 10%, and no layout; paths through a macro, power and static drop are estimates | `doc/integration.rst` |
| DRC deck | run on the sign-off command's sampled windows, not the whole die | `runs/signoff.rst` |
| Mutants | release 1.4's control draw leaves one survivor, a load of the point buffer's tile-first flag that no locked run reaches; `make point-first` catches it outside the mutant check. The `--seed 2` draw of release 1.2 left three survivors | `doc/verification.rst` |
| Point slots at a core reset | `make point-reset` reaches a beat held in the buffer, or in the buffer and the input register, by a forced stall; no case holds one in the input register alone | `doc/verification.rst` |
| Workload clock of the testbench | its 1 ps step runs `clk` at 0.626 ns for the 1.6 GHz grade (0.728 ns for 1.375 GHz), so activity and power are 0.16% low | `runs/speed_grade.rst` |
| Recovery stage | its downsizing pass is written but off | `doc/flow.rst` |
| Stream window's clock-pin power split | not recorded for either grade; its session stops on its own 1% check | `runs/power.rst`, `runs/speed_grade.rst` |

## Building and testing

`make` builds release 1.5's hand-off views (GDS, abstract, Liberty for each
mode and corner, netlists, SPEF, SDC) in `build/views`, at the 1.6 GHz
grade (`GRADE=1600`). `make grade-1375` builds the same RTL at the 1.375 GHz
grade, from synthesis to its views, in `build/grade-1375`. `make release-1.4`
builds release 1.4, the 1.6 GHz grade, in `build/release-1.4`, and `make
release-1.3` release 1.3, the 1.375 GHz grade, in `build/release-1.3`, each
from its reverse patch, and `make release-1.4-views` and `make
release-1.3-views` their views. `make signoff` rebuilds release 1.4 to its
SHA-256, lays out release 1.5 inside release 1.4's boundary, runs the
project's own checks on both and then the whole sign-off run of
`signoff/ogp_1600.toml`. `make signoff-1375` rebuilds release 1.3 to its
SHA-256, lays out the 1.375 GHz grade inside release 1.3's boundary, runs
the project's checks that read its layout (spare cells, gated groups, macro
clock, scan shift, figures) and then the sign-off run of
`signoff/ogp_1375.toml`. The older releases are rebuilt from this checkout by
the reverse patches in `eco/`, as the release history (`doc/releases.rst`)
describes.

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci` in two lanes side by side. The testbench lane runs the
testbench, mutants and coverage through the sign-off command, the four-state
checks and the random-state runs, then the early sign-off run, the
floorplan and spare cell checks on the placed design and the equivalence of
the synthesized netlist with the RTL, and the probe checks of the bank
set states and the point slots (`make bank-state`, `make point-reset`,
`make point-first`). The layout lane runs synthesis and the
whole layout flow at full size: placement, clock tree, global and detailed
routing, the timing ECO, the recovery stage and the final layout with their
four extractions, then the routed layout check, the macro clock and gated
group checks, the scan shift through every chain, and the equivalence of
the final netlist, all at the 1.6 GHz grade. On clean clones with an empty
home folder it passed in 20 to 24 minutes (runs ci-lanes-1, ci18, ci19 and
ci21, the last on `075a7dc` with release 1.4's flow), against 35 minutes
with the targets one after another (ci-times-1, `runs/ci_times.rst`). CI
leaves to `make signoff` the views and their check, the path reports, the
figures that the sign-off command does not measure, the timing of every
mode and corner, the comparisons with release 1.3's RTL, the rebuild of
release 1.4 and the whole sign-off run, because together they take about
two and a half hours.

| Command | What it does |
|---|---|
| `make` or `make views` | release 1.5's hand-off views at the 1.6 GHz grade and every stage before them |
| `make grade-1375` | release 1.5's hand-off views at the 1.375 GHz grade and every stage before them, in `build/grade-1375` |
| `make release-1.4`, `make release-1.4-views` | release 1.4, the 1.6 GHz grade, from its copy in `build/release-1.4` |
| `make release-1.3`, `make release-1.3-views` | release 1.3, the 1.375 GHz grade, from its copy in `build/release-1.3` |
| `make synth` | the synthesized netlist and its cell counts by unit |
| `make ci` | the checks above, in two lanes |
| `make signoff` | everything from the netlist up, the project's checks and the whole sign-off run; `SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv` |
| `make signoff-1375` | the 1.375 GHz grade from the netlist up, the project's checks of its layout and its sign-off run in `build/signoff_1375` |
| `make paths` | slack, length and layers of the bank paths and every port group |
| `make figures` | SLVT share, macro clock, gated groups, the correlation report and an RC refit |
| `make check-views` | the abstract, each SDC and each Liberty view, held to the sign-off run |
| `make release-timing` | setup and hold of releases 1.4 and 1.5 in every mode and corner |
| `make older-releases` | releases 1.0 to 1.4 rebuilt from their copies (`eco/`) and compared with their SHA-256 |
| `make power` | power of a sign-off run by unit and kind, the flops' clock pins and leakage at SS |
| `make compare-beats` | the beats at every stream port of each run against release 1.3's RTL, reset segment by reset segment |
| `make compare-ports` | every output of release 1.3's copy after every edge against release 1.2's RTL |
| `make bank-state`, `make point-reset`, `make point-first` | probe checks beside the testbench, each shown failing on bad copies |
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

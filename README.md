# Alpamayo-OGP

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar point-cloud
encoder. It predicts the child occupancy of every current-frame octree node from a
motion-compensated reference frame. Reference points are rotated, translated and
built into a hashed octree in one set of an SRAM store, while current-frame node
descriptors, eight per beat, are hashed, looked up in the other set by seven lookup
lanes and leave as eight context words per beat in their arrival order. The block
is one flat level, `ogp`, in ASAP7 with 18 SRAM macros. Release 1.5 is one
RTL laid out in two speed grades, 1.6 GHz (625 ps) and 1.375 GHz (727 ps).

<img src="runs/images/release_1.5_final.png" width="560" alt="Routed layout of release 1.5 at 1.6 GHz">

The picture is the final routed layout of release 1.5 at 1.6 GHz
(signoff-17, commit `f257071`). The sixteen store macros stand in eight
columns along the south edge, two per bank, and the two staging macros at
the west. The lookup, builder and context logic lies above the macro row,
and the three streams' pins are on the north edge. Both grades keep the
ports, pins, pin order and outline of the releases before them, and the
1.375 GHz layout is in `runs/images/release_1.5_1375_final.png`.

**Status.** Release 1.5 passes the sign-off command at 1.6 GHz with
`signoff/ogp_1600.toml` (signoff-17) and at 1.375 GHz with
`signoff/ogp_1375.toml` (signoff-18), the frozen checks against releases
1.4 and 1.3 included, and every project check but the capacitance
correlation before routing, which the specification requires, so the
block does not yet meet every target. The correlation stands in
`signoff/pending`. Both runs continued a build folder that had started
clean at an earlier commit, and no `make signoff` has run on a clean clone
of release 1.5's final commit. The two runs rebuilt releases 1.4 and 1.3
to their SHA-256 from this checkout. `make older-releases`, which rebuilds
releases 1.0 to 1.2 as well, was not run on it, and only the copies'
sources were compared with their commits.

## Targets and results

Release 1.5's figures at 1.6 GHz are from signoff-17 and at 1.375 GHz from
signoff-18 (section What is closed and what is open gives both runs). Where
the bound differs by grade, the 1.6 GHz figure comes first.

| Target | Bound | Release 1.5 at 1.6 GHz | Release 1.5 at 1.375 GHz | Runs |
|---|---|---|---|---|
| Core clock `clk` at SS, 0.63 V, 100 C, setup | 625 ps or 727 ps, 25 ps uncertainty | +0.9 ps | +16.1 ps | signoff-17, signoff-18 |
| Hold at FF (also at SS and TT) | 8 ps uncertainty | +5.4 ps at FF, +18.8 ps at SS, +10.6 ps at TT | +1.0, +15.2, +6.7 ps | signoff-17, signoff-18 |
| Stream outputs at a fall of `rst_n` | every change on a `clk` edge, no beat taken while the logic behind the port is in reset | no timing path from `rst_n` to `node_ready`, `pt_ready` or `ctx_valid` in any mode or corner; the outputs switch only at `clk` edges in every testbench run; low from the fourth edge that sees `rst_n` low | the same RTL; the testbench runs at 1.375 GHz in the four-state runs | `make check-reset-paths` and bench in signoff-17 |
| `hresetn` to `hreadyout` | two `hclk` periods with the port budgets, 3,000 ps | +1,703.5 ps at SS | not run | `make release-timing` in signoff-17 |
| Boundary of the release before | ports, pins, pin order and outline unchanged | 0 changes against release 1.4 (frozen check, 4 of 4 items) | 0 changes against release 1.3 | signoff-17, signoff-18 |
| Older releases | rebuilt byte for byte | 1.4 equal to its SHA-256 in signoff-17 | 1.3 equal to its SHA-256 in signoff-18 | signoff-17, signoff-18 |
| Spare cells | 1% to 2% of the cell area, every region, within 30 um of each logic cell | 118 groups, 1.47%, all five regions, at most 24.4 um | 118 groups, 1.46%, all five regions, at most 24.4 um | signoff-17, signoff-18 |
| Fabric clock `hclk` at SS, setup | 2.0 ns, 60 ps uncertainty | +332.5 ps (register to `hrdata`) | not run | `make paths` in signoff-17 |
| `hclk` hold at FF | 8 ps uncertainty | +11.2 ps (register to register), +14.5 ps (`hwdata` to a register) | not run | `make paths` in signoff-17 |
| Scan shift at 100 MHz | 10 ns | +6,330.9 ps setup, +9.4 ps hold; 16 chains shift through in simulation | 16 chains shift through in simulation | `make release-timing`, `make scan-shift` in signoff-17, signoff-18 |
| Node and context ports | 290 ps outside, so 310 ps or 412 ps inside | node in +2.0 ps setup, +24.9 ps hold; context out +61.8 ps; `ctx_ready` +8.0 ps setup, +34.8 ps hold; `node_ready` +98.9 ps | not run | `make paths` in signoff-17 |
| Point stream ports | 360 ps outside, so 240 ps or 342 ps inside | `pt_valid`, `pt_data` +0.9 ps setup, +20.0 ps hold; `pt_ready` +63.1 ps | not run | `make paths` in signoff-17 |
| AHB-Lite ports | 1.0 ns outside on `hclk` | `hwdata` +544.0 ps setup, +14.5 ps hold; `hrdata` +332.5 ps | not run | `make paths` in signoff-17 |
| Scan ports, shift mode | 3 ns outside | `scan_in` +6,684.4 ps setup, +24.2 ps hold; `scan_out` +6,728.1 ps | not run | `make paths` in signoff-17 |
| Skew at the port registers | 5% of the period: 31.25 ps or 36 ps (`clk`), 100 ps (`hclk`) | 9.9 ps (`clk`) at SS | 11.3 ps | signoff-17, signoff-18 |
| Bank arbitration to macro address, SS | met in the cycle won | +20.9 ps (est.), 163.0 um, mostly M6 and M7 | not run | `make paths` in signoff-17 |
| Arbitration to macro enable, SS | same cycle | +22.6 ps (est.), 132.4 um, M2 to M6 | not run | `make paths` in signoff-17 |
| Macro read data to lane return register, SS | one cycle | +21.2 ps (est.), 141.9 um, mostly M6 and M7 | not run | `make paths` in signoff-17 |
| Builder write into the store, SS | one cycle | +26.1 ps (est.), 243.7 um, mostly M6 and M4 | not run | `make paths` in signoff-17 |
| Clear write into the store, SS | one cycle | +69.4 ps (est.), 203.9 um, mostly M6 and M7 | not run | `make paths` in signoff-17 |
| Lookup lanes | 3 to 7, planned 6 | 7 | 7 | signoff-17, signoff-18 |
| Sustained rate, one long tile | two thirds of the lanes, 4.67 nodes per cycle | 4.868 nodes per cycle | 4.868 | signoff-17, signoff-18, test=workload |
| Sustained rate across node tiles of 512 nodes | the same | 5.247 nodes per cycle | 5.247 | signoff-17, signoff-18, test=tiles |
| Node in to contexts out | at most 10 cycles | 10 | 10 | signoff-17, signoff-18, test=latency |
| A tile's first beat, set built before | at most 10 cycles | 10 | 10 | signoff-17, signoff-18, test=latency |
| Point rate | one point per three cycles on hashed keys | 2.996 cycles per point | 2.996 | signoff-17, signoff-18, test=points |
| Builder worst case, one bank a point | 4P + 16 cycles (specification) | 4.051 cycles a point | 4.051 | signoff-17, signoff-18, test=tiles |
| SLVT share | at most 35% of instances | 6.4% | 4.4% | `make figures` in signoff-17, signoff-18 |
| Outline and utilization | about 2:1, long side north, 62% at the start | release 1.4's 266.44 x 133.11 um core; 66.4% final | release 1.3's core; 66.4% final | signoff-17, signoff-18 |
| Die area goal | at most 37,300 um2 | 37,210 um2 | 37,210 um2 | signoff-17, signoff-18 |
| North pins | about 840, in the coder's order, M5 and M7 | 848 (424 on M5, 424 on M7), order checked | the same pins, held by the frozen check | floorplan check in ci26, signoff-18 |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M8 and M9 only | the same | signoff-17, signoff-18 |
| Static IR drop | 2% per rail | 1.08% VDD, 1.27% VSS (est.); 7.56 mV and 8.92 mV | 0.82% VDD, 0.75% VSS (est.); 5.77 mV and 5.26 mV | signoff-17, signoff-18 |
| Power on the workload at TT | at 1.375 GHz standard cells at most 28.642 mW, leakage at most 2.4806 mW | standard cells 21.92 mW, leakage 2.438 mW, 180.9 mW with the macros (est.) | standard cells 19.54 mW, leakage 2.415 mW, both met; 156.5 mW with the macros (est.) | signoff-17, signoff-18 |
| Long nets, global-route capacitance within 10% of OpenRCX | 90% of nets over 20 um | **60.4%, missed** | **61.3%, missed** | `make figures` in signoff-17, signoff-18 |
| Long nets, median difference | within 3% | +2.06% | +1.82% | `make figures` in signoff-17, signoff-18 |
| Each stage's WNS less its margin against extracted WNS | at most 15 ps better | placement 16.2 ps, clock tree 26.2 ps, global route 8.3 ps worse | placement 28.2 ps, clock tree 39.0 ps, global route 9.9 ps worse | `make figures` in signoff-17, signoff-18 |
| Macro clock against the lane flops | within 15 ps (plan) | 6.7 ps | 7.5 ps | `make check-clock` in signoff-17, signoff-18 |
| Gated groups against their reference | 31 ps or 36 ps to their clock's registers, 15 ps to the macros on macro paths (plan) | 8.9 ps at worst | 9.0 ps at worst | `make check-gates` in signoff-17, signoff-18 |
| DRC, LVS, router | no class beyond a stock block's | 0 router violations, opens or shorts; 258 rules pass on the sampled windows, 61,046 markers in rules that stock blocks break not judged | 0 router violations, opens or shorts; 56,123 markers not judged | signoff-17, signoff-18 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | signoff-17, signoff-18 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | 99.8% and 99.4% | signoff-17, signoff-18 |

(est.) marks figures that rest on the macros' typical-only timing views or
powers. The figures of releases 1.4 and 1.3 are in the release history
(`doc/releases.rst`) and the run records Speed grade and Sign-off runs.

## What is closed and what is open

Release 1.5 meets every target in the table at both grades but the
capacitance correlation. The 1.6 GHz grade passes the sign-off command in
signoff-17, and the 1.375 GHz grade in signoff-18. In each run the command
finds four checks not applicable: `antenna` (no antenna rules in the kit),
`rebuilt`, `levels` (one level) and `faults`. What is open or weaker than
asked:

| Item | Figure | Where |
|---|---|---|
| Capacitance correlation before routing (row `correlation` of `signoff/pending`) | 60.4% of nets over 20 um within 10% of OpenRCX on release 1.5's route stage at 1.6 GHz, against 90%; releases 1.0 to 1.4 read 60.3% to 63.1%; no new attempt | `runs/closure.rst`, `runs/correlation.rst` |
| `hresetn` to `hreadyout` | not changed: the two gates of release 1.4 switch `hreadyout` only while `hresetn` is low or at a release with a transfer waiting, so `hresetn` must be the reset of every master on the bus. A register on `hclk`, tried first, failed the sign-off's crossings check, and one fed only by synchronized signals cannot hold the first transfer after a release | `runs/repairs.rst`, `doc/interface.rst` |
| Stream outputs at power-up | unknown until the third `clk` edge with `rst_n` low, so the frame reader and the geometry coder must take no beat before it (integration notes, Resets) | `doc/integration.rst` |
| `make compare-beats` | not part of `make signoff` and not run on release 1.5: its traces differ from every earlier release's at the first edges of a core reset and of power-up, by design | `runs/repairs.rst` |
| Protocol model | five rule choices of the set ownership model have a counterexample but no directed testbench case | `doc/spec.rst` |
| 1.375 GHz grade | `make signoff-1375` runs no path report, grade paths, views check, release timing or power split on its layout | `runs/repairs.rst` |
| Older releases 1.0 to 1.2 | `make older-releases` not run on release 1.5's checkout, whose patch chain changed; the copies' `rtl/`, `constraints/`, `tb/` and `tests/cases/` equal their commits | `doc/releases.rst` |
| Stream window power | `signoff/ogp_1600_stream.toml` still holds release 1.4's window (edges 2813 to 3447) and was not run on release 1.5 | `runs/speed_grade.rst` |
| SRAM macro views | typical timing only, derated by 10%, and no layout; paths through a macro, power and static drop are estimates | `doc/integration.rst` |
| DRC deck | run on the sign-off command's sampled windows, not the whole die | `runs/signoff.rst` |
| Mutants | the control draw leaves one survivor, a load of the point buffer's tile-first flag that no sign-off run reaches; `make point-first` catches it outside the mutant check. The `--seed 2` draw of release 1.2 left three survivors | `doc/verification.rst` |
| Point slots at a core reset | `make point-reset` reaches a beat held in the buffer, or in the buffer and the input register, by a forced stall; no case holds one in the input register alone | `doc/verification.rst` |
| Workload clock of the testbench | its 1 ps step runs `clk` at 0.626 ns for the 1.6 GHz grade (0.728 ns for 1.375 GHz), so activity and power are 0.16% low | `runs/speed_grade.rst` |
| Recovery stage | its downsizing pass is written but off | `doc/flow.rst` |
| Stream window's clock-pin power split | not recorded for any grade; its session stops on its own 1% check | `runs/power.rst`, `runs/speed_grade.rst` |

Scripts and patches of earlier changes stay in the tree outside the build
of release 1.5 and outside CI: `flow/functional_eco.tcl` and
`flow/eco_picture.tcl` run only in release 1.1's rebuild (the ECO on
release 1.0's layout, commit `4a889bf`), `flow/eco_timing.tcl` in `make
release-timing` and `make eco-timing`, and each `eco/release-*.patch` in the
copy of its release (commits `81b1e26`, `e925495`, `3c81358`, `4a889bf` and
`c186fd2`).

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
home folder it passed in 20 to 24 minutes (runs ci-lanes-1, ci18, ci19,
ci21 and ci25, the last on `c583a0b` with release 1.5's flow in 1,211 s),
against 35 minutes
with the targets one after another (ci-times-1, `runs/ci_times.rst`). CI
leaves to `make signoff` the views and their check, the path reports, the
figures that the sign-off command does not measure, the timing of every
mode and corner, the check of the reset paths, the comparison of release
1.3's copy with release 1.2, the rebuild of release 1.4 and the whole
sign-off run, because together they take about two hours.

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
| `make check-reset-paths` | no timing path from `rst_n` to a stream output in any mode or corner, from the release timing table, with release 1.4's paths caught |
| `make compare-beats` | the beats at every stream port of each run against release 1.3's RTL, reset segment by reset segment (not in `make signoff`, see above) |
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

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
(signoff-19, commit `b766b81`). The sixteen store macros stand in eight
columns along the south edge, two per bank, and the two staging macros at
the west. The lookup, builder and context logic lies above the macro row,
and the three streams' pins are on the north edge. Both grades keep the
ports, pins, pin order and outline of the releases before them, and the
1.375 GHz layout is in `runs/images/release_1.5_1375_final.png`
(signoff-20).

**Status.** Release 1.5 passes the sign-off command at 1.6 GHz with
`signoff/ogp_1600.toml` (signoff-19) and at 1.375 GHz with
`signoff/ogp_1375.toml` (signoff-20), the frozen checks against releases
1.4 and 1.3 included, and every project check but two. The capacitance
correlation before routing, which the specification requires, is missed
and stands in `signoff/pending`, so the block does not yet meet every
target. The starting utilization, 63.50% of the core at 1.6 GHz, is over
the 63.5% that the plan budgets, and the floorplan check waives it
(`flow/floorplan_waivers.tsv`). Each grade was laid out clean from
synthesis at `6af4760`, the commit of the RTL, in a clone of its own, and
signed off there at `b766b81`, which changed no input of the layouts.
signoff-21 and signoff-22 repeated `make signoff` and `make signoff-1375` on
clean clones of commits with the final code (`a9f9a0d`, `9304322`; later
commits changed documents and run records only), and gave the same final
DEF and the same figures. The runs rebuilt releases 1.4 and 1.3 to their
SHA-256 from this checkout. `make
older-releases`, which rebuilds releases 1.0 to 1.2 as well, was not run on
it, and only the copies' sources were compared with their commits.

## Targets and results

Release 1.5's figures at 1.6 GHz are from signoff-19 and at 1.375 GHz from
signoff-20 (section What is closed and what is open gives both runs). Where
the bound differs by grade, the 1.6 GHz figure comes first.

| Target | Bound | Release 1.5 at 1.6 GHz | Release 1.5 at 1.375 GHz | Runs |
|---|---|---|---|---|
| Core clock `clk` at SS, 0.63 V, 100 C, setup | 625 ps or 727 ps, 25 ps uncertainty | +10.7 ps | +2.1 ps | signoff-19, signoff-20 |
| Hold at FF (also at SS and TT) | 8 ps uncertainty | +1.7 ps at FF, +16.3 ps at SS, +9.4 ps at TT | +5.4, +20.7, +10.9 ps | signoff-19, signoff-20 |
| Stream outputs at a fall of `rst_n` | every change on a `clk` edge, no beat taken while the logic behind the port is in reset | no timing path from `rst_n` to `node_ready`, `pt_ready` or `ctx_valid` in any mode or corner; the outputs switch only at `clk` edges in every testbench run; low from the fourth edge that sees `rst_n` low | the same RTL; the testbench runs at 1.375 GHz in the four-state runs | `make check-reset-paths` and bench in signoff-19 |
| `hresetn` to `hreadyout` | two `hclk` periods with the port budgets, 3,000 ps | +1,741.6 ps at SS | not run | `make release-timing` in signoff-19 |
| Boundary of the release before | ports, pins, pin order and outline unchanged | 0 changes against release 1.4 (frozen check, 4 of 4 items) | 0 changes against release 1.3 | signoff-19, signoff-20 |
| Older releases | rebuilt byte for byte | 1.4 equal to its SHA-256 in signoff-19 | 1.3 equal to its SHA-256 in signoff-20 | signoff-19, signoff-20 |
| Spare cells | 1% to 2% of the cell area, every region, within 30 um of each logic cell | 118 groups, 1.46%, all five regions, at most 24.4 um | 118 groups, 1.45%, all five regions, at most 24.4 um | signoff-19, signoff-20 |
| Fabric clock `hclk` at SS, setup | 2.0 ns, 60 ps uncertainty | +358.9 ps (register to `hrdata`) | not run | `make paths` in signoff-19 |
| `hclk` hold at FF | 8 ps uncertainty | +9.6 ps (register to register), +12.1 ps (`hwdata` to a register) | not run | `make paths` in signoff-19 |
| Scan shift at 100 MHz | 10 ns | +6,357.5 ps setup, +2.7 ps hold; 16 chains shift through in simulation | 16 chains shift through in simulation | `make release-timing`, `make scan-shift` in signoff-19, signoff-20 |
| Node and context ports | 290 ps outside, so 310 ps or 412 ps inside | node in +18.3 ps setup, +7.5 ps hold; context out +58.8 ps; `ctx_ready` +23.4 ps setup, +23.4 ps hold; `node_ready` +108.6 ps | not run | `make paths` in signoff-19 |
| Point stream ports | 360 ps outside, so 240 ps or 342 ps inside | `pt_valid`, `pt_data` +24.0 ps setup, +1.7 ps hold; `pt_ready` +66.1 ps | not run | `make paths` in signoff-19 |
| AHB-Lite ports | 1.0 ns outside on `hclk` | `hwdata` +627.1 ps setup, +12.1 ps hold; `hrdata` +358.9 ps | not run | `make paths` in signoff-19 |
| Scan ports, shift mode | 3 ns outside | `scan_in` +6,722.0 ps setup, +12.9 ps hold; `scan_out` +6,728.4 ps | not run | `make paths` in signoff-19 |
| Skew at the port registers | 5% of the period: 31.25 ps or 36 ps (`clk`), 100 ps (`hclk`) | 12.0 ps (`clk`) at SS | 10.5 ps | signoff-19, signoff-20 |
| Bank arbitration to macro address, SS | met in the cycle won | +20.7 ps (est.), 176.2 um, mostly M6 and M7 | not run | `make paths` in signoff-19 |
| Arbitration to macro enable, SS | same cycle | +22.5 ps (est.), 83.2 um, M2 to M7 | not run | `make paths` in signoff-19 |
| Macro read data to lane return register, SS | one cycle | +28.5 ps (est.), 124.4 um, mostly M6, M7 and M5 | not run | `make paths` in signoff-19 |
| Builder write into the store, SS | one cycle | +20.7 ps (est.), 309.8 um, mostly M6 and M7 | not run | `make paths` in signoff-19 |
| Clear write into the store, SS | one cycle | +24.4 ps (est.), 179.6 um, mostly M6 | not run | `make paths` in signoff-19 |
| Lookup lanes | 3 to 7, planned 6 | 7 | 7 | signoff-19, signoff-20 |
| Sustained rate, one long tile | two thirds of the lanes, 4.67 nodes per cycle | 4.868 nodes per cycle | 4.868 | signoff-19, signoff-20, test=workload |
| Sustained rate across node tiles of 512 nodes | the same | 5.247 nodes per cycle | 5.247 | signoff-19, signoff-20, test=tiles |
| Node in to contexts out | at most 10 cycles | 10 | 10 | signoff-19, signoff-20, test=latency |
| A beat of at most seven lookups on distinct banks, with or without slots without a lookup | edge 9 (specification, Lookup latency), each beat held to its own edge | 9 (`one_grant_latency_cycles`) | 9 | signoff-19, signoff-20, test=latency |
| A tile's first beat, set built before | at most 10 cycles | 9 | 9 | signoff-19, signoff-20, test=latency |
| Point rate | one point per three cycles on hashed keys | 2.996 cycles per point | 2.996 | signoff-19, signoff-20, test=points |
| Builder worst case, one bank a point | 4P + 16 cycles (specification) | 4.051 cycles a point | 4.051 | signoff-19, signoff-20, test=tiles |
| SLVT share | at most 35% of instances | 7.8% | 4.6% | `make figures` in signoff-19, signoff-20 |
| Outline and utilization | about 2:1, long side north, 62% at the start | release 1.4's 266.44 x 133.11 um core; 63.50% at the floorplan, over the 63.5% budget and waived; 66.7% final | release 1.3's core; 63.53% at the floorplan; 66.6% final | floorplan check in ci28, signoff-19, signoff-20 |
| Die area goal | at most 37,300 um2 | 37,210 um2 | 37,210 um2 | signoff-19, signoff-20 |
| North pins | about 840, in the coder's order, M5 and M7 | 848 (424 on M5, 424 on M7), order checked | the same pins, held by the frozen check | floorplan check in ci28, signoff-20 |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M8 and M9 only | the same | signoff-19, signoff-20 |
| Static IR drop | 2% per rail | 0.94% VDD, 0.94% VSS (est.); 6.61 mV and 6.60 mV | 1.08% VDD, 0.99% VSS (est.); 7.59 mV and 6.94 mV | signoff-19, signoff-20 |
| Power on the workload at TT | at 1.375 GHz standard cells at most 28.642 mW, leakage at most 2.4806 mW | standard cells 22.12 mW, leakage 2.468 mW, 181.1 mW with the macros (est.) | standard cells 18.92 mW, leakage 2.426 mW, both met; 155.9 mW with the macros (est.) | signoff-19, signoff-20 |
| Long nets, global-route capacitance within 10% of OpenRCX | 90% of nets over 20 um | **62.2%, missed** | **63.6%, missed** | `make figures` in signoff-19, signoff-20 |
| Long nets, median difference | within 3% | +0.83% | +1.32% | `make figures` in signoff-19, signoff-20 |
| Each stage's WNS less its margin against extracted WNS | at most 15 ps better | placement 12.1 ps, clock tree 25.2 ps, global route 4.9 ps worse | placement 19.3 ps, clock tree 43.5 ps, global route 15.0 ps worse | `make figures` in signoff-19, signoff-20 |
| Macro clock against the lane flops | within 15 ps (plan) | 6.4 ps | 11.9 ps | `make check-clock` in signoff-19, signoff-20 |
| Gated groups against their reference | 31 ps or 36 ps to their clock's registers, 15 ps to the macros on macro paths (plan) | 6.5 ps at worst | 14.4 ps at worst | `make check-gates` in signoff-19, signoff-20 |
| DRC, LVS, router | no class beyond a stock block's | 0 router violations, opens or shorts; 258 rules pass on the sampled windows, 58,976 markers in rules that stock blocks break not judged | 0 router violations, opens or shorts; 56,789 markers not judged | signoff-19, signoff-20 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | signoff-19, signoff-20 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | 99.8% and 99.4% | signoff-19, signoff-20 |

(est.) marks figures that rest on the macros' typical-only timing views or
powers. The figures of releases 1.4 and 1.3 are in the release history
(`doc/releases.rst`) and the run records Speed grade and Sign-off runs.

## What is closed and what is open

Release 1.5 meets every target in the table at both grades but the
capacitance correlation, and its starting utilization is over the plan's
budget. The 1.6 GHz grade passes the sign-off command in signoff-19, and
the 1.375 GHz grade in signoff-20. In each run the command
finds four checks not applicable: `antenna` (no antenna rules in the kit),
`rebuilt`, `levels` (one level) and `faults`. What is open or weaker than
asked:

| Item | Figure | Where |
|---|---|---|
| Capacitance correlation before routing (row `correlation` of `signoff/pending`) | 62.2% of nets over 20 um within 10% of OpenRCX on release 1.5's route stage at 1.6 GHz (63.6% at 1.375 GHz), against 90%; releases 1.0 to 1.4 read 60.3% to 63.1%; no new attempt | `runs/closure.rst`, `runs/correlation.rst` |
| Starting utilization | 63.50% of the core at the floorplan at 1.6 GHz and 63.53% at 1.375 GHz, over the 63.5% that the plan budgets (62% plus or minus 1.5 points); the floorplan check waives the miss up to 63.6% because the core keeps the boundary of releases 1.3 and 1.4. The mend of the seven-lane latency added 18.5 um2 at 1.6 GHz (63.45% before); the 1.375 GHz figure moved by 0.27 points, mostly with synthesis | `flow/floorplan_waivers.tsv`, `doc/plan.rst` |
| Thin margins | setup +2.1 ps at SS at 1.375 GHz (+16.1 ps on the layout before the mend), and hold +1.7 ps at FF at 1.6 GHz on `pt_data` into motion compensation; the 1.375 GHz layout's placement missed its stage margin by 16.3 ps and its routed layout was -0.2 ps before the timing ECO | `runs/lane_latency.rst` |
| `hresetn` to `hreadyout` | not changed: the two gates of release 1.4 switch `hreadyout` only while `hresetn` is low or at a release with a transfer waiting, so `hresetn` must be the reset of every master on the bus. A register on `hclk`, tried first, failed the sign-off's crossings check, and one fed only by synchronized signals cannot hold the first transfer after a release | `runs/repairs.rst`, `doc/interface.rst` |
| Stream outputs at power-up | unknown until the third `clk` edge with `rst_n` low, so the frame reader and the geometry coder must take no beat before it (integration notes, Resets) | `doc/integration.rst` |
| `make compare-beats` | not part of `make signoff` and not run on release 1.5: its traces differ from every earlier release's at the first edges of a core reset and of power-up, by design | `runs/repairs.rst` |
| Protocol model | five rule choices of the set ownership model have a counterexample but no directed testbench case | `doc/spec.rst` |
| 1.375 GHz grade | `make signoff-1375` runs no path report, grade paths, views check, release timing or power split on its layout | `runs/repairs.rst` |
| Older releases 1.0 to 1.2 | `make older-releases` not run on release 1.5's checkout, whose patch chain changed; the copies' `rtl/`, `constraints/`, `tb/` and `tests/cases/` equal their commits | `doc/releases.rst` |
| Stream window power | `signoff/ogp_1600_stream.toml` still holds release 1.4's window (edges 2813 to 3447) and was not run on release 1.5 | `runs/speed_grade.rst` |
| SRAM macro views | typical timing only, derated by 10%, and no layout; paths through a macro, power and static drop are estimates | `doc/integration.rst` |
| DRC deck | run on the sign-off command's sampled windows, not the whole die | `runs/signoff.rst` |
| Mutants | the control draw leaves two survivors (18 of 20 caught). One is a load of the point buffer's tile-first flag that no sign-off run reaches; `make point-first` catches it outside the mutant check. The other inverts `~(|eligible)` in the arbiter's idle term, which only keeps the lookup clock running: a window position is eligible only while present, and `~(|present)` is in the same term, so no port sees it; `make lookup-idle` catches it outside the mutant check, by a probe on the lookup clock gate. The `--seed 2` draw of release 1.2 left three survivors | `doc/verification.rst`, `runs/signoff.rst` |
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
set states, the point slots and the lookup clock gate (`make bank-state`,
`make point-reset`, `make point-first`, `make lookup-idle`). The layout lane runs synthesis and the
whole layout flow at full size: placement, clock tree, global and detailed
routing, the timing ECO, the recovery stage and the final layout with their
four extractions, then the routed layout check, the macro clock and gated
group checks, the scan shift through every chain, and the equivalence of
the final netlist, all at the 1.6 GHz grade. On clean clones with an empty
home folder it passed in 17 to 24 minutes (runs ci-lanes-1, ci18, ci19,
ci21, ci25, ci26 and ci29, the last on `3c8c6b9` with the mend of the
seven-lane latency and `make lookup-idle` in 1,420 s), against 35 minutes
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
| `make bank-state`, `make point-reset`, `make point-first`, `make lookup-idle` | probe checks beside the testbench, each shown failing on bad copies |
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

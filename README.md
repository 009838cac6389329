# Alpamayo-OGP

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar point-cloud
encoder. It predicts the child occupancy of every current-frame octree node from a
motion-compensated reference frame: reference points are rotated, translated and
built into a hashed octree in one set of an SRAM store, while current-frame node
descriptors, eight per beat, are hashed, looked up in the other set by seven lookup
lanes and leave as eight context words per beat in their arrival order. The block
is one flat level, `ogp`, in ASAP7 at 1.375 GHz, with 18 SRAM macros.

![Routed layout](runs/images/final.png)

The picture shows the final routed layout of run signoff-6: the store macros in
one row along the south edge, the staging macros in column 0 at the west, the
lookup, builder and context logic above the macro row, and the three streams'
pins on the north edge.

## Release 1.0

Release 1.0 is the first hand-off of the block and its flow: the files of commit
`c186fd2`. Commits after it add only the records of its two release runs and
name them here. The sign-off command passes on its layout, but the design is
**not signed off**: the capacitance correlation before routing, one of the
requirements' targets, is missed, and it stands in `signoff/pending` with its
figure, its cause and every attempt. The RTL is frozen at commit `4343e74`.

The release was built and judged on a clean checkout of `c186fd2` with the
locked limits copied in and an empty build folder:

- signoff-8: `make signoff`, rebuilding everything from synthesis, running the
  project's own checks and then the whole sign-off run. SIGNOFF PASS with 29
  checks, the record check (24 of 24 against `runs/signoff.csv`) among them.
  Every project check passed except the correlation, so the target ended with a
  non-zero exit, as it must while that row stands in `signoff/pending`. It took
  103 minutes with eight threads (signoff-7 took 51 minutes on an earlier
  machine).
- release-1: `signoff run signoff/ogp.toml --release` on the layout that
  signoff-8 built, 36 minutes. SIGNOFF PASS with 29 checks and exit 0. The pending list's
  correlation row has a key of the project's own, which the sign-off command
  does not judge.

Every figure of signoff-8 and release-1 is equal to those of signoff-6 (`09d52be`,
which wrote `runs/signoff.csv`) and signoff-7 (`774381a`), which built the same
layout. Figures marked (est.) rest on the macros' typical-only timing views or on
the specification's macro powers. `runs/signoff.rst` holds the report lines and
`runs/README.rst` the table of runs.

## Targets and results

| Target | Bound | Result | Run |
| --- | --- | --- | --- |
| Core clock `clk` at SS, 0.63 V, 100 C, setup | 727 ps, 25 ps uncertainty | +14.2 ps | signoff-8 (`c186fd2`) |
| Hold at FF (also at SS and TT) | 8 ps uncertainty | +4.4 ps at FF, +19.4 ps at SS, +12.8 ps at TT | signoff-8 (`c186fd2`) |
| Fabric clock `hclk` at SS, setup | 2.0 ns, 60 ps uncertainty | +479.9 ps (register to `hrdata`) | signoff-8, `make paths` |
| `hclk` hold at FF | 8 ps uncertainty | +6.8 ps (`hwdata` to a register) | signoff-8, `make paths` |
| Scan shift at 100 MHz | 10 ns | +6.48 ns setup, +4.4 ps hold; 16 chains shift through in simulation | signoff-8 |
| Node and context ports | 290 ps outside | node in +86.4 ps setup, +4.4 ps hold; context out +83.9 ps, `ctx_ready` +37.6 ps setup, +27.3 ps hold; `node_ready` +193.6 ps | signoff-8, `make paths` |
| Point stream ports | 360 ps outside | `pt_valid` +40.8 ps setup, `pt_data` +10.6 ps hold; `pt_ready` +113.9 ps | signoff-8, `make paths` |
| AHB-Lite ports | 1.0 ns outside on `hclk` | `hwdata` +582.4 ps setup, +6.8 ps hold; `hrdata` +479.9 ps | signoff-8, `make paths` |
| Scan ports, shift mode | 3 ns outside | `scan_in` +6,726.9 ps setup, +9.2 ps hold; `scan_out` +6,649.4 ps | signoff-8, `make paths` |
| Skew at the port registers | 36 ps (`clk`), 100 ps (`hclk`) | 6.9 ps (`clk`, SS) and 3.4 ps (`hclk`, FF), the worst corners | signoff-8 |
| Bank arbitration to macro address, SS | met in the cycle won | +22.8 ps (est.), 82.7 um, mostly M3, M4 and M2 | signoff-8, `make paths` |
| Arbitration to macro enable, SS | same cycle | +50.3 ps (est.), 189.2 um, mostly M6, M7 and M4 | signoff-8, `make paths` |
| Macro read data to lane return register, SS | one cycle | +160.2 ps (est.), 75.3 um, mostly M2, M6 and M5 | signoff-8, `make paths` |
| Any start into the lane return register, SS | one cycle | +85.7 ps, 233.8 um, mostly M6, M5 and M3 | signoff-8, `make paths` |
| Builder write into the store, SS | one cycle | +47.5 ps (est.), 258.2 um, mostly M6, M4 and M7 | signoff-8, `make paths` |
| Clear write into the store, SS | one cycle | +44.1 ps (est.), 227.5 um, mostly M6, M4 and M5 | signoff-8, `make paths` |
| Lookup lanes | 3 to 7, planned 6 | 7 | signoff-8, bench |
| Sustained rate | two thirds of the lanes, 4.67 nodes per cycle | 5.036 nodes per cycle | signoff-8, test=workload |
| Node in to contexts out | at most 10 cycles | 8 | signoff-8, test=latency |
| Point rate | one point per three cycles | 2.998 cycles per point, 2.997 on the pipe tiles | signoff-8, test=points, test=tiles |
| SLVT share | at most 35% of instances | 7.3% | signoff-8 |
| Outline and utilization | about 2:1, long side north, 62% at the start | 266.44 x 133.11 um core, 62.1% at the floorplan, 64.9% final | signoff-8 |
| Die area goal | at most 37,300 um2 | 37,210 um2 | signoff-8 |
| North pins | about 840, in the coder's order, M5 and M7 | 848 (424 on M5, 424 on M7), order checked | signoff-8, floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M8 and M9 only | signoff-8 |
| Static IR drop | 2% per rail | 1.00% VDD (7.01 mV), 1.12% VSS (7.87 mV) (est.) | signoff-8 |
| Power on the workload at TT | none stated | 170.7 mW (est.) | signoff-8 |
| Long nets, global-route capacitance within 10% of OpenRCX | 90% of nets over 20 um | **60.3%, missed**; 64.7% the best of any run (closure-3) | signoff-8, `make figures` |
| Long nets, median difference | within 3% | +1.20% | signoff-8, `make figures` |
| Each stage's WNS less its margin against extracted WNS | at most 15 ps better | placement 6.2 ps, clock tree 5.0 ps, global route 10.6 ps worse | signoff-8, `make figures` |
| Macro clock against the lane flops | within 15 ps (plan) | 10.5 ps | signoff-8, `make figures` |
| DRC, LVS, router | no class beyond a stock block's | none; 58,762 markers in 17 rules that stock blocks break are not judged | signoff-8 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff-8 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | signoff-8 |

The port and bank path figures
come from `make paths` on the final layout and its OpenRCX extraction, with the
sign-off constraints, and `runs/paths.rst` gives the reports.

## What is closed and what is open

Closed in release 1.0: the RTL, testbench and reference model; the constraints
of both modes; synthesis, scan, floorplan, power grid, placement, clock tree,
routing, ECO and GDS; the hand-off views (GDS, abstract, Liberty for each mode
and corner, netlists, SPEF, SDC), each checked by `make check-views`
(`runs/views.rst`); the technology set-up, RC tables and stage margins; and
every check of the sign-off command.

Open, with their reasons:

- The capacitance correlation target (above). The router's forecast from the
  kit's extraction rules, a table refitted to OpenRCX and tables fitted to the
  router's extraction all missed it, because coupling is 58% of a long net's
  OpenRCX capacitance and the router moves a median 24.8% of a long net's length
  to another layer than planned (`runs/closure.rst`, `signoff/pending`).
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
- Equivalence with the RTL rests on 20,000 random cycles for 138 of 39,945
  compare points in release-1 and signoff-7 and for 270 in signoff-8, on the
  same netlist (registers of the motion compensation, `u_mc.s2_high` among
  them; why the count differs between runs was not traced); the rest is
  proved, and the final netlist is proved equal to the synthesized one.
- In the four-state simulator the `points` and `registers` runs fail their
  power-up check on `hreadyout`, which stays unknown for about 12 `hclk` cycles
  of reset there; the project's own four-state check passes.
- A pipe tile whose staging FIFO starts full and whose points each write two
  words into one bank may take about four cycles a point, by a cycle model
  only; no run builds such a tile.
- The reset ports' timing through the Liberty views is not judged, because a
  view turns their one-period bound into a setup arc (`doc/integration.rst`).

Sign-off marks five checks not applicable: `frozen` (no ECO configuration),
`antenna` (no rules in the kit), `rebuilt` (no view is rebuilt from another
level), `levels` (one level) and `faults` (no fault list).

## Using the repository

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the testbench, mutants, coverage and the four-state check
through the sign-off command, synthesis, floorplan and placement with the early
sign-off run and the floorplan check, routing to the final layout with the routed
layout check, the scan shift through every chain, and the equivalence of the
final netlist with the RTL. It takes about 15 minutes. Other targets:

| Command | What it builds |
| --- | --- |
| `make synth` | the synthesized netlist and its cell counts by unit |
| `make place` | floorplan, scan, power grid and placement |
| `make finish` | clock tree, routing, ECO, GDS, netlists, abstract and SPEF |
| `make views` | the hand-off views, Liberty for each mode and corner included |
| `make check-views` | the abstract against the final DEF, each SDC alone against sign-off, each Liberty view in a test top |
| `make paths` | the slack, routed length and layers of the bank paths and every port group, in `build/figures/paths.txt` |
| `make figures` | SLVT share, macro clock, the correlation report and an RC refit |
| `make refit-rc` | a per-layer RC table fitted to OpenRCX of the final layout |
| `make layer-moves` | where the router leaves the planned layers |
| `make signoff` | everything from the netlist up, the project's own checks, then the whole sign-off run (51 to 103 minutes with eight threads) |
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

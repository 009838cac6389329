# Alpamayo-OGP

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar point-cloud
encoder. It predicts the child occupancy of every current-frame octree node from a
motion-compensated reference frame: reference points are rotated, translated and
built into a hashed octree in one set of an SRAM store, while current-frame node
descriptors, eight per beat, are hashed, looked up in the other set by seven lookup
lanes and leave as eight context words per beat in their arrival order. The block
is one flat level, `ogp`, in ASAP7 at 1.375 GHz, with 18 SRAM macros.

![Routed layout](runs/images/final.png)

The picture shows the final routed layout of run signoff-6, which releases 1.0
and 1.1 share: the store macros in one row along the south edge, the staging
macros in column 0 at the west, the lookup, builder and context logic above the
macro row, and the three streams' pins on the north edge. Release 1.1 adds two
cells beside the `hreadyout` pin on the west edge (`runs/eco.rst`).

## Release 1.1

Release 1.1 is the files of commit `4a889bf`. Commits after it add only
documents and the records of its release runs, `runs/signoff.csv` among them. It fixes one defect of release
1.0 at the register interface: `hreadyout` could power up low and stay low for
up to four `hclk` cycles while `hresetn` was low, where the bus protocol and
the interface description ask for it high in reset. It is now high whenever
`hresetn` is low, from power-up and without a clock edge. The fix was made as a
real block's fix is made once its layout is signed off: two gates added to
release 1.0's routed database by a scripted ECO stage, with no released cell
moved, resized or removed.

What changed since release 1.0:

- RTL: `hreadyout` is `!(data_phase && bus_reset && hresetn)` (`17506f7`). No
  other RTL line changed.
- Constraints: both modes bound the new path from `hresetn` to `hreadyout` to
  two `hclk` periods with the port budgets counted, and the testbench asserts
  at every release of `hresetn` that its rising edge never switches
  `hreadyout`.
- Tests: every testbench run checks `hreadyout` from time zero at every reset;
  `make four-state-bench` runs all twelve runs in the four-state simulator and
  `make power-up` runs the `registers` run from 16 random power-up states.
  Release 1.0 fails both (12 of 12 runs, 6 of 16 seeds), release 1.1 passes.
- Flow: `make` builds release 1.1. Release 1.0's netlist and layout are rebuilt
  byte for byte from `eco/release-1.0.patch`, the reverse of the change, and
  `flow/functional_eco.tcl` makes the change on its final database.
- Views: the abstract is unchanged, each Liberty view has a new combinational
  arc from `hresetn` to `hreadyout`, and the netlists hold the two new cells
  (integration notes, section ECO notice).
- Sign-off: `signoff/ogp.toml` holds the layout to release 1.0's final DEF in
  a `[frozen]` table (ports, placement, pins, pin order, outline and clock
  tree), and gives every tool four times its time limit.

The design is **not signed off**, as for release 1.0: the capacitance
correlation before routing, one of the requirements' targets, is missed, and it
stands in `signoff/pending` with its figure, cause and every attempt, measured
on release 1.0's route stage, which the ECO starts from.

Release 1.1 was built and judged on clean checkouts with the locked limits
copied in and an empty build folder (`runs/signoff.rst`):

- signoff-9 (`b38aad1`): `make signoff` rebuilt release 1.0 byte for byte and
  made the ECO, but the sign-off run failed. Nothing in `make signoff` built
  the new RTL's synthesized netlist, the equivalence reference, so `gatesim`,
  `size` and `equiv` could not run, and the record check found three figures
  moved by the new constraint (exceptions 18 to 20, excepted endpoints 3,488
  to 3,494, maximum delays 12.727 to 36.727 ns). `4a889bf` builds the netlist.
- signoff-10 (`4a889bf`): `make signoff SIGNOFF_FLAGS=--record`, 97
  minutes with eight threads: SIGNOFF PASS with 29 checks, the frozen check
  among them (2 cells added, none removed, resized or moved, 4 nets
  rerouted). It wrote `runs/signoff.csv` anew with release 1.1's figures.
  Every project check passed except the correlation, so the target ended with
  a non-zero exit, as it must while that row stands in `signoff/pending`.
- release-2: `signoff run signoff/ogp.toml --release` on signoff-10's layout,
  38 minutes: SIGNOFF PASS with 30 checks, the record check (24 of 24 against
  the new `runs/signoff.csv`) and the frozen check among them, and exit 0.
  The correlation row has a key of the project's own, which the sign-off
  command does not judge.

Every slack, drop, power and area figure of release 1.1 equals release 1.0's.
Figures marked (est.) rest on the macros' typical-only timing views or on the
specification's macro powers.

## Release 1.0

Release 1.0 is the files of commit `c186fd2`. It was built and judged on a clean
checkout with the locked limits copied in and an empty build folder: signoff-8
(`make signoff`, 103 minutes) and release-1 (`signoff run signoff/ogp.toml
--release`, 36 minutes) both gave SIGNOFF PASS with 29 checks
(`runs/signoff.rst`).

## Targets and results

| Target | Bound | Result | Run |
| --- | --- | --- | --- |
| Core clock `clk` at SS, 0.63 V, 100 C, setup | 727 ps, 25 ps uncertainty | +14.2 ps | signoff-10 (`4a889bf`) |
| Hold at FF (also at SS and TT) | 8 ps uncertainty | +4.4 ps at FF, +19.4 ps at SS, +12.8 ps at TT | signoff-10 (`4a889bf`) |
| `hreadyout` while `hresetn` is low | high, from power-up | high from the moment `hresetn` falls; 12 of 12 four-state runs and 16 of 16 random power-up states pass | signoff-10, `make four-state-bench`, `make power-up` |
| `hresetn` to `hreadyout` | two `hclk` periods, port budgets counted | +1,728.5 ps at SS, arriving 1,271.5 ps after the launch against 3,000 ps; +13,729.2 ps in shift | signoff-10, `make eco-timing` |
| ECO on release 1.0's layout | no released cell moved, resized or removed; ports, pins, outline and clock tree kept | 2 cells added, 0 removed, resized or moved, 4 nets rerouted; the frozen check passes 6 of 6 items | signoff-10 |
| Fabric clock `hclk` at SS, setup | 2.0 ns, 60 ps uncertainty | +479.9 ps (register to `hrdata`) | signoff-10, `make paths` |
| `hclk` hold at FF | 8 ps uncertainty | +6.8 ps (`hwdata` to a register) | signoff-10, `make paths` |
| Scan shift at 100 MHz | 10 ns | +6.48 ns setup, +4.4 ps hold; 16 chains shift through in simulation | signoff-10 |
| Node and context ports | 290 ps outside | node in +86.4 ps setup, +4.4 ps hold; context out +83.9 ps, `ctx_ready` +37.6 ps setup, +27.3 ps hold; `node_ready` +193.6 ps | signoff-10, `make paths` |
| Point stream ports | 360 ps outside | `pt_valid` +40.8 ps setup, `pt_data` +10.6 ps hold; `pt_ready` +113.9 ps | signoff-10, `make paths` |
| AHB-Lite ports | 1.0 ns outside on `hclk` | `hwdata` +582.4 ps setup, +6.8 ps hold; `hrdata` +479.9 ps | signoff-10, `make paths` |
| Scan ports, shift mode | 3 ns outside | `scan_in` +6,726.9 ps setup, +9.2 ps hold; `scan_out` +6,649.4 ps | signoff-10, `make paths` |
| Skew at the port registers | 36 ps (`clk`), 100 ps (`hclk`) | 6.9 ps (`clk`, SS) and 3.4 ps (`hclk`, FF), the worst corners | signoff-10 |
| Bank arbitration to macro address, SS | met in the cycle won | +22.8 ps (est.), 82.7 um, mostly M3, M4 and M2 | signoff-10, `make paths` |
| Arbitration to macro enable, SS | same cycle | +50.3 ps (est.), 189.2 um, mostly M6, M7 and M4 | signoff-10, `make paths` |
| Macro read data to lane return register, SS | one cycle | +160.2 ps (est.), 75.3 um, mostly M2, M6 and M5 | signoff-10, `make paths` |
| Any start into the lane return register, SS | one cycle | +85.7 ps, 233.8 um, mostly M6, M5 and M3 | signoff-10, `make paths` |
| Builder write into the store, SS | one cycle | +47.5 ps (est.), 258.2 um, mostly M6, M4 and M7 | signoff-10, `make paths` |
| Clear write into the store, SS | one cycle | +44.1 ps (est.), 227.5 um, mostly M6, M4 and M5 | signoff-10, `make paths` |
| Lookup lanes | 3 to 7, planned 6 | 7 | signoff-10, bench |
| Sustained rate | two thirds of the lanes, 4.67 nodes per cycle | 5.036 nodes per cycle | signoff-10, test=workload |
| Node in to contexts out | at most 10 cycles | 8 | signoff-10, test=latency |
| Point rate | one point per three cycles | 2.998 cycles per point, 2.997 on the pipe tiles | signoff-10, test=points, test=tiles |
| SLVT share | at most 35% of instances | 7.3% | signoff-10 |
| Outline and utilization | about 2:1, long side north, 62% at the start | 266.44 x 133.11 um core, 62.1% at the floorplan, 64.9% final | signoff-10 |
| Die area goal | at most 37,300 um2 | 37,210 um2 | signoff-10 |
| North pins | about 840, in the coder's order, M5 and M7 | 848 (424 on M5, 424 on M7), order checked | signoff-10, floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M8 and M9 only | signoff-10 |
| Static IR drop | 2% per rail | 1.00% VDD (7.01 mV), 1.12% VSS (7.87 mV) (est.) | signoff-10 |
| Power on the workload at TT | none stated | 170.7 mW (est.) | signoff-10 |
| Long nets, global-route capacitance within 10% of OpenRCX | 90% of nets over 20 um | **60.3%, missed**; 64.7% the best of any run (closure-3) | signoff-10, `make figures` |
| Long nets, median difference | within 3% | +1.20% | signoff-10, `make figures` |
| Each stage's WNS less its margin against extracted WNS | at most 15 ps better | placement 6.2 ps, clock tree 5.0 ps, global route 10.6 ps worse | signoff-10, `make figures` |
| Macro clock against the lane flops | within 15 ps (plan) | 10.5 ps | signoff-10, `make figures` |
| DRC, LVS, router | no class beyond a stock block's | none; 58,762 markers in 17 rules that stock blocks break are not judged | signoff-10 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff-10 |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | signoff-10 |

The port and bank path figures
come from `make paths` on the final layout and its OpenRCX extraction, with the
sign-off constraints, and `runs/paths.rst` gives the reports.

## What is closed and what is open

Closed in release 1.1: `hreadyout` high whenever `hresetn` is low, from
power-up, with its failing runs, the ECO on release 1.0's layout and its
frozen check, and the edge from which each output is defined in reset
(interface description, section Resets).

Closed in release 1.0: the RTL, testbench and reference model; the constraints
of both modes; synthesis, scan, floorplan, power grid, placement, clock tree,
routing, ECO and GDS; the hand-off views (GDS, abstract, Liberty for each mode
and corner, netlists, SPEF, SDC), each checked by `make check-views`
(`runs/views.rst`); the technology set-up, RC tables and stage margins; and
every check of the sign-off command.

Open, with their reasons:

- Spare cells for metal-only fixes (plan, section Spare cells) are placed
  by the placement stage, but no release holds them yet. Release 1.0 is
  rebuilt byte for byte only with `SPARE_CELLS=0`, and release 1.2 will be
  laid out again with them. Run spares-1 took them through the whole flow
  on release 1.1's netlist (`runs/spares.rst`).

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
- Equivalence with the RTL leaves 138 of 39,945 compare points to 20,000
  random cycles: middle bits of the motion compensation's products
  (`u_mc.s2_low`, `u_mc.s2_middle`, `u_mc.s2_high`) and the sign of its rounded
  sum, which the check's last proof step gives up on after 3,000 conflicts,
  because synthesis rebuilds the multipliers. signoff-8 left 270, because that
  step reached its time limit under load; `patience = 4` now lets it finish.
  The project's own proof through the synthesis stages covers these registers
  (`doc/verification.rst`, section Equivalence with the RTL).
- At power-up `node_ready`, `pt_ready` and `ctx_valid` are unknown for the
  first two `clk` edges with `rst_n` low and fall at the third, which the
  interface description now states. The RTL was not changed for it, because a
  gate from `rst_n` on three north-edge outputs is no small change, and the
  integration notes ask you to hold the sources off until then. The RTL for
  release 1.2 ANDs each of them with `rst_n` (`0245187`), so that no beat
  changes hands at a `clk` edge with `rst_n` low, but no layout holds that
  RTL yet (`runs/e2.rst`).
- A tile whose staging FIFO starts full and whose points each write two
  words into one bank takes 4.051 cycles a point (run builder-rate,
  `686b2dd`), within the specification's worst case of 4P + 16 cycles
  (1,037 of 1,040). One point per three cycles holds for tiles whose nodes
  the hash spreads over the banks.
- The reset ports' timing through the Liberty views is not judged, because a
  view turns their one-period bound into a setup arc (`doc/integration.rst`).

Sign-off marks four checks not applicable: `antenna` (no rules in the kit), `rebuilt` (no view is rebuilt from another
level), `levels` (one level) and `faults` (no fault list).

## Using the repository

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the testbench, mutants and coverage through the sign-off
command, the four-state check, every testbench run in four states and the
random power-up case, release 1.0's synthesis, placement and routing with the
floorplan check, the spare cells of the flow's own placement, the ECO to release 1.1's final layout with the early sign-off
run and the routed layout check, the scan shift through every chain, and the
equivalence of the final netlist with the RTL. On a clean clone of
`47f8d57` with an empty home folder it passed in 37 minutes on this machine,
beside a sign-off run. Other targets:

| Command | What it builds |
| --- | --- |
| `make` or `make views` | release 1.1: its hand-off views and everything before them |
| `make synth` | release 1.1's synthesized netlist, the equivalence reference, and its cell counts by unit |
| `make release-1.0` | release 1.0's netlist, layout and parasitics in `build/release-1.0`, from `eco/release-1.0.patch` |
| `make release-1.0-views` | release 1.0's hand-off views in `build/release-1.0/views` |
| `make eco` | the functional ECO on release 1.0's final database (`runs/eco.rst`) |
| `make finish` | release 1.1's GDS, netlists, abstract and SPEF |
| `make eco-timing` | setup and hold of both releases in every mode and corner |
| `make eco-picture` | the area that the ECO changed |
| `make four-state-bench`, `make power-up` | every testbench run in four states, and the random power-up case |
| `make check-views` | the abstract against the final DEF, each SDC alone against sign-off, each Liberty view in a test top |
| `make check-spares` | the spare cells of the flow's own placement by kind and region, their distance bound, and the check failing on bad copies |
| `make spares-picture` | the placed spares and the regions of the plan, in `build/layout/place_spares.png` |
| `make paths` | the slack, routed length and layers of the bank paths and every port group, in `build/figures/paths.txt` |
| `make figures` | SLVT share, macro clock, the correlation report and an RC refit |
| `make refit-rc` | a per-layer RC table fitted to OpenRCX of the final layout |
| `make layer-moves` | where the router leaves the planned layers |
| `make signoff` | everything from the netlist up, the project's own checks, then the whole sign-off run (97 minutes for release 1.1 with eight threads) |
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

# Alpamayo-OGP

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar point-cloud
encoder. It predicts the child occupancy of every current-frame octree node from a
motion-compensated reference frame: reference points are rotated, translated and
built into a hashed octree in one set of an SRAM store, while current-frame node
descriptors, eight per beat, are hashed, looked up in the other set by seven lookup
lanes and leave as eight context words per beat in their arrival order. The block
is one flat level, `ogp`, in ASAP7 at 1.375 GHz, with 18 SRAM macros.

![Placed layout](runs/images/place.png)

The picture shows the placed design of run signoff-5: the macro row along the
south edge, the staging macros in column 0 and the three streams' pins on the
north edge.

## Targets and results

The sign-off command passes: run signoff-5 on commit `3fc9fdb` gave SIGNOFF PASS
with 28 checks passed. The design is **not signed off**, because one target of
the project's own scripts, the capacitance correlation, is missed and stands in
`signoff/pending`. The RTL is frozen at commit `4343e74`. `runs/README.rst` holds
the table of runs.

| Target | Bound | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, setup | 727 ps, 25 ps uncertainty | +19.3 ps | signoff-5 |
| Hold at FF | 8 ps uncertainty | +5.5 ps | signoff-5 |
| Fabric clock `hclk` | 2.0 ns, 60 ps uncertainty | met within the same figures | signoff-5 |
| Scan shift at 100 MHz | 10 ns | +6.43 ns setup, +5.5 ps hold | signoff-5 |
| Port budgets | 290, 360 and 1,000 ps outside | met, 5.1 ps of skew at the port registers | signoff-5 |
| Lookup lanes | 3 to 7 | 7 | signoff-5 bench |
| Sustained rate | at least 4.67 nodes per cycle | 5.036 | signoff-5, test=workload |
| Node in to contexts out | at most 10 cycles | 8 | signoff-5, test=latency |
| Point rate | at most 3 cycles per point | 2.998, also on short and crowded tiles | signoff-5, test=points, test=tiles |
| SLVT share | at most 35% of instances | 16.3% | signoff-5 |
| Outline and utilization | about 2:1, 62% | 266.44 x 133.11 um core, 62.1% at the floorplan | signoff-5 |
| North pins | about 840 in the coder's order, M5 and M7 | 848, order checked | signoff-5 |
| Layers | signals M1 to M7, power M8 and M9 | met | signoff-5 |
| Macro clock | within 15 ps of the lane flops | 3.4 ps | signoff-5 |
| Static IR drop | 2% per rail | 0.85% VDD, 1.04% VSS (estimate: typical-only macro views) | signoff-5 |
| Long nets, estimate against extraction | 90% within 10%, median within 3% | **56.5% within 10%, missed**; median +1.4% | signoff-5 |
| Pre-route WNS less margin against extracted | at most 15 ps better | met, placement the closest at 11.4 ps worse | signoff-5 |
| DRC, LVS, router markers | none | none | signoff-5 |

## Using the repository

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the testbench, mutants and the four-state check through the
sign-off command, synthesis, floorplan and placement with the early sign-off run
and the floorplan check, routing to the final layout with the routed layout check,
and the equivalence of the final netlist with the RTL. Other targets:

| Command | What it builds |
| --- | --- |
| `make synth` | the synthesized netlist and its cell counts by unit |
| `make place` | floorplan, scan, power grid and placement |
| `make finish` | clock tree, routing, ECO, GDS, netlist, abstract and SPEF |
| `make views` | the hand-off views, Liberty at each corner included |
| `make paths` | the worst slack and routed length of the bank paths, the staging macros and every port group of the final layout, in `build/figures/paths.txt` |
| `make signoff` | everything from the netlist up, the project's own checks, then the whole sign-off run |
| `make model` | the two protocol models (outside CI) |

The project needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in `tools/README.rst`,
and the open tools OpenROAD, KLayout, Verilator and Rumur. `build/` holds every
result and is never committed. Everything that names the synthesis, layout,
simulation and equivalence tools is kept in `tools/`.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | functional specification |
| `doc/plan.rst` | structure, floorplan, clocking, sizes and margins |
| `doc/interface.rst` | ports, registers and where requests meet |
| `doc/integration.rst` | integration notes |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/verification.rst` | testbench runs and directed cases |
| `doc/flow.rst` | implementation flow: stages, technology set-up, wire table, stage margins and correlation report |
| `runs/` | run table and run records |

===========
Spare cells
===========

Run spares-1 took the release 1.1 netlist through the whole layout flow with
the spare cells of the plan (section Spare cells), and run nospares-1 took
the same netlist through the same flow with ``SPARE_CELLS=0``. spares-1 ran
at commit ``13bc556`` and nospares-1 at ``5014a5c``, whose layout scripts are
the same, on one synthesis (59,332 cells) in this checkout's build folder,
each from its own floorplan. spares-2 repeated spares-1 at commit
``91d54a3`` (a comment added to ``flow/spares.tcl`` after it started), after
the spare record had moved from a file into the database. Its
``place.def`` and ``route.def`` equal spares-1's byte for byte, so the
figures below hold for both. Neither is a release: release 1.0 is
rebuilt from its own netlist, and release 1.2 is not built yet. The layout
stages of the release 1.0 branch of the make files were called by hand on
this netlist (``make RELEASE=1.0 NETLIST=build/synth/ogp.v
build/layout/final.odb``, with ``SPARE_CELLS=0 LAYOUT_DIR=build/nospares``
for nospares-1), through a local edit that lifts that branch's guard
against the current netlist and was not committed. Each run took 13 minutes
with eight threads.

Spares placed
=============

The placement stage put 121 groups of 13 cells on legal sites, and no grid
point was left without a place. The 21 points over macros and their halos
were left out. ``make check-spares`` on spares-1's ``place.def`` gave:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``registers``
     - ``context``
     - ``arbitration``
     - ``builder``
     - ``ports``
     - elsewhere
     - All
   * - ``nand2``, ``nor2``, ``inv``, each
     - 20
     - 24
     - 86
     - 28
     - 24
     - 60
     - 242
   * - ``aoi21``, ``oai21``, ``xor2``, ``buf``, ``flop``, ``tie_low``,
       ``tie_high``, each
     - 10
     - 12
     - 43
     - 14
     - 12
     - 30
     - 121

The spares cover 164.1 um2, 1.56% of the placed standard-cell area and
1.49% of the final one (11,025.8 um2 with the spares). The ten flops of the
registers region are on ``hclk`` and the other 111 on ``clk``. After the tree
was built all 121 flops hang on its leaf nets, 109 different ones, and none
is left on a root net.

.. list-table::
   :header-rows: 1

   * - Kind
     - Farthest logic cell from the nearest spare (um)
   * - ``nand2``, ``nor2``, ``aoi21``
     - 23.4, 23.7, 23.9
   * - ``oai21``, ``xor2``, ``inv``, ``buf``
     - 24.1, 24.3, 23.8, 23.8
   * - ``flop``, ``tie_low``, ``tie_high``
     - 24.3, 23.2, 23.9

Every kind is within the bound of 30 um, and the farthest cells lie in the
south-west corner below the point logic (x 17 to 21 um, y 2 to 3 um). On the
final DEF the distances are the same, since no spare moved. The bad copies
of ``tests/spares_bad`` fail as they must: with the registers region
emptied the region check fails and the farthest cell is 34.9 to 38.3 um
from each kind, and with every spare west of x = 100 um taken out it is 119
to 123 um.

The picture below was drawn by ``make spares-picture`` from the placement of
release 1.2 (run release-1.2-1, 118 groups) and copied to ``runs/images``,
where it replaced spares-1's. It shows the spares as short grey bars over
the macros and the five regions hatched.

.. image:: images/place_spares.png

Layout results
==============

Slack is setup at SS and hold at FF, from the stage logs. The routed row is
OpenRCX on ``route.def``, timed with ``scan_en`` free as the flow times it.

.. list-table::
   :header-rows: 1

   * - Stage
     - spares-1 setup (ps)
     - spares-1 hold (ps)
     - nospares-1 setup (ps)
     - nospares-1 hold (ps)
   * - placement, before repair
     - -49.5
     -
     - -49.5
     -
   * - placement
     - +40.3
     - +1.8
     - +44.6
     - +1.8
   * - clock tree
     - +14.3
     - +5.3
     - -28.6 (TNS -29,664.5)
     - +5.0
   * - global route
     - +9.3
     - +5.2
     - -1.3 (TNS -1.4)
     - +6.0
   * - routed, extracted
     - +13.1
     - +5.4
     - +6.1
     - +0.7
   * - ECO stage
     - no miss, routed database kept
     -
     - no miss, routed database kept
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - spares-1
     - nospares-1
   * - SLVT share after placement, of the logic cells
     - 12.6%
     - 14.3%
   * - global route overflow on the full track capacity
     - none
     - none
   * - gcell edges over the derated capacity after repair
     - 25, all with free tracks
     - 25
   * - router violations, nets over the antenna rules
     - 0, 0
     - 0, 0
   * - hold buffers at the clock tree and route stages
     - 1,117 and 1,237
     - 469 and 1,851
   * - final standard-cell area, without fill and taps
     - 11,025.8 um2, 164.1 of it spares
     - 10,682.5 um2

The spares cost placement 4.3 ps of setup slack at SS, and the two runs then
part by more than that in both directions, as placements of this block do:
nospares-1 missed at the clock tree and global route stages and reached the
routed stage with less slack than spares-1. The logic besides the spares
came out 179 um2 larger in spares-1, mostly in inverters, delay cells and
buffers that repair added, which is within the spread between placements
and not a cost of the spares themselves. The SLVT share stays far under the
35% allowed in both.

Spares in the later stages
==========================

Each stage after placement compared its database with the spare record
before writing it, ``place_spares.tsv`` in spares-1 and the block's property
in spares-2. In both runs the clock tree, route, ECO and finish stages each
found all 1,573 spare cells with their cell, location, orientation and lock
unchanged, so no repair, legalization or fill touched a spare. In
nospares-1 the same stages found none, as the empty record asks. The check
was also seen to fail. On spares-2's clock tree database it passed as read.
After ``spare_7_nand2_1`` was unlocked and moved by one site it named that
cell with its old and new place and stopped, and with the record taken off
the block it named all 1,573 spares as added and stopped.

``SPARE_CELLS=0`` leaves the placement as it was. nospares-1's ``place.def``
has the SHA-256 ``58c5b203...``, the same as the ``place.def`` of the
unchanged flow at commit ``480d6a6`` on the same netlist and of
``make SPARE_CELLS=0 build/layout/place.odb`` at commit ``13bc556``, whose
``place.odb`` also equals the unchanged flow's byte for byte.

Equivalence
===========

The equivalence script's register-by-register proof of spares-1's final
netlist against the synthesized one (the commands of ``make equiv-final``)
left out 1,573 spare cells that drive nothing, 121 of each single cell and
242 each of ``NAND2x1``, ``NOR2x1`` and ``INVx2``, compared none, and proved
the two netlists equal in 31 s, 11 s of it the proof. On a copy of that netlist in which
``ctx_last``'s port buffer was fed from the output of ``spare_5_inv_0``, the
script left out 1,571 cells, compared that inverter and its TIELO, and the
proof failed with ``ctx_last`` different, as it must.

Sign-off checks and what was not run
====================================

No whole sign-off ran on spares-1 or spares-2. Four of its checks were run
on spares-1's final layout (``signoff run signoff/ogp.toml --only
structure,equiv,placement,constrained --out build/signoff_spares``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``placement``
     - PASS, 4 of 4 items
   * - ``structure``
     - PASS, 7 of 7 items, with the one constant output and 13 unread
       inputs that the configuration lists
   * - ``equiv``
     - PASS, 6 of 6 items, final netlist against the synthesized one with
       ``scan_en`` at 0
   * - ``constrained``
     - PASS, 19 of 19 items, on spares-2 (below)

So the unused spares, with their outputs open and their inputs on tie
cells, need no entry in the sign-off configuration for these checks. The
``constrained`` check of that run was stopped after 20 minutes to free the
threads for spares-2, and it was run again alone on spares-2's final
layout, which equals spares-1's (``--only constrained --out
build/signoff_constrained``, 36 minutes): PASS, 19 of 19 items, with 54,474
timed endpoints. No spare flop is unclocked or unconstrained.

The floorplan check passed on spares-1's and nospares-1's placements, with
121 and 0 tied spare flops and 10 synchronizer first stages outside the
chains, and its new bad copy (a first stage renamed) failed as it must. The
scan shift, the hand-off views, the correlation report and the early
sign-off run were not run on either layout.

=====
Power
=====

Release 1.2 baseline
====================

Release 1.2's power was recorded and split by unit and by kind of cell
before any power recovery. Both windows come from the build of commit
``3c81358`` that signoff-11 made on a clean checkout, and use its final
netlist, parasitics and the activity that the sign-off power check wrote
for the testbench's workload run (``test=workload``), at TT:

- signoff-11, the whole workload, 2,838.886 ns.
- power-stream-1, ``signoff run signoff/ogp_stream.toml --only power`` on
  the same build. That configuration includes ``signoff/ogp.toml`` and sets
  only its name and the power window, from 1,960.918 ns to 2,404.998 ns.
  These are the ``clk`` edges 2694 and 3304, at which the first node beat
  and the last context beat are taken, so the window holds the node stream
  at full rate.

``make power`` gave the tables below with ``POWER_RUN`` set to each run
folder, ``LAYOUT_DIR`` and ``TECH_DIR`` to that build's layout and set-up,
and, for power-stream-1, ``POWER_SS_SPEF`` to signoff-11's SS parasitics,
because an ``--only power`` run extracts TT alone.

Sign-off figures
----------------

The check's ``power_mw`` is the Liberty power of every instance plus the
limits' macro powers (4 mW a 256x64 macro, 2 mW a 128x64 macro, 68 mW in
all), which it adds to the macros. The macro figures are therefore
estimates.

==================================  ==========  ==============
Figure (mW)                         signoff-11  power-stream-1
==================================  ==========  ==============
power                               170.64      179.26
internal                            89.64       92.96
switching                           10.52       15.83
leakage                             2.48        2.48
macro powers of the limits (est.)   68.00       68.00
clock                               7.70        7.70
sequential                          19.69       21.92
combinational                       6.30        12.62
macro (est.)                        136.94      137.02
window (ns)                         2,838.886   444.080
energy (nJ)                         484.4       79.6
==================================  ==========  ==============

By unit and kind
----------------

``flow/power_split.py`` gives every instance of the run's power table a
unit and a kind (implementation flow, section Power by unit), and its
sums gave each run's ``power_mw``, internal, switching and leakage figures
to 0.0001 mW. Of the 68,861 cells other than fill, decap and tap cells,
14,259 carry a unit in their names and 54,602 took the unit of the first
named cells that they reach, 859 of them by their drivers. Three cells
between ports alone were left unassigned, 0.02 uW in all: the tie and the
buffer that hold ``hresp`` low (``_105764_``, ``_105765_``) and a buffer of
``rst_n`` that feeds only the gates of ``node_ready``, ``pt_ready`` and
``ctx_valid`` (``rebuffer12735``).

signoff-11, in mW:

===================  =====  ==========  =====  ======  =====  =====  =====  ======  ======
Unit                 Flops  Clock tree  Logic  Repair   Hold  Spare  Macro  Limits   Total
===================  =====  ==========  =====  ======  =====  =====  =====  ======  ======
node input            2.68        1.00   0.37    0.22   0.01      0      0            4.27
lanes                 1.24        0.43   0.12    0.03  <0.01      0      0            1.82
arbiter               1.78        0.62   0.23    0.07  <0.01      0      0            2.70
banks                    0        0.39   0.20    0.02   0.02      0  61.27      64  125.90
reorder               1.92        0.84   0.10    0.09  <0.01      0      0            2.95
context               1.02        0.35   0.10    0.05  <0.01      0      0            1.52
motion compensation   1.68        0.70   0.41    0.12  <0.01      0      0            2.91
builder               7.99        2.86   2.31    1.67   0.01      0      0           14.84
tile control          0.54        0.18   0.01   <0.01  <0.01      0      0            0.74
stage                 0.39        0.17   0.07    0.05   0.01      0   7.67       4   12.37
registers             0.25        0.13  <0.01   <0.01  <0.01      0      0            0.39
resets                0.01           0      0   <0.01      0      0      0            0.01
spares                   0        0.03      0       0      0   0.19      0            0.22
unassigned               0           0  <0.01   <0.01      0      0      0            0.00
total                19.50        7.70   3.92    2.33   0.05   0.19  68.94      68  170.64
===================  =====  ==========  =====  ======  =====  =====  =====  ======  ======

power-stream-1, in mW:

===================  =====  ==========  =====  ======  =====  =====  =====  ======  ======
Unit                 Flops  Clock tree  Logic  Repair   Hold  Spare  Macro  Limits   Total
===================  =====  ==========  =====  ======  =====  =====  =====  ======  ======
node input            3.51        1.00   2.26    1.33   0.04      0      0            8.15
lanes                 1.82        0.43   0.55    0.18   0.01      0      0            2.99
arbiter               2.45        0.62   1.43    0.41  <0.01      0      0            4.91
banks                    0        0.39   0.34    0.03  <0.01      0  61.37      64  126.12
reorder               1.98        0.84   0.59    0.52  <0.01      0      0            3.93
context               1.23        0.35   0.66    0.30  <0.01      0      0            2.54
motion compensation   1.54        0.70   0.01    0.01  <0.01      0      0            2.26
builder               8.01        2.86   2.31    1.54  <0.01      0      0           14.73
tile control          0.56        0.18   0.05    0.02  <0.01      0      0            0.81
stage                 0.38        0.17  <0.01   <0.01  <0.01      0   7.65       4   12.21
registers             0.25        0.13  <0.01   <0.01  <0.01      0      0            0.39
resets                0.01           0      0   <0.01      0      0      0            0.01
spares                   0        0.03      0       0      0   0.19      0            0.22
unassigned               0           0  <0.01   <0.01      0      0      0            0.00
total                21.73        7.70   8.21    4.35   0.06   0.19  69.02      68  179.26
===================  =====  ==========  =====  ======  =====  =====  =====  ======  ======

The clock tree column holds the six clock gates, and tie and fill cells
draw nothing. The macros (est.) take 80% of either window. Of the standard
cells' 33.7 mW over the whole workload, the flops take 19.5 mW and the
clock tree 7.7 mW, and the logic and its repair buffers together only
6.3 mW. In the stream window the five units of the node path (node input,
lanes, arbiter, reorder and context) draw 22.5 mW against 13.3 mW, while
motion compensation, which has no points to take, falls from 2.91 mW to
2.26 mW.

Clock-pin power
---------------

``flow/power_clock_pins.tcl`` reloads the final layout at TT with the
run's parasitics and the functional constraints (``scan_en`` at 0,
propagated clocks), annotates all 299,452 pins with the run's activity and
reproduces the run's figures, in mW:

=========  ==========  ========  ======  ==============  ========  ======
Part       signoff-11  Analysis  Change  power-stream-1  Analysis  Change
=========  ==========  ========  ======  ==============  ========  ======
internal   89.640      89.737    +0.11%  92.958          93.010    +0.06%
switching  10.515      10.475    -0.39%  15.825          15.691    -0.85%
leakage    2.481       2.481     0.00%   2.475           2.475     0.00%
power      170.636     170.692   +0.03%  179.258         179.175   -0.05%
=========  ==========  ========  ======  ==============  ========  ======

The power row adds the limits' 68 mW to both sides. Nearly all of the
switching gap is the macros' read data. The kit's macro views time it from
the rising clock edge, and the timer then counts no switching power on
those pins, while the sign-off power check reads copies of the views with
that arc made combinational. Its table gives the macros 0.048 mW and
0.142 mW of switching, where this analysis gives none. The clock ports
take their activity from the clocks here, which adds 0.007 mW to the tree.

A second analysis keeps every duty but sets the density of every pin
outside the clock network to 0. The flops' internal power there is their
clock-pin power, beside all their power with the run's activity, in mW:

===================  =====  ==========  =======  ======  ==========  =======  ======
                            signoff-11                   power-stream-1
-------------------  -----  ---------------------------  ---------------------------
Unit                 Flops  Clock pins      All   Share  Clock pins      All   Share
===================  =====  ==========  =======  ======  ==========  =======  ======
node input            1501       2.503    2.679   93.4%       2.431    3.514   69.2%
lanes                  658       1.121    1.240   90.4%       1.070    1.820   58.8%
arbiter               1004       1.643    1.781   92.3%       1.581    2.449   64.6%
reorder               1179       1.902    1.921   99.0%       1.863    1.979   94.2%
context                605       0.981    1.024   95.8%       0.957    1.233   77.6%
motion compensation   1878       1.498    1.687   88.8%       1.533    1.541   99.5%
builder               4229       7.004    7.997   87.6%       7.051    8.017   88.0%
tile control           310       0.536    0.545   98.4%       0.538    0.561   95.9%
stage                  230       0.377    0.395   95.6%       0.384    0.385  100.0%
registers             1102       0.251    0.254   98.7%       0.248    0.252   98.6%
resets                   5       0.006    0.006   99.8%       0.006    0.006   99.9%
total                12701      17.823   19.529   91.3%      17.664   21.757   81.2%
===================  =====  ==========  =======  ======  ==========  =======  ======

In both analyses the clock tree and clock gates draw the same power, and
the macros lose only 0.06 mW of their 68.9 mW, so their Liberty power is
nearly all clocked.

Leakage at TT and SS
--------------------

``flow/power_leakage.tcl`` repeats the first analysis with the slow
libraries, whose standard-cell files all give ``nom_voltage`` 0.63 and
``nom_temperature`` 100, and SS parasitics. The duties set the state of
every cell's leakage. The macros have a typical view only (0.7 V, 25 C),
so their SS leakage is the typical figure, and every SS total is an
estimate. By unit, in uW, for the whole workload at both corners and for
the stream window at SS:

===================  ======  ======  =====  ==========
Unit                     TT      SS  SS/TT  SS, stream
===================  ======  ======  =====  ==========
node input             33.1   215.8   6.52       186.0
lanes                   5.1    33.5   6.57        33.8
arbiter                13.7    96.2   7.02        88.8
banks                2066.4  2091.2   1.01      2088.3
reorder                17.8   128.4   7.23       113.0
context                 5.0    36.5   7.34        35.1
motion compensation    21.6   159.1   7.38       168.0
builder                49.9   342.3   6.86       352.8
tile control            3.7    23.9   6.53        23.9
stage                 258.7   265.1   1.02       266.1
registers               4.2    33.3   8.01        33.7
resets                  0.1     0.4   6.00         0.4
spares                  1.5    12.9   8.43        12.9
unassigned              0.0     0.1   5.58         0.1
total                2480.7  3438.9   1.39      3402.7
===================  ======  ======  =====  ==========

By kind, in uW:

==========  ======  ======  =====  ==========
Kind            TT      SS  SS/TT  SS, stream
==========  ======  ======  =====  ==========
flop          31.9   217.1   6.81       222.1
clock gate     0.5     2.9   6.34         2.9
clock tree     1.5    15.2  10.23        15.2
logic         71.5   515.8   7.22       484.0
repair        53.6   353.5   6.60       344.2
hold           0.1     1.3  13.52         1.2
spare          1.5    12.9   8.43        12.9
macro       2320.2  2320.2   1.00      2320.2
==========  ======  ======  =====  ==========

Leakage is 1.5% of the power at TT, and the macros (est.) hold 2,320 uW of
it at both corners. The standard cells leak 160.5 uW at TT and 1,118.7 uW at
SS, seven times as much. ``make power-leakage`` also prints the SS figures
by unit and kind and writes them to
``build/figures/power/RUN/leakage_kinds.tsv``.

What was not checked
--------------------

A flat cell's unit follows the netlist, not the RTL, so a clock buffer or a
repair buffer between units counts for the unit of most of its first named
loads. The stream window's SS analysis read signoff-11's SS parasitics,
which leave its leakage unchanged. No SS view of the macros exists, so their
SS leakage was not analysed. The first clock-pin and leakage sessions of
each window stopped with a Tcl error after their tables, because their
script was edited while they ran. The figures above come from the ``make
power`` runs that followed, which passed with every bad-input case failing
as it should.

Release 1.3, first layout
=========================

Release-1.3-3's final layout (commit ``98187b6`` with the recovery stage of
``085a284``, thresholds only) was run through the same check on its own
build: ``signoff run signoff/ogp.toml --only power`` (power-13-1) and
``signoff run signoff/ogp_stream.toml --only power`` (power-13-stream-1).
Both runs printed the same window edges as release 1.2's
(``3072 nodes from edge 2694 to edge 3304``), so the window holds the same
beats.

.. list-table:: Sign-off figures at TT, mW
   :header-rows: 1

   * - Figure
     - 1.2, run
     - 1.3, run
     - 1.2, stream
     - 1.3, stream
   * - ``power_mw``
     - 170.64
     - 154.38
     - 179.26
     - 162.00
   * - ``macro_power_mw``
     - 136.94
     - 136.94
     - 137.02
     - 137.01
   * - standard cells (the goal's figure)
     - 33.70
     - 17.45
     - 42.24
     - 24.99
   * - ``sequential_power_mw``
     - 19.69
     - 7.86
     - 21.92
     - 11.30
   * - ``clock_power_mw``
     - 7.70
     - 4.55
     - 7.70
     - 5.18
   * - ``combinational_power_mw``
     - 6.30
     - 5.03
     - 12.62
     - 8.51
   * - ``switching_power_mw``
     - 10.52
     - 6.83
     - 15.83
     - 10.61
   * - ``leakage_power_mw``
     - 2.481
     - 2.453
     - 2.475
     - 2.452

The standard cells draw 51.8% of release 1.2's power over the run, against
the goal of at most 85% (28.642 mW), and 59.2% in the stream window. TT
leakage falls by 0.028 mW, within the goal. The registers' power falls most
(-11.83 mW over the run), then the tree's (-3.15 mW) and the logic's
(-1.27 mW), because registers that hold no longer toggle their clock pins,
and the leaves behind a closed gate stop too. By unit over the run
(``make power``): builder 7.57 mW (14.84), node input 2.03 (4.27), arbiter
0.87 (2.70), reorder 0.66 (2.95), context 1.39 (1.52), lanes 0.56 (1.82),
motion compensation 2.06 (2.91), tile control 0.68 (0.74), in brackets
release 1.2's. The builder still draws most, because it works for 63% of
the serial run; its registers draw 3.14 mW and its tree 1.49 mW.

The measures cannot be separated in one layout. The recovery stage's
threshold changes act on leakage only, a few microwatts at TT; the clock
gates and the tree behind them give the rest. The plan's estimate of about
13 mW from the gates over the run compares with the 16.25 mW measured,
where logic that no longer toggles behind held registers is counted as
well.

On the same run, ``make power``'s sessions (run by hand on that build, with
``POWER_SS_SPEF`` set to the flow's final extraction) give the flops'
clock-pin power as 6.13 mW of their 7.68 mW (79.8%; release 1.2: 17.82 of
19.53 mW), and leakage at SS, 0.63 V and 100 C of 3,277.1 uW, of which
956.9 uW in the standard cells (release 1.2: 3,438.9 and 1,118.7 uW, est.,
macros at their typical view). Leakage at SS is therefore no higher than
release 1.2's. For the stream window the clock-pin session stopped on its
own check, because its re-analysis read 1.3% less switching power than the
run (its bound is 1%, the gap lying in the macros' read-data pins, as for
release 1.2's stream window at 0.85%), so the window's clock-pin and SS
leakage figures of release 1.3 are not recorded.

Release 1.3, signed-off layout
==============================

Release-1.3-5's final layout (commit ``e925495``, signed off by signoff-12)
was run through the same check on a copy of that build:
``signoff run signoff/ogp.toml --only power`` (power-13-2, ``power_mw``
154.42, the same as signoff-12's) and ``signoff run
signoff/ogp_stream.toml --only power`` (power-13-stream-2). Both printed
``3072 nodes from edge 2694 to edge 3304``, release 1.2's window.
``make power`` then ran on each with ``POWER_SS_SPEF`` set to the flow's
final extraction, at commit ``7767e3e`` for the leakage sessions (see
below).

.. list-table:: Sign-off figures at TT, mW
   :header-rows: 1

   * - Figure
     - 1.2, run
     - 1.3, run
     - 1.2, stream
     - 1.3, stream
   * - ``power_mw``
     - 170.64
     - 154.42
     - 179.26
     - 162.01
   * - ``macro_power_mw``
     - 136.94
     - 136.94
     - 137.02
     - 137.02
   * - standard cells (the goal's figure; stream: ``stream_cell_power_mw``)
     - 33.70
     - 17.48 (51.9%)
     - 42.24
     - 24.99 (59.2%)
   * - ``sequential_power_mw``
     - 19.69
     - 7.80
     - 21.92
     - 11.21
   * - ``clock_power_mw``
     - 7.70
     - 4.68
     - 7.70
     - 5.30
   * - ``combinational_power_mw``
     - 6.30
     - 4.99
     - 12.62
     - 8.47
   * - ``switching_power_mw``
     - 10.52
     - 6.88
     - 15.83
     - 10.66
   * - ``leakage_power_mw``
     - 2.481
     - 2.433
     - 2.475
     - 2.432
   * - leakage at SS, 0.63 V, 100 C (``ss_leakage_uw``, est.)
     - 3,438.9
     - 3,140.7
     - 3,402.7
     - 3,137.7
   * - of it standard cells at SS (``ss_cell_leakage_uw``)
     - 1,118.7
     - 820.5
     - 1,082.5
     - 817.5

Standard-cell power falls to 51.9% of release 1.2's over the run (goal at
most 85%) and 59.2% in the stream window; TT leakage falls by 0.048 mW
(goal: no rise) and SS leakage by 298 uW over the run and 265 uW in the
window, all of it in the standard cells (the macros have a typical view
only). By unit over the run, in mW (release 1.2 in brackets): builder 7.56
(14.84), node input 2.02 (4.27), motion compensation 2.06 (2.91), context
1.31 (1.52), arbiter 0.87 (2.70), tile control 0.68 (0.74), reorder 0.66
(2.95), lanes 0.56 (1.82). In the stream window the lookup side draws most:
node input 7.76, arbiter 5.09, reorder 3.22, lanes 3.10, context 2.50,
while the builder (0.61) and motion compensation (0.29) sleep behind their
unit gates. The flops' clock pins draw 6.07 of the flops' 7.62 mW over the
run (79.6%; release 1.2: 17.82 of 19.53 mW).

By kind of cell (``make power``, mW; release 1.2's four clock gates are
counted with its tree):

============  ========  ========  ===========  ===========
Kind          1.2, run  1.3, run  1.2, stream  1.3, stream
============  ========  ========  ===========  ===========
flops            19.50      7.62        21.73        11.03
clock gates          -      0.15            -         0.15
clock tree        7.70      4.53         7.70         5.15
logic             3.92      3.02         8.21         5.74
repair            2.33      1.92         4.35         2.67
hold              0.05      0.05         0.06         0.07
spare             0.19      0.19         0.19         0.19
============  ========  ========  ===========  ===========

By measure: the recovery stage changed 10,728 cells (8,218 LVT or SLVT to
RVT, 2,510 SLVT to LVT) and acts on leakage; its share is the SS leakage
drop of the standard cells, 298 uW over the run. The gates and the tree
behind them give the rest of the 16.21 mW, since no wire or drive changed
for recovery.

The stream window's clock-pin session again stopped on its own check
(switching 10.516 against the run's 10.656 mW, -1.315%, bound 1%), so the
window's clock-pin split is not recorded. The SS leakage session no longer
needs it: from commit ``7767e3e`` it takes each instance's TT leakage from
the sign-off run's own ``power/instances.tsv`` instead of from the clock-pin
session's table, and refuses a line of it that is not an instance's power
(bad case ``garbled_instances``, seen failing in both windows). Release
1.2's SS figures above come from the earlier session, whose TT table matched
the run's leakage to 0.000%; its SS analysis is the same.

Each gated group's arrival against the plan's bounds is in
``release_1.3.rst`` (release-1.3-5): within 13.8 ps of its clock's
registers (bound 36 ps) and within 11.1 ps of the macros' mean for groups on
macro paths (bound 15 ps). Setup and hold of both releases by mode and
corner, and the frozen check's figures, are there too.

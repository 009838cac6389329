=====================
Alpamayo-OGP releases
=====================

Alpamayo-OGP is the inter-frame octree occupancy predictor of a lidar
point-cloud encoder, hardened as one flat level, ``ogp``, in ASAP7 at
1.375 GHz with 18 SRAM macros, and at 1.6 GHz since release 1.4. It has
had six releases. Release 1.0 set the
boundary that chip integration placed and routed to, and from release 1.1 on
each release was held to the boundary of the release before by the
sign-off's frozen check. Ports, pin shapes, pin order and outline are
therefore still those of release 1.0, and only what lies inside them has
changed. Plain ``make`` builds release 1.5 at the 1.6 GHz grade, ``make
grade-1375`` the same RTL at the 1.375 GHz grade, and the five releases
before it are rebuilt from this checkout, each in a separate folder under
``build/``. Release 1.4 was a speed grade of release 1.3, and release 1.5
serves both grades.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change against the release before
     - Sign-off run
     - Release run
   * - 1.5
     - ``b766b81``
     - repairs in both grades, one RTL laid out at 1.6 GHz inside release
       1.4's boundary and at 1.375 GHz inside release 1.3's: context beats
       held to their point tile, with slots without a lookup marked at the
       lane writes, tiles activated as soon as their set is built with both
       sets active, a dirty-group clear, and the stream outputs from their
       registers
     - signoff-19 (1.6 GHz), signoff-20 (1.375 GHz)
     - not run
   * - 1.4
     - ``81b1e26``
     - the 1.6 GHz grade: four hash stages, a registered bank decode, the
       builder's front end joined, a point input register and buffer, the
       set states beside each bank, laid out anew inside the boundary of
       release 1.3
     - signoff-14
     - release-5
   * - 1.3
     - ``e925495``
     - 37 more clock gates and a recovery stage after routing, laid out anew
       inside the boundary of release 1.2
     - signoff-12
     - release-4
   * - 1.2
     - ``3c81358``
     - stream outputs held low while ``rst_n`` is low, spare cells, laid out
       anew inside the boundary of release 1.1
     - signoff-11
     - release-3
   * - 1.1
     - ``4a889bf``
     - ``hreadyout`` held high while ``hresetn`` is low, by a functional ECO
       on the routed layout of release 1.0
     - signoff-10
     - release-2
   * - 1.0
     - ``c186fd2``
     - first release
     - signoff-8
     - release-1

Each sign-off run and each release run in the table gave SIGNOFF PASS. The
capacitance correlation before routing, a target that a project script
checks and the sign-off command does not judge, was missed at all six
releases, so no
release is signed off for that target (section Open at all releases).
The runs are recorded in ``runs/``, and each figure below names the run
that made it.

Building each release
=====================

.. list-table::
   :header-rows: 1

   * - Release
     - Folder
     - Command
     - Sources
   * - 1.5, this checkout
     - ``build`` and ``build/grade-1375``
     - ``make`` and ``make grade-1375``
     - ``rtl/`` and ``constraints/`` at ``GRADE`` 1600 and 1375
   * - 1.4
     - ``build/release-1.4``
     - ``make release-1.4``
     - copies patched by ``eco/release-1.4.patch``, at ``GRADE`` 1600
   * - 1.3
     - ``build/release-1.3``
     - ``make release-1.3``
     - copies patched by ``eco/release-1.3.patch``, at ``GRADE`` 1375
   * - 1.2
     - ``build/release-1.2``
     - ``make release-1.2``
     - release 1.3's copies patched by ``eco/release-1.2.patch``
   * - 1.1
     - ``build/release-1.1``
     - ``make release-1.1``
     - release 1.2's copies patched by ``eco/release-1.1.patch``, and the
       functional ECO on release 1.0's layout
   * - 1.0
     - ``build/release-1.0``
     - ``make release-1.0``
     - release 1.1's copies patched by ``eco/release-1.0.patch``, without
       spare cells

``make`` (or ``make views``) builds the hand-off views of release 1.5 at
the 1.6 GHz grade in ``build/views`` and all stages before them, and ``make
grade-1375`` those of the 1.375 GHz grade in ``build/grade-1375/views``,
with its netlist, layout and figures in the same folder. The released
versions are built from copies. ``make release-1.4`` copies ``rtl/``,
``constraints/``, ``tb/`` and ``tests/cases/`` into ``build/release-1.4``
and applies ``eco/release-1.4.patch``, which takes ``rtl/`` and
``constraints/`` back to commit ``81b1e26``. ``make release-1.3`` makes
its copies from the checkout in the same way, in ``build/release-1.3``
with ``eco/release-1.3.patch``, which takes them back to commit
``e925495``. ``make release-1.2`` copies release 1.3's copies into
``build/release-1.2`` and applies ``eco/release-1.2.patch``, which takes
them back to commit ``3c81358``. The copies of release 1.1 are made from those of
release 1.2 with ``eco/release-1.1.patch``, and the ``rtl/`` and
``constraints/`` of release 1.0 from those of release 1.1 with
``eco/release-1.0.patch``. Each copy is synthesized by the same synthesis
script. Releases 1.4, 1.3, 1.2 and 1.0 are then laid out by the whole
flow, release 1.4 at the 1.6 GHz grade and release 1.0 without spare cells,
and release 1.1 is the final layout of release 1.0 with the functional ECO.
Each of these commands builds the final layout and its parasitics, and
``make release-1.4-views``, ``make release-1.3-views``, ``make
release-1.2-views``, ``make release-1.1-views`` and ``make
release-1.0-views`` build the hand-off views in the ``views`` folder of the
release.

The patches of releases 1.4 and 1.3 cover ``rtl/``, ``constraints/``,
``tb/`` and ``tests/cases/``, because release 1.5 added checks and case
segments to the testbench that the older RTL fails. The older patches cover
``rtl/`` and ``constraints/`` alone, and their copies take the testbench and
cases of release 1.3's copy, which match theirs (``release-1.1.patch``
holds the testbench hunks of release 1.1).

The release in the flow
-----------------------

Each synthesis and layout stage gets the release that it builds in the
``RELEASE`` variable, in its environment and in its stamp, and
``flow/settings.tcl`` sets the Tcl variable ``release`` from it. A flow
script that changes for a new release tests ``release``, so that the older
releases keep their bytes. ``RELEASE`` takes 1.0, 1.1, 1.2, 1.3, 1.4 or
1.5, and ``flow/settings.tcl`` stops on any other value. Release 1.5 takes
every step of release 1.4. A stage run by hand without ``RELEASE`` builds
release 1.5. The recovery stage runs for releases 1.3 to 1.5. The speed
grade travels beside it in ``GRADE`` (1600 for release 1.4 and by default
for release 1.5, 1375 for ``make grade-1375`` and every release before
1.4), which the constraints read as well. A step that only the 1.6 GHz
grade takes tests ``grade``. A stage run by hand without ``GRADE`` takes
1375, so set both variables when you run one at the 1.6 GHz grade.

An older release needs a netlist and folders of its own, so ``make
RELEASE=1.2`` alone stops with::

    RELEASE=1.2 needs release 1.2's netlist: run make release-1.2 or make release-1.2-views

``RELEASE=1.4``, ``RELEASE=1.3``, ``RELEASE=1.1`` and ``RELEASE=1.0`` stop
in the same way. The 1.375 GHz grade of release 1.5 has folders of its own
as well, so ``make GRADE=1375`` stops with::

    GRADE=1375 would overwrite the 1.6 GHz grade's build: run make grade-1375 or make signoff-1375

The patches of releases 1.4, 1.3 and 1.2
----------------------------------------

``eco/release-1.4.patch`` is written by ``make release-1.4-patch``, which
runs ``git diff -R 81b1e26 -- rtl constraints`` with fixed diff options, so
that your git settings cannot change it, and puts a header line naming
that command above the diff. ``eco/release-1.3.patch`` is written in the
same way by ``make release-1.3-patch`` from ``git diff -R e925495 -- rtl
constraints``. Write both patches again and commit them with each change to
``rtl/`` or ``constraints/``. Add a new file to git before you do, because
the diff leaves out files that git does not track.
``eco/release-1.2.patch`` is the fixed diff from ``e925495`` to
``3c81358`` (``make release-1.2-patch``), so it does not change when this
checkout does.

``make check-release-1.4-patch``, ``make check-release-1.3-patch`` and
``make check-release-1.2-patch`` compare each patch with what its target
would write, and a copy is refused while the two differ::

    release 1.3: eco/release-1.3.patch differs from rtl/ and constraints/, run make release-1.3-patch

The run record Release chain shows the check of the single patch of
release 1.2 before this chain failing on a changed comment in
``rtl/ogp.v`` and in ``constraints/ogp_func.sdc``. A patch without a file
in it is skipped.

Checksums
---------

``make older-releases`` rebuilds releases 1.0 to 1.4 in their folders
and compares their synthesized netlists, final netlists, final DEF and GDS
with the SHA-256 in ``runs/release_checksums.txt`` (``make
release-checksums``). It then times releases 1.0 and 1.1 in both modes at
SS, TT and FF (``make eco-timing``) and draws the area that the ECO of
release 1.1 changed (``make eco-picture``). A GDS is compared with its write
times zeroed, because each write stamps them. Both checksum targets also run
``tests/checksums_bad/run.sh``, which shows the comparison failing on bad
inputs.

``make release-1.4-checksums``, ``make release-1.3-checksums`` and ``make
release-1.2-checksums`` each rebuild and check one release alone. ``make
signoff`` runs the first, because the final DEF of release 1.4 is the
frozen start of release 1.5 at the 1.6 GHz grade, and ``make signoff-1375``
the second, because that of release 1.3 is the frozen start of the
1.375 GHz grade. Neither ``make signoff`` nor CI rebuilds releases 1.0 and
1.1, and ``make older-releases`` is part of neither.

Release 1.4's SHA-256 were taken from a build of a fresh checkout of
``bcd94e8`` (build-14-1), whose ``rtl/`` and ``constraints/`` equal those
of ``81b1e26`` and whose final timing equals signoff-14's. signoff-16
rebuilt release 1.4 from its copy equal to them.

The SHA-256 that a rebuild must give are these. For a GDS the table gives
the SHA-256 of its content with the write times zeroed, and
``runs/release_checksums.txt`` also keeps that of the file as written.
Those of releases 1.0 and 1.1 were taken from the build of signoff-10, and
those of release 1.2 from the build of signoff-11, and those of release 1.3
from the build of signoff-13, a clean checkout of ``e925495``. CI runs
ci-times-1 and ci-lanes-1 (commits ``3d56010`` and ``f9b05ed``) laid out
release 1.3 equal to them.

.. list-table::
   :header-rows: 1

   * - Release
     - File
     - SHA-256
   * - 1.0
     - ``synth/ogp.v``
     - ``dbe3bd97bfadce34c3430365ce245dfd316b34c26eab2595c4352408b8bab3a7``
   * - 1.0
     - ``layout/final.v``
     - ``542c7521922907102f4fe50ff963ee1ddad8655c3ffb0f308f41af9265536733``
   * - 1.0
     - ``layout/final.def``
     - ``1f9f5862d89d3ecd170b1012d03bafc806e63ad8fcac83bb82e91c03f61c0393``
   * - 1.0
     - ``layout/final.gds``
     - ``46577a9f019c364c88a245bc96002d6c7c2144cacce483f4f0133ad2d2471d3c``
   * - 1.1
     - ``synth/ogp.v``
     - ``0a368109ecaebf92a948b74a48a13589bc81ea353b1625a29aa049ce9506df75``
   * - 1.1
     - ``layout/final.v``
     - ``425c3f6b71d23e1cfccd2b04840733e438f5af5afcfca114614b6acdd6b1e81b``
   * - 1.1
     - ``layout/final.def``
     - ``d7443b4bd46ba38d459956295539d4e6bf364a4ea2b7eca5e89f150551a28f27``
   * - 1.1
     - ``layout/final.gds``
     - ``a380db6f4e598a1f7c85d393983bfdbc5edddf076a529a25b3d40df74618a4e9``
   * - 1.2
     - ``synth/ogp.v``
     - ``da7227f8a3ecc9ff0f20a66cea5dd0de221d67d18aacfb6e7dfdff749477ba4d``
   * - 1.2
     - ``layout/final.v``
     - ``9a2af334b7e73cd0b727e3d883d804247faec58bf5bbb8c0a8d2eca2930d6e83``
   * - 1.2
     - ``layout/final.def``
     - ``5b2f0308f57f6882cfd402168e859826add52a2c39acac2ddcdd16b086a6023a``
   * - 1.2
     - ``layout/final.gds``
     - ``f7b3567c6f7337f2e18bb68054952c396926d7d84aa1dd3643eafe3a57724cdf``
   * - 1.3
     - ``synth/ogp.v``
     - ``b0d7b00c2efea46501064a75d35040330cba302c603a92be56d8305557bfd84d``
   * - 1.3
     - ``layout/final.v``
     - ``d14e0e50702b6a609f4f2270045207152f64639bf6cb920dc2edac23019c1523``
   * - 1.3
     - ``layout/final.def``
     - ``3109806301b75bc0cd9c43026e487c88a27750d71ee281e104743d502e71ff3c``
   * - 1.3
     - ``layout/final.gds``
     - ``84770127ecb59bf8ae880f4e92190d5222ed963c48459a9f86b371d747f1158c``
   * - 1.4
     - ``synth/ogp.v``
     - ``a0f1b4812a56457183e874272edccf77a34681c211d42e477ad42aebe1ab0241``
   * - 1.4
     - ``layout/final.v``
     - ``b1aa79222ca96108427c23fb61248c27048f90bffb9e46a7f75e2366268a60a4``
   * - 1.4
     - ``layout/final.def``
     - ``8b1f29b1584555e2ef2508c60c7a9e3f9a63fdbfaf5d172fcc675461f0c1414c``
   * - 1.4
     - ``layout/final.gds``
     - ``5e551c708f9f05e7f8d9522d5501aa392ec886a03a6d36bc43470b5c51d016a7``

The runs below rebuilt the older releases and found them equal to the
record. The netlists and DEF were equal byte for byte, and each GDS was
equal with its write times zeroed. Runs relchain-1 to relchain-3 started
from an empty build folder beside a sign-off run of another checkout, and
relchain-4 and relchain-5 from clean clones with the locked files and an
empty build folder (run records Release chain and Whole sign-off runs).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Outcome
   * - signoff-11
     - ``3c81358``
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 140 min
     - releases 1.0 and 1.1 rebuilt, all eight recorded files equal, then
       release 1.2 built, from which its SHA-256 were taken
   * - relchain-1
     - ``beff19a``
     - ``make release-1.2-checksums``
     - 18 min 32 s
     - release 1.2 rebuilt from its copies, all four files equal
   * - relchain-2
     - ``beff19a``
     - ``make older-releases``
     - 37 min 22 s
     - releases 1.0 and 1.1 rebuilt, all three releases equal, ECO timing
       and picture equal to those of signoff-11
   * - relchain-3
     - ``beff19a``
     - ``make release-timing``
     - 24 min 18 s
     - release 1.3 laid out in ``build`` before any change of release 1.3
       had landed, equal to the record of release 1.2 and timed as release
       1.2 in all twelve modes and corners
   * - relchain-4
     - ``6820cff``
     - ``make older-releases``
     - 58 min
     - all three releases equal, exit 0
   * - signoff-12
     - ``e925495``
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 136 min
     - release 1.2 rebuilt in 17 min and held to its SHA-256
   * - relchain-5
     - ``ed5c7f1``
     - ``make older-releases``
     - 53 min
     - all three releases equal, exit 0
   * - signoff-13
     - ``e925495``
     - ``make signoff``
     - 94 min
     - release 1.2 held to its SHA-256, release 1.3's SHA-256 recorded
   * - relchain-6
     - ``35dbd30``
     - ``make older-releases``
     - 51 min
     - releases 1.0 to 1.3 equal, release 1.3 from its own copy, exit 0

The flow of ``6820cff`` differs from that of ``e925495`` only in the
release 1.3 branch of the clock tree stage. In the checkout of relchain-1 to
relchain-3, ``make signoff``, ``make ci``, the early sign-off run and ``make
signoff-1.1 SIGNOFF_FLAGS=--record`` were not run.

Release 1.5
===========

Release 1.5 is one RTL laid out in both speed grades. It mends four faults
that releases 1.3 and 1.4 share, and a gap in the routed layout check. The
run record Release 1.5 repairs (``runs/repairs.rst``) gives each cause and
mend, the testbench checks that fail on release 1.4's RTL and pass on release
1.5's, and the layout trials. The integration notes (section Release 1.5
notice) say what you see change.

What changed
------------

- The window marks a beat's slots without a lookup done in the reorder
  buffer three edges after the beat's first cycle in the window with its set
  ACTIVE, at the lane writes of that cycle's grants, so no context beat of
  node tile ``t`` leaves before point tile ``t`` is built, and a beat of at
  most ``LANES`` lookups on distinct banks leaves at edge 9, with or without
  slots without a lookup.
- Node tiles are activated in order as soon as their set is BUILT, both sets
  can be ACTIVE at once, each bank read carries its node's set, and each set
  is released on its own. A tile's first beat takes 9 cycles with at most
  seven lookups, and 10 with eight.
- The clear sweep visits only the groups of four addresses that the builder
  wrote, so a set written by a short point tile clears in about 40 cycles.
  Node tiles of 512 nodes sustain 5.247 nodes a cycle (release 1.4: 2.54).
- ``node_ready``, ``pt_ready`` and ``ctx_valid`` come straight from their
  port registers, with no gate from ``rst_n``. ``hreadyout`` keeps release
  1.4's gates, and ``hresetn`` must be the reset of every master on the bus.
- The timing ECO stage stops on a router violation, and the routed layout
  check reads the count of the last stage that routed the layout.
- The testbench gains the tile order and output edge checks in every run,
  case segments for each fault, a check of every beat of the latency run
  against its own edge, and the check of ``hreadyout`` at every sample with
  ``hresetn`` low from time zero. ``make check-reset-paths`` holds the stream
  outputs free of reset paths.
- Release 1.4 is built from ``eco/release-1.4.patch``, and the patches of
  releases 1.4 and 1.3 take the testbench and cases back too.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Outcome
   * - signoff-16
     - ``7d1b168`` to ``5048ff5``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, continued
       after a fix to ``compare-ports``
     - 51 and 54 min
     - SIGNOFF FAIL: the crossings check found the first ``hreadyout``
       register sampling ``hresetn``; the views check missed the
       functional SS setup by 1.17 ps against 1.0 ps. Both led to the
       revert of that register
   * - signoff-17
     - ``f257071``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the clone of signoff-16,
       pulled to the commit; every stage whose inputs changed was built
       again
     - 76 min
     - SIGNOFF PASS with 29 checks, the frozen check finding 0 changes against release 1.4's final DEF, rebuilt to its SHA-256 in the same build; goals 8 of 8; all project figures met but the correlation; views check passed
   * - signoff-18
     - ``f257071``
     - ``make signoff-1375 SIGNOFF_FLAGS=--record`` in a clone first built
       clean at ``cb33dea``
     - 25 min
     - SIGNOFF PASS with 29 checks, the frozen check finding 0 changes against release 1.3's final DEF, rebuilt to its SHA-256 in the same build; goals 10 of 10, standard cells 19.54 mW and leakage 2.415 mW at TT; all project figures met but the correlation

   * - signoff-19
     - ``6af4760`` to ``b766b81``
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clone built clean at
       ``6af4760`` (the RTL of the seven-lane latency mend) and pulled to
       ``b766b81``, which changed no input of the layout
     - 21 min for the layout, 97 min for the target
     - SIGNOFF PASS with 29 checks, the frozen check finding 0 changes against release 1.4's final DEF, rebuilt to its SHA-256 in the same build; goals 8 of 8; all project figures met but the correlation; views check passed
   * - signoff-20
     - ``6af4760`` to ``b766b81``
     - ``make signoff-1375 SIGNOFF_FLAGS=--record`` in a clone of its own
       built clean at ``6af4760`` and pulled to ``b766b81``
     - 20 min for the layout, 32 min for the target
     - SIGNOFF PASS with 29 checks, the frozen check finding 0 changes against release 1.3's final DEF, rebuilt to its SHA-256 in the same build; goals 10 of 10, standard cells 18.92 mW and leakage 2.426 mW at TT; all project figures met but the correlation

   * - signoff-21
     - ``a9f9a0d``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, from
       synthesis
     - 112 min
     - SIGNOFF PASS with 29 checks; the final DEF and every figure equal signoff-19's; views check passed
   * - signoff-22
     - ``9304322``
     - ``make signoff-1375 SIGNOFF_FLAGS=--record`` on a clean clone, from
       synthesis
     - 73 min
     - SIGNOFF PASS with 29 checks; the final DEF and every figure equal signoff-20's

signoff-16 to signoff-18 signed off release 1.5 before the mend of the
seven-lane latency (run record Release 1.5: slots without a lookup at seven
lanes, and hreadyout at time zero). signoff-21 and signoff-22 ran on clean
clones of commits whose code is that of the final commit; later commits
changed documents and run records only. No ``--release`` run was made for
release 1.5.

Release 1.4
===========

Release 1.4 is the 1.6 GHz grade of the block: the layout that signoff-14
built from commit ``d825fc4`` inside the outline, core and pins of release
1.3, the same layout that grade-layout-1 built from ``075a7dc``. Commit
``81b1e26`` records its sign-off. It has release 1.3's function, ports and
boundary. Its latency is 10 cycles for a full beat (release 1.3: 8) and
its sustained rate 4.845 nodes a cycle (5.036), both within the
specification. Release 1.3 stays the 1.375 GHz grade and is built from its
copy. The integration notes (section Release 1.4 notice) say what you see
change at the boundary and in the views.

What changed
------------

The plan (section 1.6 GHz grade) gives each change with the path class
that called for it, and the run record Speed grade gives the classes
before and after.

- The node hash has four stages of one round each, with the round keys
  chosen by the tile parity that travels with the beat (H1). The bank
  decode and the same-bank pairs are registered with the last hash stage
  (A1).
- The builder's four hashers are fed from the level generator, with the
  origin subtraction, shift and interleave joined in one stage, so its
  one-bank tile keeps 1,037 cycles for 256 points (H2).
- Motion compensation has a point input register and a one-beat buffer,
  with the admission rules at the point register's take and ``pt_ready``
  from registers (P1). Both slots are cleared by the core reset.
- Each bank holds its decoded set states in registers of its own (A2).
- In the flow, at ``GRADE`` 1600 only, the core reset's first stage is
  placed at the ``rst_n`` pin (R1), and ``scan_en``'s paths to ``clk`` are
  bounded by the 10 ns shift period (T1). The recovery stage runs with the
  floor of release 1.3.
- Release 1.3 is built from ``eco/release-1.3.patch``, and release 1.2's
  patch is the fixed diff from ``e925495`` to ``3c81358``.
- New checks: ``make compare-beats`` (the stream beats against release
  1.3's RTL by reset segment), ``make bank-state``, ``make point-reset``,
  ``make point-first`` and ``make grade-paths``.

Sign-off and release runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Outcome
   * - signoff-14
     - ``d825fc4``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with the
       locked files and an empty build folder
     - 107 min
     - SIGNOFF PASS with 29 checks, the frozen check finding 0 changes
       to ports, pins, pin order and outline against release 1.3's final
       DEF, rebuilt to its SHA-256 in the same build; all project figures
       met but the correlation
   * - release-5
     - ``81b1e26``
     - ``signoff run signoff/ogp_1600.toml --release`` on the build and
       record of signoff-14, in the same clone
     - 37 min
     - SIGNOFF PASS with 30 checks, record 25 of 25, goals 6 of 6
   * - signoff-15
     - ``81b1e26``
     - ``make signoff`` on a second clean clone
     - 120 min
     - SIGNOFF PASS with 30 checks, record 25 of 25 against signoff-14's
       figures, the same layout, ``make check-views`` passed
   * - relchain-7
     - ``d825fc4``
     - ``make older-releases`` on a clean clone
     - 53 min
     - releases 1.0, 1.1, 1.2 and 1.3 equal to their SHA-256

Open at release 1.4
-------------------

- The capacitance correlation before routing, 61.1% against 90% (row
  correlation of ``signoff/pending``), as at all releases. No new attempt
  was made for the grade.
- One control mutant survives the locked testbench in new logic (the
  point buffer's tile-first load); ``make point-first`` catches it
  outside the mutant check (verification notes, section Mutants on
  release 1.4).
- The testbench runs ``clk`` at 0.626 ns, because its 1 ps step rounds the
  half period, so the grade's activity and power are 0.16% low.
- The clock-pin split of the stream window is not recorded, as at release
  1.3.
- The open points of release 1.3 on the recovery stage and the workload's
  power stand for release 1.4 too.

Release 1.3
===========

Release 1.3 is the layout that run release-1.3-5 built from commit
``e925495``, inside the outline, core and pins of release 1.2. Commit
``26c7a8f`` records its sign-off. Of the RTL, constraints, flow and
sign-off files, checks, power scripts, the locked limits of the 1.6 GHz
grade, ``signoff/pending``, the order of CI's targets, the grade file of the
constraints (whose default grade times release 1.3 as before) and the chain
of patches have changed since ``e925495``. signoff-13 rebuilt release 1.3 from ``e925495`` with the same
figures, and its files are the recorded SHA-256, which the CI runs of
``3d56010`` and ``f9b05ed`` also gave. The integration notes (section
Release 1.3 notice) say what you see change at the boundary and in the
views.

What changed
------------

- 37 new clock gates in the RTL, 43 in all, on register groups chosen by
  their enable duty while their unit works, and on the builder, the lookup
  side and motion compensation as whole units while they are idle. All
  outputs are equal to those of release 1.2 after each edge of all twelve
  testbench runs (``make compare-ports``), with the locked testbench,
  mutants and coverage as before (run gates-1, run record Clock gates,
  release 1.3).
- The test enables of the clock gates stand on a separate net, fed by one
  buffer on ``scan_en``. The leaf buffer of a macro that lies far from an
  ungated leaf is fed by a feed buffer beside a nearer ungated tree net, and
  the macros' leaves are sized on the clock wire model. ``make check-clock``
  and ``make check-gates`` hold each macro and each gated group to the
  bounds of the plan (section Power).
- A recovery stage after routing raises the threshold of cells that keep
  20 ps of setup slack and the hold margin, and is checked again on an
  extraction of the recovered layout (implementation flow, section Recovery
  stage). In release-1.3-5 it changed 10,728 cells, 8,218 to RVT and 2,510
  from SLVT to LVT, with no wire moved. Its downsizing pass is written but
  off.
- The power baseline of release 1.2 in both windows of the serial workload,
  and the power plan with its review (run record Power, the plan, section
  Power, and the design review, section Review for release 1.3).

Sign-off and release runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Outcome
   * - release-1.3-5, signoff-12
     - ``e925495``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with the
       locked files and an empty build folder
     - 136 min, of which release 1.2 took 17 and release 1.3 38 to its
       views
     - SIGNOFF PASS with 29 checks, the frozen check finding 0 changes to
       ports, pins, pin order and outline against the final DEF of release
       1.2, all project figures met but the correlation
   * - power-13-2, power-13-stream-2
     - ``e925495``, leakage sessions at ``7767e3e``
     - ``signoff run --only power`` with ``signoff/ogp.toml`` and
       ``signoff/ogp_stream.toml`` on a copy of the build, then ``make
       power``
     - not recorded
     - the power figures below
   * - release-4
     - ``26c7a8f``
     - ``signoff run signoff/ogp.toml --release`` on the build and record of
       signoff-12, in the same clone
     - not recorded
     - SIGNOFF PASS with 30 checks, goals 8 of 8, record 26 of 26
   * - relchain-5
     - ``ed5c7f1``
     - ``make older-releases`` on a clean clone
     - 53 min
     - releases 1.0, 1.1 and 1.2 equal to their SHA-256

The table gives the figures of release 1.3 beside those of release 1.2.
Figures marked (est.) rest on the macros' typical-only timing views or on
the specification's macro powers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Run
     - Release 1.2
     - Run
   * - Setup at SS, hold at FF
     - +9.6 ps, +5.9 ps
     - signoff-12
     - +13.0 ps, +3.5 ps
     - signoff-11
   * - Standard-cell power, whole workload, TT
     - 17.48 mW (51.9%, goal at most 28.642)
     - signoff-12
     - 33.70 mW
     - signoff-11
   * - Standard-cell power, node-stream window, TT
     - 24.99 mW (59.2%)
     - power-13-stream-2
     - 42.24 mW
     - power-stream-1
   * - Power of the workload, macros included, TT (est.)
     - 154.42 mW
     - power-13-2
     - 170.64 mW
     - signoff-11
   * - Leakage at TT, macros included
     - 2.433 mW (goal at most 2.4806)
     - signoff-12
     - 2.481 mW
     - signoff-11
   * - Leakage at SS, 100 C, whole run and stream window (est.)
     - 3,140.7 and 3,137.7 uW
     - power-13-2, power-13-stream-2
     - 3,438.9 and 3,402.7 uW
     - signoff-11, power-stream-1
   * - Macros' clock against the lane flops
     - within 7.7 ps (bound 15)
     - release-1.3-5
     - 5.6 ps
     - signoff-11
   * - Gated groups against their reference
     - within 13.8 ps (bounds 36 and 15)
     - release-1.3-5
     - within 3.0 ps (six gates)
     - tree stage of release 1.2 (plan, section Clock tree through the
       gates)
   * - Static drop, VDD and VSS (est.)
     - 1.01% and 1.11%
     - signoff-12
     - 1.16% and 1.23%
     - signoff-11
   * - SLVT share
     - 6.7%
     - release-1.3-5
     - 11.6%
     - signoff-11
   * - Die area
     - 37,210 um2
     - signoff-12
     - 37,210 um2
     - signoff-11
   * - Long nets within 10% of extraction
     - 61.7%, missed
     - signoff-12
     - 63.1%, missed
     - signoff-11

Setup and hold of both releases in each mode and corner, the clock offset
of each gate and macro, and the picture of the final layout are in the
run record Release 1.3 layout, section Fifth layout.

Open at release 1.3
-------------------

- The capacitance correlation before routing, 61.7% against 90% (row
  correlation of ``signoff/pending``), as at all releases.
- The downsizing pass of the recovery stage stays off, because in
  release-1.3-3 the reroute of the resized cells' nets cost a path under the
  floor 2.1 ps, which the extraction of the recovered layout caught
  (implementation flow, section Recovery stage).
- The clock-pin split of the stream window is not recorded, because its
  session stops on its 1% check (switching 1.315% under that of the
  run in power-13-stream-2, run record Power).
- The power figures are those of the serial workload, which builds one tile
  and then streams its node beats. A workload that streams and builds at
  once keeps more clocks running and draws more.
- Release 1.3 has the function and boundary of release 1.2, so the open
  points of release 1.2 on function, reset timing, equivalence and spare
  cells stand for it too. Their figures were not measured again on release
  1.3 unless a row above names a release 1.3 run.

Release 1.2
===========

Release 1.2 is the files of commit ``3c81358``, and ``make release-1.2``
rebuilds it from this checkout. The commits up to ``c83fe24`` add only
documents and the records of its release runs, ``runs/signoff.csv`` and the
figure in ``signoff/pending`` among them. It is a new base layout, the RTL of
release 1.1 with one more fix laid out again by the whole flow with spare
cells placed by plan, inside the outline, core and pins of release 1.1,
which chip integration has placed and routed to. The integration notes
(section Release 1.2 notice) say what you see change.

What changed
------------

- RTL: ``node_ready``, ``pt_ready`` and ``ctx_valid`` are each ANDed with
  the ``rst_n`` port (``0245187``). Before, they came from port registers
  that the synchronized reset clears only at the third ``clk`` edge with
  ``rst_n`` low, so the first three edges of a power-up saw them unknown and
  a reset in mid-traffic took beats at those edges (review point E2, run
  record Stream ports closed in reset). They are now low from time zero at
  power-up and follow a fall of ``rst_n`` within a bounded time. No
  register but the first synchronizer stage takes raw ``rst_n``, and no
  other RTL line changed but two comments.
- Constraints: both modes bound the new paths by two ``clk`` periods with
  both port budgets counted, as for ``hresetn`` to ``hreadyout``, and the
  testbench asserts at each release that the rising ``rst_n`` does not
  switch them. One period, which would also close the first edge after a
  fall in mid-traffic, could not be met (run record Stream ports closed in
  reset, section Bound of the reset paths), so a source that keeps offering
  can still lose the beats taken at the one or two edges before the outputs
  are low.
- Tests: each four-state run reads the three outputs at each ``clk`` edge
  with ``rst_n`` low, and ``make power-up`` also runs a core reset in
  mid-traffic from 16 random states with the sources offering, counting
  the beats that change hands in reset. Release 1.1 fails both (12 of 12
  runs and 32 of 32 runs), and release 1.2 passes. ``test=tiles`` now builds
  a tile whose points each put two read-modify-writes into one bank from a
  full staging FIFO, and holds it to the builder's worst case derived in the
  specification, 4P + 16 cycles (run builder-rate, run record Builder rate
  on a single bank).
- Spare cells: 118 groups of 13 cells under the prefix ``spare_``, 1.52% of
  the standard-cell area, on a grid that is four times as dense at the
  register interface, the stream ports, the arbitration, the builder and the
  context former (plan, section Spare cells). The placement stage puts them
  on legal sites after global placement, any later stage fails if one
  moved, and ``make check-spares`` holds them to the 30 um bound of the
  plan.
- Flow: the floorplan keeps the 493 rows of 4,934 sites of release 1.1
  instead of sizing the core from the netlist. Macro placement, grid, clock
  structure, margins and RC tables are unchanged.
- Sign-off: at this release ``signoff/ogp.toml`` signed off release 1.2 with
  a ``[frozen]`` table whose start is the final DEF of release 1.1, built in
  the same checkout, keeping ports, pins, pin order and outline. Release 1.1
  got a configuration of its own, ``signoff/release-1.1.toml``, on its
  copies.
- Older releases: ``eco/release-1.1.patch`` is the reverse of this release's
  RTL, constraint, testbench and case changes, and ``make release-1.1`` and
  ``make release-1.0`` rebuild both older releases from it and
  ``eco/release-1.0.patch`` in separate folders.

Sign-off and release runs
-------------------------

Three layouts decided the constraints and settings before the release
(run record Release 1.2: the new base and its runs). held-1 laid out release
1.1's netlist with the core held, e2-bound-1 was stopped after global route
at -276.4 ps with the reset paths bounded by one period, and release-1.2-1
(``aed2a06``) closed at +12.9 ps setup and +3.5 ps hold in the development
build. The release was then built and judged on a clean checkout of
``3c81358`` with the locked limits copied in and an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
     - Outcome
   * - signoff-11
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 140 min with eight threads, the sign-off run 38 of them, beside a CI
       run for the first 40
     - releases 1.0 and 1.1 rebuilt and equal to their SHA-256, release 1.2
       laid out with its final DEF equal to that of release-1.2-1, SIGNOFF
       PASS with 29 checks, the frozen check against release 1.1 among them,
       all project checks passed but the correlation, so the target ended
       with a non-zero exit
   * - release-3
     - ``signoff run signoff/ogp.toml --release`` on the build of signoff-11
     - 35 min
     - SIGNOFF PASS with 30 checks, the record check (25 of 25 against the
       new ``runs/signoff.csv``) and the frozen check among them, exit 0
   * - power-stream-1
     - ``signoff run signoff/ogp_stream.toml --only power`` on the build of
       signoff-11
     - not recorded
     - 179.26 mW over the node-stream window (run record Power)

The correlation row has a key of the project's own, which the sign-off
command does not judge, so the release verdict of release-3 does not cover
that target (run record Whole sign-off runs, section Release 1.2).

Targets and results
-------------------

The figures of release 1.2 come from signoff-11 (``make signoff`` on a clean
checkout of ``3c81358``) unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Result
     - Run
   * - Core clock ``clk`` at SS, 0.63 V, 100 C, setup
     - 727 ps, 25 ps uncertainty
     - +13.0 ps
     - signoff-11 (``3c81358``)
   * - Hold at FF (also at SS and TT)
     - 8 ps uncertainty
     - +3.5 ps at FF, +14.9 ps at SS, +7.9 ps at TT
     - signoff-11
   * - Stream outputs while ``rst_n`` is low
     - no beat taken while the logic behind the port is in reset
     - low from time zero at power-up; in mid-traffic low at the receiver
       within 1,164 ps of the fall at the pin, the second ``clk`` edge after
       it, or the third after a fall more than 290 ps past an edge; 12 of
       12 four-state runs and 32 of 32 random-state runs pass without
       delays, release 1.1 fails all
     - signoff-11, ``make four-state-bench``, ``make power-up``
   * - ``rst_n`` to ``node_ready``, ``pt_ready``, ``ctx_valid``
     - two ``clk`` periods, port budgets counted, so 1,164 ps from the fall
       at the pin to low at the receiver
     - +297.4 ps at SS (``ctx_valid``, 576.6 ps from the pin to the port,
       arriving 866.6 ps after the launch; the other two not recorded);
       +13,422.9 ps in shift
     - signoff-11, ``make release-timing``
   * - ``hreadyout`` while ``hresetn`` is low
     - high, from power-up
     - high from time zero at power-up; after a later fall high at the
       master within 3,000 ps of the fall at the pin, the second ``hclk``
       edge after it, or the third after a fall more than 1,000 ps past an
       edge
     - signoff-11, ``make four-state-bench``, ``make power-up``
   * - ``hresetn`` to ``hreadyout``
     - two ``hclk`` periods, port budgets counted, so 3,000 ps from the fall
       at the pin to high at the master
     - +1,761.7 ps at SS; +13,762.6 ps in shift
     - signoff-11, ``make release-timing``
   * - Boundary of release 1.1
     - ports, pins, pin order and outline unchanged
     - the frozen check against release 1.1's final DEF passes 4 of 4 items
       with 0 changes; inside it 10,575 cells were added, 13,989 removed and
       78,089 nets rerouted, as a new layout does
     - signoff-11
   * - Older releases
     - rebuilt byte for byte
     - release 1.0 and 1.1: synthesized and final netlists and final DEF
       equal to the recorded SHA-256, GDS equal but for its write times
     - signoff-11, ``make release-checksums``
   * - Spare cells
     - 1% to 2% of the cell area, every region of the plan, within 30 um of
       every logic cell for each kind
     - 118 groups, 160.0 um2 (1.52%), in all five regions, at most 24.4 um
     - signoff-11, ``make check-spares``
   * - Fabric clock ``hclk`` at SS, setup
     - 2.0 ns, 60 ps uncertainty
     - +388.1 ps (register to ``hrdata``)
     - signoff-11, ``make paths``
   * - ``hclk`` hold at FF
     - 8 ps uncertainty
     - +8.6 ps (register to register), +9.7 ps (``hwdata`` to a register)
     - signoff-11, ``make paths``
   * - Scan shift at 100 MHz
     - 10 ns
     - +6.39 ns setup, +3.5 ps hold; 16 chains shift through in simulation
     - signoff-11, ``make release-timing``, ``make scan-shift``
   * - Node and context ports
     - 290 ps outside
     - node in +30.5 ps setup, +10.8 ps hold; context out +81.3 ps,
       ``ctx_ready`` +74.7 ps setup, +38.2 ps hold; ``node_ready``
       +151.8 ps
     - signoff-11, ``make paths``
   * - Point stream ports
     - 360 ps outside
     - ``pt_valid`` +31.4 ps setup, ``pt_data`` +13.2 ps hold; ``pt_ready``
       +122.6 ps
     - signoff-11, ``make paths``
   * - AHB-Lite ports
     - 1.0 ns outside on ``hclk``
     - ``hwdata`` +652.7 ps setup, +9.7 ps hold; ``hrdata`` +388.1 ps
     - signoff-11, ``make paths``
   * - Scan ports, shift mode
     - 3 ns outside
     - ``scan_in`` +6,721.3 ps setup, +15.3 ps hold; ``scan_out``
       +6,638.8 ps
     - signoff-11, ``make paths``
   * - Skew at the port registers
     - 36 ps (``clk``), 100 ps (``hclk``)
     - 6.7 ps at the port registers, the worst corner; 21.5 ps over all
       registers
     - signoff-11
   * - Bank arbitration to macro address, SS
     - met in the cycle won
     - +33.3 ps (est.), 169.1 um, mostly M6, M7 and M2
     - signoff-11, ``make paths``
   * - Arbitration to macro enable, SS
     - same cycle
     - +56.6 ps (est.), 168.1 um, mostly M6, M7 and M3
     - signoff-11, ``make paths``
   * - Macro read data to lane return register, SS
     - one cycle
     - +137.3 ps (est.), 121.6 um, mostly M6, M7 and M5
     - signoff-11, ``make paths``
   * - Any start into the lane return register, SS
     - one cycle
     - +100.5 ps, 270.9 um, mostly M6, M7 and M5
     - signoff-11, ``make paths``
   * - Builder write into the store, SS
     - one cycle
     - +81.0 ps (est.), 344.4 um, mostly M4, M6 and M7
     - signoff-11, ``make paths``
   * - Clear write into the store, SS
     - one cycle
     - +66.9 ps (est.), 264.0 um, mostly M6, M3 and M2
     - signoff-11, ``make paths``
   * - Lookup lanes
     - 3 to 7, planned 6
     - 7
     - signoff-11, bench
   * - Sustained rate
     - two thirds of the lanes, 4.67 nodes per cycle
     - 5.036 nodes per cycle
     - signoff-11, test=workload
   * - Node in to contexts out
     - at most 10 cycles
     - 8
     - signoff-11, test=latency
   * - Point rate
     - one point per three cycles on hashed keys
     - 2.998 cycles per point, 2.997 on the pipe tiles and 2.998 on the
       short tiles
     - signoff-11, test=points, test=tiles
   * - Builder worst case, one bank a point
     - 4P + 16 cycles (specification)
     - 4.051 cycles a point, 1,037 of 1,040 cycles
     - signoff-11, test=tiles
   * - SLVT share
     - at most 35% of instances
     - 11.6%
     - signoff-11, ``make figures``
   * - Outline and utilization
     - about 2:1, long side north, 62% at the start
     - 266.44 x 133.11 um core, held at release 1.1's; 62.0% at the
       floorplan, 64.5% final
     - signoff-11
   * - Die area goal
     - at most 37,300 um2
     - 37,210 um2
     - signoff-11
   * - North pins
     - about 840, in the coder's order, M5 and M7
     - 848 (424 on M5, 424 on M7), order checked
     - signoff-11, floorplan check
   * - Layers
     - signals M1 to M7, power M8 and M9
     - no signal above M7, supply pins on M8 and M9 only
     - signoff-11
   * - Static IR drop
     - 2% per rail
     - 1.16% VDD (8.12 mV), 1.23% VSS (8.58 mV) (est.)
     - signoff-11
   * - Power on the workload at TT
     - none stated
     - 170.6 mW (est.)
     - signoff-11
   * - Long nets, global-route capacitance within 10% of OpenRCX
     - 90% of nets over 20 um
     - **63.1%, missed**, on release 1.2's own route stage
     - signoff-11, ``make figures``
   * - Long nets, median difference
     - within 3%
     - +0.20%
     - signoff-11, ``make figures``
   * - Each stage's WNS less its margin against extracted WNS
     - at most 15 ps better
     - placement 7.3 ps, clock tree 10.1 ps, global route 6.9 ps worse
     - signoff-11, ``make figures``
   * - Macro clock against the lane flops
     - within 15 ps (plan)
     - 5.6 ps
     - signoff-11, ``make figures``
   * - DRC, LVS, router
     - no class beyond a stock block's
     - none; 53,938 markers in 18 rules that stock blocks break are not
       judged
     - signoff-11
   * - Mutants
     - 26 of 30 and 14 of 20
     - 30 of 30 and 20 of 20
     - signoff-11
   * - Coverage
     - 90% of lines and branches
     - 99.8% and 99.4%
     - signoff-11

The port and bank path figures come from ``make paths`` on the final layout
and its OpenRCX extraction, with the sign-off constraints, and the run
record Bank path and port timing gives the reports of release 1.0. Setup and
hold of release 1.2 beside release 1.1 in every mode and corner are in the
run record Release 1.2: the new base and its runs. Figures marked (est.)
rest on the macros' typical-only timing views or on the specification's
macro powers.

Open at release 1.2
-------------------

- The capacitance correlation before routing, 63.1% against 90% on the route
  stage of release 1.2 (signoff-11). No new attempt was made for this
  release.
- In a reset in mid-traffic the two-period bound puts ``node_ready``,
  ``pt_ready`` and ``ctx_valid`` low at the receiver only from 1,164 ps
  after the fall at the ``rst_n`` pin. The first ``clk`` edge after the
  fall, and the second after a fall more than 290 ps past an edge, can still
  see them high, and a source that keeps offering can lose the beats taken
  there. A bound of one period left 77 ps inside the block to ``pt_ready``
  and 147 ps for the 338 um to ``ctx_valid``, and the best placement trial
  missed both by 8 and 13 ps (run record Stream ports closed in reset). No
  simulation with the layout's delays checks these edges, because all
  testbench runs, gate-level ones included, run without delays.
- Three mutants of the draw with ``--seed 2`` survive: bit 31 of the
  lookup-miss counter, which needs 2^31 misses and no testbench may preset,
  the active tile register loaded in every cycle, which changes no output in
  any reachable state, and the bus reset wait count, which only shows for a
  transfer presented during reset, which the bus protocol forbids
  (verification notes, section Mutants and coverage). The default draw
  catches all mutants.
- Equivalence with the RTL leaves 134 of 39,945 compare points in signoff-11
  to 20,000 random cycles, all in the products and rounded sums of motion
  compensation (``u_mc.s2_low``, ``u_mc.s2_middle``, ``u_mc.s2_high``,
  ``u_mc.s4_coordinate``), because synthesis rebuilds the multipliers. The
  project's proof through the synthesis stages covers these registers
  (verification notes, section Equivalence with the RTL).
- The builder's worst case of 4P + 16 cycles is checked on one tile of 256
  points, one seed and one bank, and its idle allowance is argued, not
  proven (run record Builder rate on a single bank).
- The timing of the reset ports through the Liberty views is not judged,
  because a view turns their bounds into setup arcs (integration notes,
  section Timing views).
- No metal-only change has been made on the spare cells. The steps are in
  the implementation flow, section ECOs on release 1.2.
- Release 1.2 has no separate sign-off configuration, since
  ``signoff/ogp.toml`` now signs off release 1.3. Its sign-off stands in
  release-3, on the build of signoff-11.

The configuration of release 1.1 was not run in the checkout of release 1.2,
for lack of session time (run record Release 1.2: the new base and its
runs, section Views and older releases). It was run later as signoff-1.1-1
(section Release 1.1).

Release 1.1
===========

Release 1.1 is the files of commit ``4a889bf``, and ``make release-1.1``
rebuilds it from this checkout. It fixed one defect of release 1.0 at the
register interface. ``hreadyout`` could power up low and stay low for up to
four ``hclk`` cycles while ``hresetn`` was low, in a system that feeds
``hready`` back from it. It is now high from time zero at power-up, without
a clock edge, and high at the master within 3,000 ps of a later fall of
``hresetn`` at its pin. The integration notes (section ECO notice: release
1.1) say what you see change.

What changed
------------

- RTL: ``hreadyout`` is ``!(data_phase && bus_reset && hresetn)``
  (``17506f7``).
- Constraints: the path from ``hresetn`` to ``hreadyout`` is bounded to two
  ``hclk`` periods in both modes with both port budgets counted. Only the
  falling ``hresetn`` switches it, and the testbench asserts at each
  release that the rising one does not.
- Tests: ``make four-state-bench`` checks ``hreadyout`` from time zero in
  all twelve runs, and ``make power-up`` runs ``registers`` from random
  register values with 16 seeds. Release 1.0 fails all twelve runs and seeds
  4, 5, 6, 9, 10 and 15, and release 1.1 passes all.
- Layout: a scripted functional ECO (``flow/functional_eco.tcl``) on the
  routed database of release 1.0 added two gates, ``eco_hresetn_inverter``
  and ``eco_hreadyout_or``, beside the ready output buffer at the west edge,
  replaced the one fill cell under them and rerouted four nets. No cell of
  release 1.0 was moved, resized or removed, and the stage took 41 s (run
  record Functional ECO for release 1.1).

Sign-off and release runs
-------------------------

Each run below started from a clean checkout with the locked limits copied
in and an empty build folder, unless it says otherwise (run records
Functional ECO for release 1.1 and Whole sign-off runs).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Outcome
   * - eco-1
     - ``e1997af``
     - the ECO stage and ``make eco-timing`` on the final database of
       release 1.0
     - not recorded
     - both releases timed in all modes and corners with no miss
   * - signoff-9
     - ``b38aad1``
     - ``make signoff``
     - 97 min
     - release 1.0 rebuilt byte for byte and the ECO of eco-1 repeated, but
       SIGNOFF FAIL, because nothing built the synthesized netlist of the
       new RTL and three recorded figures moved with the new bound
   * - signoff-10
     - ``4a889bf``
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 97 min, the sign-off run 38 of them
     - SIGNOFF PASS with 29 checks, frozen check 6 of 6 against release 1.0
       (2 cells added, 4 nets rerouted), all project checks passed but the
       correlation and the RC refit
   * - release-2
     - ``4a889bf``
     - ``signoff run signoff/ogp.toml --release`` on the layout and record
       of signoff-10
     - 38 min
     - SIGNOFF PASS with 30 checks, record 24 of 24, exit 0
   * - signoff-1.1-1
     - ``c83fe24``, on the build of signoff-11 (``3c81358``)
     - the recipe of ``make signoff-1.1 SIGNOFF_FLAGS=--record``
     - 40 min
     - SIGNOFF PASS with 29 checks for ``signoff/release-1.1.toml``,
       frozen check 6 of 6, 22 figures written to ``runs/signoff.csv``

The RC refit of signoff-9 and signoff-10 looked for a global route beside
the final DEF of release 1.1, where the ECO layout has none. It now reads
the guides of the layout that it fits. The record of signoff-10 first named
only the correlation as missed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run
   * - Setup at SS, hold at FF
     - +14.2 ps, +4.4 ps
     - +14.2 ps, +4.4 ps
     - eco-1, signoff-10
   * - ``hresetn`` to ``hreadyout`` at SS
     - no such path
     - +1,728.5 ps (arrival 1,271.5 ps)
     - eco-1
   * - Synthesized cells
     - 60,203
     - 59,314
     - signoff-10
   * - Cell area
     - 10,844.7 um2
     - 10,844.9 um2
     - signoff-10
   * - Wire length
     - 569,063 um
     - 569,066 um
     - signoff-10
   * - Exceptions, excepted endpoints, maximum delays
     - 18, 3,488, 12.727 ns
     - 20, 3,494, 36.727 ns
     - signoff-9, signoff-10
   * - Static drop on VSS, power (est.)
     - 1.12%, 170.7 mW
     - 1.12%, 170.7 mW
     - signoff-10
   * - Long nets within 10% of extraction, median
     - 60.3%, +1.20%
     - 60.3%, +1.20%, on the route stage of release 1.0
     - signoff-10

The column of release 1.0 gives its recorded figures, against which
signoff-9 and signoff-10 compared release 1.1.

Sign-off configuration of release 1.1
-------------------------------------

``signoff/release-1.1.toml`` signs off release 1.1 on its copies in
``build/release-1.1``, with the same limits, a design list that names those
copies, and a ``[frozen]`` table whose start is the final DEF of release
1.0, keeping ports, placement, pins, pin order, outline and clock tree. ``make
signoff-1.1`` runs it and passes ``SIGNOFF_FLAGS`` on. The configuration
was written during the work on release 1.2, after release 1.1 had been
signed off by ``signoff/ogp.toml``, and was not run in that checkout. Its
one run is signoff-1.1-1, above, in which the record check had nothing to
compare. Setup (+14.2 ps at SS) and hold (+4.4 ps at FF) equal those of
signoff-7 on the same layout. A later run of the configuration is held to
the 22 ``release-1.1`` rows of ``runs/signoff.csv``.

Open at release 1.1
-------------------

- The capacitance correlation, 60.3% against 90% (signoff-10). The
  placement checks and the correlation of release 1.1 read the placement
  and route stage of release 1.0, which the ECO does not repeat.
- Review point E2 of release 1.0 stood: ``node_ready``, ``pt_ready`` and
  ``ctx_valid`` could accept a transfer while the core was in reset.
  Release 1.1 kept the RTL and told the integrator to hold the sources off
  until the third ``clk`` edge. Release 1.2 fixed it.
- The ``rtl`` check of signoff-10 left 138 compare points to random cycles,
  as release-1 did.

Release 1.0
===========

Release 1.0 is the files of commit ``c186fd2``, and ``make release-1.0``
rebuilds it from this checkout. It is the first release: the RTL,
testbench and reference model, the constraints of both modes, the whole
flow from synthesis to GDS, the hand-off views checked by ``make
check-views``, the technology set-up, RC tables and stage margins, and all
checks of the sign-off command. It has no spare cells.

Sign-off and release runs
-------------------------

Both runs used a clean checkout of ``c186fd2`` with the locked limits copied
in and an empty build folder (run record Whole sign-off runs, section
signoff-8 and release-1).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
     - Outcome
   * - signoff-8
     - ``make signoff``
     - 103 min with eight threads, the sign-off run 46 of them
     - SIGNOFF PASS with 29 checks, record 24 of 24 against
       ``runs/signoff.csv``, all project checks passed but the correlation,
       so the target ended with exit 2
   * - release-1
     - ``signoff run signoff/ogp.toml --release`` on the layout of
       signoff-8
     - 36 min
     - SIGNOFF PASS with 29 checks, exit 0

``make signoff`` did not run the floorplan and routed layout checks, so
their commands were run after signoff-8 on the same build folder, and both
passed with their bad inputs failing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result (signoff-8)
   * - Setup at SS, functional and shift modes
     - +14.2 ps, +6.58 ns
   * - Hold at FF
     - +4.4 ps
   * - Static drop, VDD and VSS (est.)
     - 1.00% (7.01 mV) and 1.12% (7.87 mV)
   * - Die area, goal at most 37,300 um2
     - 37,210 um2
   * - Cell area
     - 10,845 um2
   * - Power (est.)
     - 170.7 mW
   * - SLVT share
     - 7.3%
   * - Macros' clock against the lane flops
     - within 10.5 ps
   * - North pins and scan chains
     - 848 pins in bus, bit and slot order on M5 and M7, 16 chains with
       12,691 scan flops
   * - Long nets within 10% of extraction, median
     - 60.3%, missed, and +1.20%

Open at release 1.0
-------------------

- The capacitance correlation, 60.3% against 90%.
- The ``rtl`` check left 270 compare points to random cycles in signoff-8
  and 138 in release-1 for the same netlist. The cause was not traced.
- Review point E2, the stream outputs in reset, which release 1.2 fixed.
- ``hreadyout`` could stay low while ``hresetn`` was low, which release 1.1
  fixed.

Open at all releases
====================

The capacitance correlation before routing has been missed at all four
releases. Coupling is 58% to 60% of the OpenRCX capacitance of a long net,
and the detailed router moves a median 24.8% of its length to another layer
than the global route planned, so the estimate would have to foretell the
final neighbours and layer of each wire (``signoff/pending``, run record
Closure against the sign-off extraction).

.. list-table::
   :header-rows: 1

   * - Release
     - Long nets within 10% (at least 90%)
     - Median (within 3%)
     - Run
   * - 1.3
     - 61.7%
     - met
     - signoff-12
   * - 1.2
     - 63.1%
     - +0.20%
     - signoff-11
   * - 1.1
     - 60.3%, on the route stage of release 1.0
     - +1.20%
     - signoff-10
   * - 1.0
     - 60.3%
     - +1.20%
     - signoff-8

These limits also hold for all releases:

- The SRAM macros have typical-only timing views, derated by 10%, and no
  layout. Any path through a macro, the power and the static drop are
  estimates, and the GDS holds the two macro cells empty.
- The kit has no antenna rules, so the antenna check has nothing to judge.
- The sign-off command marks ``antenna`` (no rules in the kit),
  ``rebuilt`` (no view is rebuilt from another level), ``levels`` (one
  level) and ``faults`` (no fault list) not applicable, and ``frozen`` as
  well for release 1.0, which had no start to hold to.

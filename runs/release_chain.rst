==========================================
Release chain: releases 1.0 to 1.2 rebuilt
==========================================

Release 1.3 is now the default build, and release 1.2 is built in
``build/release-1.2`` from copies that ``eco/release-1.2.patch`` takes back
to commit ``3c81358``. Release 1.1's copies are made from release 1.2's,
and release 1.0's from release 1.1's. Every stage gets its release in
``RELEASE``. These runs had to show that none of this moves a byte of the
three released layouts.

The runs used commit ``beff19a`` on an empty build folder, eight threads for
the layout stages, beside a sign-off run of another checkout (load average
about 20 on 15 cores). No change of release 1.3 had landed, so
``eco/release-1.2.patch`` held its header line alone.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
     - Outcome
   * - relchain-1
     - ``make release-1.2-checksums``
     - 18 min 32 s
     - release 1.2 rebuilt from its copies, every file equal to signoff-11's
   * - relchain-2
     - ``make older-releases``
     - 37 min 22 s
     - releases 1.0 and 1.1 rebuilt, all three releases equal to the record,
       ECO timing and picture equal to signoff-11's
   * - relchain-3
     - ``make release-timing``
     - 24 min 18 s
     - release 1.3 laid out in ``build``, timed beside release 1.2 in both
       modes at SS, TT and FF

The checksum lines of relchain-2::

    release_checksums: PASS 1.0 layout/final.def: 1f9f5862d89d3ecd170b1012d03bafc806e63ad8fcac83bb82e91c03f61c0393
    release_checksums: PASS 1.1 layout/final.def: d7443b4bd46ba38d459956295539d4e6bf364a4ea2b7eca5e89f150551a28f27
    release_checksums: PASS 1.2 layout/final.def: 5b2f0308f57f6882cfd402168e859826add52a2c39acac2ddcdd16b086a6023a
    release_checksums: PASS 1.2 layout/final.gds: content f7b3567c6f7337f2e18bb68054952c396926d7d84aa1dd3643eafe3a57724cdf, only the write times differ
    release_checksums: 0 failures

Results
=======

.. list-table::
   :header-rows: 1

   * - Release
     - Synthesized netlist
     - Final netlist
     - Final DEF
     - GDS, write times zeroed
   * - 1.0
     - equal
     - equal
     - equal
     - equal
   * - 1.1
     - equal
     - equal
     - equal
     - equal
   * - 1.2
     - equal
     - equal
     - equal
     - equal
   * - 1.3 in ``build``, against release 1.2's record
     - equal
     - equal
     - equal
     - equal

Release 1.2's SHA-256 were taken from the build folder of signoff-11, a
clean checkout of ``3c81358``, before this change, and added to
``runs/release_checksums.txt`` with ``flow/release_checksums.py --append``.
The lines of releases 1.0 and 1.1 stay as signoff-10 wrote them.

The copies were also compared file by file. Release 1.2's 113 files under
``rtl``, ``constraints``, ``tb`` and ``tests`` equal those of ``3c81358``.
Both older patches applied without fuzz or rejects, and release 1.1's
``rtl``, ``constraints``, ``tb`` and ``tests`` and release 1.0's ``rtl`` and
``constraints`` equal the copies in signoff-11's build. The timing of
releases 1.0 and 1.1 (``eco_timing.txt``), the picture of the ECO's area and
release 1.2's lines of ``release_timing.txt`` equal signoff-11's. Release
1.3 times exactly as release 1.2 in all twelve modes and corners, with
+13.0 ps setup at SS and +3.5 ps hold at FF.

Checks seen failing
===================

* With a comment added to ``rtl/ogp.v`` and one changed in
  ``constraints/ogp_func.sdc``, ``make check-release-1.2-patch`` stopped
  with "eco/release-1.2.patch differs from rtl/ and constraints/".
  ``make release-1.2-patch`` then wrote a patch of the two files, which
  turned copies of both back into the files of ``3c81358``.
* ``flow/settings.tcl`` with ``RELEASE=1.9`` stopped with "unknown release
  '1.9' in RELEASE".
* ``tests/checksums_bad/run.sh`` refuses a folder that is not release 1.2
  against the project's record, a record without release 1.2, and a second
  ``--append`` of one release, besides its earlier cases.

Release 1.3 at sign-off (relchain-4)
====================================

``make older-releases`` ran again on a clean clone of ``6820cff`` with the
locked files and an empty build folder, beside the release 1.3 builds of
other clones: 58 minutes (3,496 s), exit 0. Its flow differs from the
signed-off ``e925495`` only in release 1.3's branch of the tree stage.
Releases 1.0, 1.1 and 1.2 were all equal to the record::

    release_checksums: PASS 1.0 layout/final.def: 1f9f5862d89d3ecd170b1012d03bafc806e63ad8fcac83bb82e91c03f61c0393
    release_checksums: PASS 1.1 layout/final.def: d7443b4bd46ba38d459956295539d4e6bf364a4ea2b7eca5e89f150551a28f27
    release_checksums: PASS 1.2 layout/final.def: 5b2f0308f57f6882cfd402168e859826add52a2c39acac2ddcdd16b086a6023a
    release_checksums: 0 failures

The ``make signoff`` of signoff-12 held release 1.2 to its checksums too.

Release 1.3 in the chain (relchain-6)
=====================================

From ``35dbd30`` on, release 1.3 is also built from a copy:
``eco/release-1.3.patch`` takes ``rtl/`` and ``constraints/`` back to
``e925495`` and is checked against the tree, and ``eco/release-1.2.patch``
is the fixed diff from ``e925495`` to ``3c81358``, applied to release 1.3's
copy, and checked against those two commits. The copies of ``35dbd30``
equal ``e925495``, ``3c81358``, ``4a889bf`` and ``c186fd2`` file for file
(``rtl/``, ``constraints/``, and for 1.3 and 1.2 also ``tb/`` and
``tests/cases/``).

``make older-releases`` on a clean clone of ``35dbd30`` with an empty build
folder, beside a CI run and a layout run of other clones, exited 0 in 51
minutes (3,056 s). Releases 1.0 to 1.3 were all equal to the record, the
GDS with their write times zeroed::

    release_checksums: PASS 1.2 layout/final.def: 5b2f0308f57f6882cfd402168e859826add52a2c39acac2ddcdd16b086a6023a
    release_checksums: PASS 1.3 synth/ogp.v: b0d7b00c2efea46501064a75d35040330cba302c603a92be56d8305557bfd84d
    release_checksums: PASS 1.3 layout/final.v: d14e0e50702b6a609f4f2270045207152f64639bf6cb920dc2edac23019c1523
    release_checksums: PASS 1.3 layout/final.def: 3109806301b75bc0cd9c43026e487c88a27750d71ee281e104743d502e71ff3c
    release_checksums: 0 failures

Release 1.3 built in ``build`` from the tree itself, whose constraints now
source the grade file at ``GRADE`` 1375, gave the same four files in the CI
runs of ``f9b05ed`` and ``25d39ec`` (ci-lanes-1, ci18).

Release 1.4's chain (relchain-7)
================================

On the grade's commit ``d825fc4`` the tree holds release 1.4's RTL and
constraints, and ``eco/release-1.3.patch`` takes them back to
``e925495``. ``make older-releases`` on a clean clone of ``d825fc4`` with
an empty build folder, beside release 1.4's sign-off run and a CI run of
other clones, exited 0 in 53 minutes (3,179 s). Releases 1.0 to 1.3 were
all equal to the record, the GDS with their write times zeroed::

    release_checksums: PASS 1.2 layout/final.def: 5b2f0308f57f6882cfd402168e859826add52a2c39acac2ddcdd16b086a6023a
    release_checksums: PASS 1.3 synth/ogp.v: b0d7b00c2efea46501064a75d35040330cba302c603a92be56d8305557bfd84d
    release_checksums: PASS 1.3 layout/final.v: d14e0e50702b6a609f4f2270045207152f64639bf6cb920dc2edac23019c1523
    release_checksums: PASS 1.3 layout/final.def: 3109806301b75bc0cd9c43026e487c88a27750d71ee281e104743d502e71ff3c
    release_checksums: 0 failures

signoff-14 built release 1.3 from the same copy in its own clone and held
it to the same four SHA-256 before the frozen check read its DEF.

Not run (relchain-1 to -3)
==========================

``make signoff`` with the new ``[frozen]`` start, ``make ci``, the early
sign-off run and ``make signoff-1.1 SIGNOFF_FLAGS=--record`` were not run.
The sign-off configuration was only read by ``signoff validate``.

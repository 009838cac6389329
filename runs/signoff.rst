=====================
Whole sign-off runs
=====================

After the first whole run (signoff-1, in the seven-lane record), four more
whole runs of ``signoff run signoff/ogp.toml --record`` were made, each on a
clean checkout of the commit named, rebuilt from synthesis with ``make synth
floorplan place cts route eco finish views``. Each took about 22 minutes.

signoff-2 and signoff-3
=======================

signoff-2 (``5ba8446``) passed 26 checks and failed two::

    FAIL  grid  fail pins: 175636 supply pins are on no net of their kind
          (global_connect ties cells that were added late): FILLER_0_1014/VDD ...
    ERROR ir    error run: the current of macro_clock_buffer_0, ... cannot be
          counted, since their supply pins are on no supply net

Cause: the placement stage held the nets of every port, to keep the port
buffers, and that also held VDD and VSS, so ``global_connect`` skipped the
fill cells and the macro clock buffers added later. Fix: hold signal nets
only (``08a6ecb``). signoff-3 (``170629b``) then passed 27 checks and failed
the static drop::

    FAIL  ir  fail drop/VDD: 3.5 % (at most 2), 24.5 mV at u_stage.u_even.u_macro (46.396, 77.52)
              fail drop/VSS: 3.7464 % (at most 2), 26.2 mV at u_stage.u_even.u_macro (46.396, 77.136)

The banks' pins read 16.3 mV and the worst cells 10.8 mV, so the drop sat in
the macros' own grid. A drop analysis of the floorplan with the macros' power
alone gave 10.9 mV through M5 straps every 4.8 um and 0.24 um M8 straps every
10.8 um, and 1.7 mV with M5 every 2.4 um and 0.4 um M8 every 2.7 um, which
``596a7f1`` adopted.

signoff-4
=========

signoff-4 (``596a7f1``) gave SIGNOFF PASS with 28 checks passed::

    PASS  ir           2 of 2 items passed, 777 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  drc          3 of 3 items passed, 626 s
    SIGNOFF PASS ogp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts on the same layout found a broken scan chain::

    check_floorplan: FAIL scan_chains: 16 chains hold 11959 scan flops, 732 left
    out, faults: {chain 11 breaks after 55 flops}

The chain was whole in the database. Timing repair had placed a
``CKINVDCx16`` clock inverter on its scan path, and both chain tracers knew
only BUF, HB and INV cells. They now follow clock inverters too
(``6d81c8e``). The place-stage hold on the port nets was replaced by a check
after each repair that gives a port driving logic a buffer of its own
(``3fc9fdb``). signoff-4's figures therefore stand for a layout that the
committed flow no longer builds, and signoff-5 repeats the run.

signoff-5
=========

signoff-5 (``3fc9fdb``) gave SIGNOFF PASS with 28 checks passed, and wrote
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ogp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts on the same layout: the floorplan and scan check,
the routed layout check, the scan shift through all 16 chains and the
four-state check passed, and of the figures the SLVT share (16.3%), the
macros' clock (within 3.4 ps of the lane flops) and the stage WNS rule
passed. The capacitance correlation missed, with 56.5% of long nets within
10% of extraction against 90%, so the design is not signed off. The antenna
check has no rules on this kit, and the power and drop figures rest on the
macros' typical-only views and the specification's macro powers.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
     - signoff-4
     - signoff-5
   * - setup slack, func, SS (ps)
     - +15.4
     - +15.4
     - +22.1
     - +19.3
   * - hold slack, func, FF (ps)
     - +5.8
     - +5.8
     - +5.0
     - +5.5
   * - static drop VDD, VSS
     - not measured
     - 3.5%, 3.7%
     - 0.85%, 0.89%
     - 0.85%, 1.04%
   * - power (mW)
     - 171.4
     - 171.4
     - 171.4
     - 171.0
   * - cell area (um2)
     - 10,683
     - 10,683
     - 10,844
     - 10,859

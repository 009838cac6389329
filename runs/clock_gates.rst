========================
Clock gates, release 1.3
========================

Run gates-1 put the clock gates of release 1.3 into the RTL, chosen from the
enable duty of run enable-duty-1, and checked that no output changes in any
cycle. It covers commits ``62faaf7`` to ``87a0349``, each gate group in a
commit of its own. No layout was run.

What was added
==============

Thirty-seven gates join the six of release 1.2, each fed from its clock
port's tree. The group gates open on their registers' own load. The idle
gates stop a whole unit while its idle condition holds, and that condition
was worked out from the RTL for each unit: at an edge where it holds, no
register behind the gate would change but free-running data that only a
stage with a low valid reads (plan, section Clocks and resets). Every
enable is made from registers. Two loads needed a port: the node skid
buffer's (``node_valid``) and the context skid buffer's (``ctx_ready``).
Their gates open without that term, on ``~skid_valid & ready & main_valid &
~take`` and on ``take & out_valid``, and each register keeps the RTL's load
inside. Every register with a synchronous reset behind a gate has the reset
in the gate's enable (the idle gates, the set seeds, the configuration
registers).

The duty below is the share of edges at which each gate's enable is high on
the workload run, from a probe of the gate enables beside the testbench,
against the RTL's own load from enable-duty-1. The probe was not kept in
the project. Build is edges 165 to 2,690 and stream 2,694 to 3,304.

.. list-table::
   :header-rows: 1

   * - Gates
     - Flops (netlist)
     - Gate enable, build
     - Gate enable, stream
     - RTL load, working window
   * - bank queue slots, 8
     - 1,632
     - 16.7 to 20.7
     - 0.0
     - 18.4 (build)
   * - tile queue entries, 4
     - 404
     - 0.0
     - 0.0
     - 0.0
   * - tile parameters, 1
     - 111
     - 0.0
     - 0.0
     - 0.0
   * - builder input buffer, 2
     - 126
     - 60.6 and 0.2
     - 0.0
     - 30.4 (build)
   * - builder idle gate, 1
     - 1,956
     - 95.9
     - 0.0
     - builder idle at 4.1 (build)
   * - motion compensation output queue, 3
     - 192
     - 10.5 to 10.6
     - 0.0
     - 10.6 (build)
   * - motion compensation pipeline, 1
     - 605
     - 95.2
     - 0.0
     - idle at 4.6 (build)
   * - staging output queue, 3
     - 192
     - 60.6, 31.9 and 0.2
     - 0.0
     - 30.9 (build)
   * - set seeds and levels, 2
     - 72
     - 0.0
     - 0.0
     - 0.0 (1.3 of the run with the core reset)
   * - lookup side idle gate, 1
     - 3,124
     - 0.0
     - 99.8
     - lookup side idle at 0.0 (stream)
   * - node skid buffer, 1
     - 329
     - 0.0
     - 25.4
     - 25.4 (stream)
   * - reorder results, 8
     - 576
     - 0.0
     - 30.0 to 32.9
     - 31.4 (stream)
   * - context skid buffer, 1
     - 129
     - 0.0
     - 37.3
     - 0.0 (stream)
   * - configuration registers, 1 (``hclk``)
     - 335
     - not traced
     - not traced
     - 1.3 of ``hclk`` edges

The context skid buffer's gate is open at 37.3% of the stream, where its
load is never high on this run, which is the cost of leaving ``ctx_ready``
out of its enable. At its gate's duty in its working window, the group
gates hold about 3,360 of their 4,098 flops at an average edge. The three
idle gates hold all of their 5,685 flops at every edge of the other phase:
the builder and the pipeline while nodes stream, the lookup side while
tiles build.

Results
=======

Synthesis of the same tool version on release 1.2's RTL (``62d3db9``, which
has release 1.2's RTL) and on the gated RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Gated
   * - cells
     - 58,941
     - 58,604
   * - area (um2)
     - 20,596.0
     - 20,504.6
   * - registers
     - 12,701
     - 12,701
   * - clock gates (RVT cells)
     - 6
     - 43
   * - ``clk`` and ``hclk`` registers behind a gate
     - 1,724
     - 11,507
   * - estimate, worst path
     - -7.1 ps, ``u_mc.ready_n`` to ``pt_ready``
     - -11.3 ps, the same path
   * - estimate, worst path between registers
     - -1.6 ps, ``hashed_valid`` to ``buffer0``
     - -11.3 ps, inside a builder hasher
   * - estimate, window to a macro address
     - not among the worst paths
     - -10.7 ps, ``u_arbiter.requesting`` to ``addr_in``
   * - estimate, ``ctx_valid`` and ``node_ready``
     - +31.5 ps, +38.6 ps
     - +9.0 ps, +26.2 ps

The area falls because the load multiplexers of the groups whose gate opens
on their exact load are gone. The estimate starts the registers behind a
gate about 19 ps later than the others, which costs the paths from them
into registers and macros on the ungated clock, among them the bank path
from the window to a macro address. It also needs
``ctx_valid`` and ``node_ready`` about 26 ps earlier than in release 1.2,
most likely because the clock tree's mean arrival, from which the port
budgets count, is later when most registers sit behind gates::

   Note: [FLOW-040] 58604 cells, 12701 of them registers, area 20504.6; the clock of 727 ps is missed by 11 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Path from u_arbiter.requesting[8]$_DFF_P_/QN to g_bank[2].u_bank.g_set[0].u_sram.u_macro/addr_in[1]: starts at 20.026, arrives at 656.082, is needed at 645.373, slack -10.708
   Path from u_context.out_valid$_DFFE_PP_/QN to ctx_valid: starts at 0.000, arrives at 132.431, is needed at 141.390, slack 8.959

Every functional check passed with release 1.2's figures (verification
notes, section Clock gates). ``make equiv`` proved the synthesized netlist
equal to the RTL in 29 s.

``make enable-duty`` ran with the probe unchanged, its bit counts held to
the new netlist's register record. The RTL loads keep the duties of
enable-duty-1, and the free-running registers now change at none of the
idle edges, where they changed at 1,311 of the builder's and 4 of the lookup
side's. Those 4 were not in the context output register: it stays on
``clk`` and loads only from registers that keep release 1.2's values, and
``ctx_data`` equals release 1.2's at every edge.

What failed and what was not checked
====================================

The first coverage run found one branch that no edge could take, the test
of ``start_ok`` kept inside the set seeds' gate, and the registers now load
on the gate alone.

The layout was not run in gates-1 (later layouts: ``release_1.3.rst``;
release-1.3-5 meets every gate's bounds). At gates-1 nothing times the gate enables against their
gates' early clocks, the clock tree has not been built with 43 gates, and
``make check-gates`` has not judged the new groups. The estimate's misses
between registers and into the macros (down to -11.3 ps) rest on its late
start of the gated registers, which the tree must take back by starting
each gate earlier. Only 1,157 ``clk``
registers stay ungated, which makes them the reference of that check, and
the lanes, the macros' clock reference, now sit behind ``u_lookup_gate``.
The power of the gated design was not estimated. ``make release-1.1`` was
not run. Its reverse patch already fails on the constraints at ``62d3db9``,
where the SDC comments changed, and with the gates in the RTL it would
also carry them into release 1.1's copy, so the older releases need their
own sources before they can be rebuilt from a release 1.3 checkout.

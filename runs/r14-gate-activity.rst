Gate activity with one ODU provisioned
======================================

The design review's finding R14 asks that the comparator and arbiter gate follow
provisioning: it may open only in the time slices of enabled ODUs and while their work is
in flight. We measure this on the RTL with the testbench's own traffic. A small top,
``tests/gates/sncp_gate_activity_tb.sv``, instantiates the testbench and samples the enable
of each of the twelve regional gates (the ``en`` pin of ``u_clocks.u_gate_bank0`` to
``u_gate_bank7``, ``u_gate_ing_w``, ``u_gate_ing_p``, ``u_gate_cmp`` and ``u_gate_sel``) in
the middle of every core cycle of the testbench's measurement window. Each enable leaves a
flop, so the sample tells whether the next edge passes the gate. ``tests/run_gates.sh``
builds it and runs two tests, and prints one ``FIGURE gate_open_<gate>_pct`` line per gate
and run.

The ``gates`` test runs the workload's streams and egress mapper on all 80 slots, with only
the workload's ODU 7 mapped and enabled (8 slots, one in each bank, 32-word frames,
protect one round behind). Words and requests of the other 72 slots keep arriving and are
dropped or answered empty. Once the ODU has settled, the window lasts 4,000 cycles, and
the reference model checks the ODU's output, status and counters as in every other test.
The ``workload`` test is the throughput run itself (13 ODUs on all 80 slots, 2,000-cycle
window), for comparison.

Bound
-----

With one ODU enabled a comparator sweep is that ODU's visit and ``NUM_ODU - 1`` indices
that the sequencer skips in one cycle each. After the visit only the arbiter's three
pipeline stages still hold the gate open. A visit of a settled pair takes at most 12
cycles (the index, the context read in both ingress units with its three-cycle answer,
evaluation, check, limit, decision and the act), so the gate may be open at most 15 of
every 59 cycles at ``NUM_ODU = 48``, or 25.4%. The ``gates`` test fails with ``$error``
above that. The bound follows ``NUM_ODU`` (16.5% at 80 ODUs).

Results
-------

RTL of commit eae669e, ``NUM_ODU = 48``, Verilator, share of core cycles in which each
gate's enable is high:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Gate
     - One ODU (ODU 7)
     - Workload (13 ODUs)
     - One ODU, comparator always requesting
   * - ``u_gate_bank0`` to ``bank7``
     - 11.25 each
     - 86.25 to 93.75
     - 11.25 each
   * - ``u_gate_ing_w``
     - 47.85
     - 100.00
     - 47.85
   * - ``u_gate_ing_p``
     - 47.65
     - 100.00
     - 47.65
   * - ``u_gate_cmp``
     - 23.43 (bound 25.42)
     - 80.85
     - 100.00 (fails)
   * - ``u_gate_sel``
     - 100.00
     - 100.00
     - 100.00

The bank figures per gate in the workload are 88.75, 86.25, 90.00, 93.75, 86.25, 91.25,
93.75 and 88.75. The comparator and arbiter gate opens once a sweep, in spells of at
most 15 cycles, which agrees with the 12 + 3 cycles of the bound.

The check was seen to fail on the fault that R14 describes. The patch
``tests/cases/gates_cmp_always_open.patch`` makes the comparator request its clock in
every cycle, and ``GATES_PATCH=tests/cases/gates_cmp_always_open.patch
tests/run_gates.sh`` builds a patched copy of the RTL and stops with::

  gates FAIL  [6952000] %Error: sncp_gate_activity_tb.sv:69: Assertion failed in
  sncp_gate_activity_tb.report: comparator and arbiter gate open in 100.00% of cycles
  with one ODU enabled, above 25.42%

Observations
------------

The gate does follow the time slices, but the share is far above the one ODU's part of
the comparator's work (1 of 48 ODUs, 2.1%). Disabled ODUs are skipped in one cycle, so
the single ODU is visited every 58 cycles or so instead of every 500 or so of a full
sweep, and the comparator and arbiter do the same work per visit about eight times as
often. If the idle-power budget assumes that this region scales with provisioning, the
sequencer would have to spend a full visit's time on every index, at the cost of slower
reactions with few ODUs. The same effect makes a timer tick (``TICK + 1`` sweeps) about
eight times shorter with one ODU enabled than with all 48, so hold-off and wait-to-restore
times in ticks depend on how many ODUs are enabled.

The selector gate stays open in both runs, because it opens for every egress request,
mapped or not, and the mapper requests a slot in every cycle. The specification allows
this ("the selector gate for a request until its response leaves"), but it does not follow
provisioning. Each ingress gate is open about 48% of the time for 10% of the words, since a
provisioned word holds it for the length of the ingress pipeline and the comparator's
context reads open it as well. Each bank gate opens for one write and one read every
80 cycles.

What was not checked
--------------------

The figures come from zero-delay RTL simulation, not from the netlist or with the clock
tree, and only at ``NUM_ODU = 48`` with one ODU of 8 slots. Only the comparator and
arbiter gate has a bound. The run reads the design's hierarchy, which the sign-off
testbench may not do, and the testbench already has the twelve runs that sign-off allows,
so ``gates`` is not one of the bench's runs in ``design.json``. It runs through
``make gates``, which also runs the failing case, and not in CI. The 12-cycle visit
is a property of the RTL as built, which the specification does not state.

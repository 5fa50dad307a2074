The design's own testbench made whole
=====================================

Until release 1.2 the model counterexamples (``sncp_cases_tb``, nine runs) and the
port-level edge cases (``sncp_narrow_tb``, seven runs) were benches of their own, which the
sign-off command counts for coverage and mutants but not at a release. signoff-51r noted
that the design's own bench alone caught 24 of 30 mutants (80%, against 85%), which is
what binds under the release bars. The own bench also kept only the last 8 egress
requests, indexed by cycle modulo 8, so at a latency of 8 it compared each response with
the request that had just replaced it.

Changes
-------

The top ``sncp_tb`` now holds the one design instance and three agents: its own tasks,
``sncp_cases`` and ``sncp_narrow``. The design's inputs come from the agent that runs the
current test, and the 16 cases are tests of the existing 12 runs, each from a power-on
reset. Every response checker keeps 16 requests with their cycles and fails a latency over
8. With ``+response_delay=N`` the bench holds the responses back by ``N`` cycles, and
``tests/run_bench.sh`` runs that as a self-test outside the design's runs.

The gate activity check stands as a bench of its own, ``sncp_gate_tb``, because the
sign-off command fails the design's own bench when it reaches inside the design. A trial
with a hierarchical name (``dut.u_clocks.u_gate_sel.en``) and one with a ``bind`` on the
gate cell each failed the design check's ``bench/inside`` item. Probes bound into the kit's
clock gate cells find all 142 gates by name, in the RTL and in the flattened design of the
mutant check alike.

The cases kept every check. Each of the nine model cases gives the same notes alone, and
back to back in either order, as in its own bench, and fails on the RTL from before the
model-checking fixes exactly as before (forced, epoch, long, window, gap and stall). Of
the edge cases, reader_catch and seed_guard fail on a copy guard that serves a word one
word early and switch_edge on a boundary without its extra frame (``make bench-fails``).

Time
----

The sign-off command sums the runs' CPU time and asks for 40 s. Moving the cases in took
it from 41.3 s (12 runs, release 1.2) to 52.5 s. The waits of the bench's own tests then
followed the specification's bounds instead of fixed margins: four rounds of drain after a
switch, two visit periods for a command to act, one frame for a wrong word to show and
the phase test's saturation wait from its traffic.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Commit
     - Runs
     - CPU in the sign-off
   * - signoff-51r
     - a03bc69
     - 12, without the cases
     - 41.3 s
   * - signoff-52a
     - 7ec7198
     - 12, with the 16 cases
     - 52.5 s
   * - signoff-52d
     - f3b1706
     - 12, shorter waits
     - 41.1 s

The tests' own cycles went from 699,022 to about 565,000 (delay 82,474 to 39,031, switch
68,740 to 49,037, dropout 37,543 to 22,461, split 37,050 to 26,784). The rest is
register-port accesses and the design's acquisition time, and the phase test needs about
65,500 cycles to saturate its counter. 41.1 s is still over the 40 s (pending row
``bench_time``). Every run's notes are the same with Verilator's life optimisation off,
which matters because Verilator 5.046 can read a variable that a waiting loop changed and
then left by ``break`` as it was before the loop.

Verilator also turns the bench's initial block into one function of about 200,000 lines,
which gcc took 28 minutes over at ``-O1``. ``tests/build_bench.sh`` compiles that file
at ``-O0`` and the rest at ``-O1``, in about 3 minutes.

The align test and the latency of 8
-----------------------------------

The self-test holds the responses back by one cycle: ``test=align,first,reader_catch`` at
a latency of 8 passes with the same egress, jumps and counts as at 7, and at 9 each of
the three checkers fails. Shortening the waits moved the align test's last outage (the
selected working copy of ODU 1 silent, with SF from the line) to another phase, and it
failed. A scan of the outage start over ODU 1's two-round frame period on the current RTL
at a latency of 7:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outage start (cycles into the two rounds)
     - Result
   * - 0, 10, 20, 30, 70, 80
     - pass (1 to 3 jumps at egress)
   * - 40, 50, 60, 90 to 150
     - ``ODU 1 changed copy 6 times at egress for 4 switches``

Traces of ODU 1's egress, status and counts at starts of 6, 40, 79, 90 and 119 cycles
show two different things. Started 79 cycles in, working stops after the last slot of a
round and comes back in slot 0 after 38 rounds, as the interface's order rule asks. The
1,520 lost words are a multiple of the 16-word frame, so the frame-length check passes
and one wrong MFAS does not take working out of multiframe. Its marker passes the
boundary, and the visit at cycle 28652 completes the switch as hitless while egress
skips 1,520 words and repeats 16 words of protect's previous lap. ``ODU_COUNT`` reads
``00000004`` against the model's ``00000104``. That is a fault of the RTL and of the
specification's passed rule, and ``tests/run_bench.sh`` runs it as a listed miss
(``+test=align +outage_at=79``).

Started 40 cycles in, working stops and resumes mid-round (its first word comes in slot
2), which breaks the order rule. The visit at cycle 25521 starts a hitless pending switch,
the reader waits on the silent working copy with 1,440 empty answers, and when working
resumes egress carries protect words of the previous lap, working words at stale ring
positions and then protect's own words. Working then fails the frame-length check, and
the visit at cycle 28591 ends the switch with a counted hit (``ODU_COUNT`` 4 switches and
1 hit, as the model expects). The model's count of copy changes sees three inside that one
switch, which the specification excuses for a copy out of service, so the failures at 40
to 60 and 90 to 150 are the bench's and the model's. The bench's own run at 6 breaks the
order rule as well, and passes only because the stale words there carry the protect copy
bit.

The six changes of copy for four switches that a local variant of the RTL (copy guard at
a latency of 8) showed with a 16-entry history are this bench and model fault at another
phase, not the variant's or the history's. The test should start its outage at a round
boundary once the RTL counts the hit (pending row ``align_outage_phase``).

Mutants
-------

signoff-52b (commit 7ec7198, no other bench) counted 26 of 30 mutants (86.7%) and 19 of
20 in control logic (95.0%) for the design's own bench alone, against 24 of 30 at release
1.2. The survivors are 9, 10, 22, 27 and 100. signoff-52c (commit 25b252c) counted 27 of
30 and 20 of 20 with the gate activity bench, which catches 9 and 100, and 100% of lines
and 99.9% of branches by the design's own bench alone. Survivor 22 was traced and is
equivalent (pending row ``mutant_survivors``).

Release bars
------------

signoff-52r is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
f3b1706 with the locked limits beside it, on the unchanged RTL and flow (57 min). It
rebuilt the layout of route-51r (route-52r: setup +31.2 ps, hold +15.4 ps, 126,319 cells,
119.0 mW, the record check within 2% of every recorded figure) and judged every check
under the release bars, where only the design's own bench counts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - signoff-52r, release bars
   * - verdict
     - SIGNOFF FAIL: 28 checks passed, mutants failed
   * - bench
     - 17 of 17 items; the 12 runs took 50 s of CPU on a loaded machine (41.1 s in
       signoff-52d on a quiet one)
   * - gate-level runs
     - 24 of 24 (12 runs on the synthesized and the final netlist)
   * - coverage
     - 100% of lines and 99.9% of branches (7 of 7 items)
   * - mutants
     - **25 of 30 (83.3%, fails against 85%)**, 19 of 20 in control logic (95.0%)
   * - clock report
     - insertion 374.1 ps at SS (fails), skew 73.5 and 55.5 ps, window 19.4 and 18.5 ps
   * - X check, scan shift, floorplan check
     - pass (16 chains), floorplan check 0 failed

The new survivor, 31, is a selection row of the arbiter that a disable does not clear
(``u_arb.g_odu[38].clear_row`` stuck at 0). Run ``test=regs`` caught it in signoff-52b and
52c, but the shorter ``settle`` of f3b1706 took each ODU's selection from the read that
found it settled instead of reading the status again after clearing its counts.
Commit d345e1c puts the read back. On the mutant check's own design of signoff-52r, run
``test=regs`` then fails with mutant 31 on (``ODU 38: status 00000001 after disable,
expected 0``) and passes with no mutant on. The whole release run was not repeated on
d345e1c; CI's sign-off of the sources on it gives the mutant figure below.

CI on d345e1c (``.ci/run`` from a clean clone with an empty HOME and the locked limits
beside it) passed 7 of 7 steps in 906 s. Its sign-off of the sources counted 26 of 30
mutants (86.7%) and 19 of 20 in control logic (95.0%) by the design's own bench alone,
which meets the release bars, and 27 of 30 with the gate activity bench (survivors 10, 22
and 27). The bench's runs took 41 s and coverage was 100% of lines and 99.9% of
branches.

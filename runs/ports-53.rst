Faults at the ports of release 1.2
==================================

Release 1.2 (RTL of commit a03bc69, unchanged up to f30d9fb) broke the interface in eight
cases driven at the ports of ``sncp``. Commit 231249d mends the RTL and states the changed
rules in the specification and interface, and commit fea10cb adds a test for each to the
design's own bench. Each test failed on f30d9fb and passes on 231249d.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 34 30

   * - No.
     - Cause on f30d9fb
     - Fix
     - Test, first error on f30d9fb
   * - 1
     - A selected copy guarded the reader only while in service, so an outage let the
       reader serve the ring's previous lap or other ODUs' words, and no hit was counted.
     - A guarding copy out of service stops the reader (``sncp_selector``), and the
       comparator starts it again from a mark of the selected copy. A start after an
       outage with no switch since counts a hit.
     - ``outage_guard``: cycle 2989, ODU 0 answered from a ring word that no copy wrote
   * - 2
     - Every load set the reader a round behind the load copy, over words it took but
       never wrote, and the first-load mark could belong to the copy that was not
       selected.
     - A switch or re-centre stops the reader instead of loading it. The mark keeps its
       side and is taken again when the selection moves or the copy leaves service.
       A start comes from the later copy of a pair in reach, so the reader trails both.
     - ``load_written``: cycle 2611, ODU 2 answered from a ring word that no copy wrote
   * - 3
     - A silent selected copy stays in service and never passes the boundary, so a
       hitless pending switch never ended.
     - A pending switch also ends with a hit at the first visit that finds the pair not
       hitless (``sncp_arbiter``). The silent copy's pair reads long within about 50
       rounds.
     - ``silent_pending``: cycle 7537, still pending 4,564 cycles after the silence
   * - 4
     - A pair read hitless before any signature comparison, so a pair 256 - j frames
       apart switched without a hit across 256 frames.
     - A pair is hitless only after three equal comparisons in a row since it was
       watched (``sncp_comparator``), about one far pair in 2,000 passes that first.
     - ``far_trust``: cycle 3133, hitless with protect 255 frames ahead
   * - 5
     - Whole frames lost keep the frame length, and three wrong MFAS were needed to
       leave multiframe, so the copy passed the boundary on a short count.
     - One wrong MFAS ends multiframe (``sncp_ctx_pipe``), so the copy leaves service
       and the switch ends with a hit.
     - ``frames_lost``: cycle 2808, a ring word that no copy wrote; ``align`` at the
       round boundary: ``ODU_COUNT`` 4 against 0x104
   * - 6
     - The excess counted in the direction of the lead flag, which a seeding visit
       writes up to 78 cycles after the snapshot.
     - A write-back that turns the lead restarts the excess.
     - ``lead_flip``: cycle 4225, ODU 1 reads long at most 147 words apart
   * - 7
     - An access passed to the core half waited for an answer that a core half in reset
       cannot give, and the reset cleared the answer words before the clk_cfg half took
       them.
     - The clk_cfg half ends the access with ``cfg_err`` when its ready synchronizer
       falls, and the core half holds an answer it has given through a core reset.
     - ``cfg_core_reset``: ``cfg_ack`` 86 clk_cfg cycles after the raise; ID read as 0
       without ``cfg_err``
   * - 8
     - The response pipeline loaded empty whether or not a request was in it.
     - Empty only with a request.
     - ``idle_empty``: cycle 46, ``eg_rsp_empty`` high without a response

The existing tests that stated the old rules now wait by the new bounds: three equal
comparisons before a pair reads hitless (``3 j + 4`` frames and a visit period), the
reader's restart after a hit (two visit periods and two rounds, plus the lag of the start
copy), and ``test_split`` checks that one wrong MFAS ends multiframe. ``make bench-fails``
still fails the guard and boundary patches, the guard patch rewritten for the new guard.
``make gates`` passes and still fails its three patches.

Bench
-----

The 12 runs on 231249d with fea10cb's bench, 8 at a time on a loaded machine
(bench-53): 15 of 15 items pass (12 runs, the latency self-tests at 8 and 9, the
four-state run), 70.4 s of CPU against 41.1 s for signoff-52d on a quiet machine. The new
cases add about 3.5 s and the longer waits about 1 s. The sign-off's own figure is under
Sign-off.

Layout
------

A trial layout of the mended RTL before the fix of the start visit's delay field
(route-53a, ``make final`` in a work tree) met timing in the flow's own final report:
setup +4.4 ps (``eg_req_valid`` to ``u_sel.s1_valid``), hold +20.3 ps. The comparator's
new start-copy path had 27.6 ps of slack. The release layout is route-53r below.

Sign-off
--------

signoff-53r, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit fea10cb
with the locked limits beside it, built route-53r and took 138 minutes (the bench's 82 s
of runs, repeated by mutants and gate-level runs, and the audit of the timing exceptions,
about 70 minutes, took most of it).

::

    PASS  bench        17 of 17 items passed
        note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    FAIL  record       15 of 17 items passed
        fail cell_area_um2: 23621, recorded as 22870 (within 457)
        fail wire_length_um: 1.7388e+06, recorded as 1.5803e+06 (within 3.16e+04)
    SIGNOFF FAIL sncp (not signed off): 28 passed; failed: record

Mutants: 26 of 30 and 18 of 20 caught, survivors 9, 10, 22, 28, 101 and 102 (pending row
``mutant_survivors``). Setup +14.8 ps (``func``, SS), hold +15.3 ps (``shift``, FF), 127,380
cells from synthesis, 120.2 mW. The record check fails because runs/signoff.csv holds
release 1.2's area and wire length, and no ``--record`` run was made on the new RTL.

The project's clock report on route-53r: insertion 411.6 ps at SS (fails, 374.1 on route-51r)
and 285.8 ps at FF, skew 67.0 and 60.1 ps, gate window 19.1 and 15.4 ps, SRAM clock lead at
FF 15.0 to 52.1 ps, under 20 ps at banks 2 and 4 (fails), gated share 88.2%, SLVT 9.3%,
utilization 64.5%. Scan shift passes through all 16 chains, and the floorplan check
reports 0 failed items. The larger design moved the trees, and the insertion and lead
misses were not worked on in this run.

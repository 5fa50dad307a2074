=============
Design review
=============

The architecture was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each finding below is a case that
fails, with the fix as the specification now has it and the testbench run or flow result
that shows it. Testbench runs are named by their plusargs.

Architecture review
===================

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A switch from the lag copy to the lead copy at a boundary word that splits a line.
       The lag copy writes the even half last with the odd half undefined, and the lead
       copy does not write the odd word again, so 22 words of an ODU3 on 31 slots reach
       egress undefined.
     - serious
     - Every write is a read-merge-write, and a write that reaches a line between
       another write's read and write-back merges into it.
     - ``split`` (3, 31 and 80 slots), buffer model
   * - R2
     - 50-word rings with even writes that destroy the odd word of the previous lap
       allow only 47 words (4.81 us) with a one-word fill, so a 4.9 us pair switches with
       a hit.
     - serious
     - Read-merge-write everywhere and 51-word rings in 510 of 512 words, so 49 words
       (5.02 us) stay hitless.
     - ``delay`` (49 words hitless, 50 words long with a counted hit)
   * - R3
     - At power-up every gate enable is clear, so gated flops never see their
       synchronous reset and ``eg_rsp_valid`` is unknown. A mid-traffic reset leaves
       stale queue entries, and a lone request opens the selector gate for one edge.
     - serious
     - The core reset opens every gate and lasts at least 8 cycles, a gate stays open
       while its region has work in any stage, and the context memories are cleared
       before ingress is taken.
     - four-state reset simulation, ``reset`` (mid-traffic, access in the first cycle
       after, lone requests)
   * - R4
     - An ODU2 past the first wrap of its frame count realigns after an outage and is
       seeded from an address formula 16 words away from the live copy's indices, so the
       wait-to-restore switch skips or repeats 16 words.
     - serious
     - A copy that aligns or realigns takes its count extension and slot indices from
       the aligned copy, offset by the delay from MFAS and the word offset.
     - ``align`` (outage longer than a multiframe, then a switch), buffer model
   * - R5
     - A two-slot ODU on slots 7 and 8 with protect one slot behind. Stored by tag, the
       two copies of a word land in different rings, and stored by word number, legal
       traffic breaks the bank spacing.
     - serious
     - Words are stored by arrival slot, both copies must carry a word in the same slot,
       and the comparator checks the marker's slot rank at every frame.
     - ``phase`` (mismatch flagged, counted, hit on switch)
   * - R6
     - A marker read at t and written at t+2 while the comparator writes a new delay at
       t+1, so one of the two updates is lost.
     - serious
     - The comparator uses the context word only in free slots of the tracker pipeline,
       under its bypass.
     - pipeline model, ``align``
   * - R7
     - An unselected lead ODU0 81 cycles ahead. Its odd-word merge reads a line, the
       selected copy writes the even word, and the merge's write-back restores the
       degraded even word.
     - serious
     - The same-line merge of R1.
     - ``phase`` (delays within a slot period plus the merge latency, unselected
       copy corrupted)
   * - R8
     - An unselected working copy 30 cycles behind, named lead on a tie, overwrites
       every word that the selected protect copy wrote.
     - serious
     - The selected copy writes every word, the other only while it leads by 2 to 49 ring
       words, and at a switch the old copy writes before the boundary and the new one
       from it.
     - ``phase`` (0, 30 and 100 cycles apart), ``switch``
   * - R9
     - Four controllers of about 668 flops fill a 16 um channel to 69% before the tree
       and repair, beside 2,092 macro pins.
     - serious
     - No west strip, first bank column at the west edge, write data over it on M6 and
       M7, channels of about 24 um.
     - placement density and congestion of both channels in the run records
   * - R10
     - An isolated read is never captured, because the bank gate opened only before the
       access.
     - minor
     - The bank gate stays open for the capture.
     - ``reset`` (lone requests)
   * - R11
     - Equivalence fails on the scan outputs once chains are stitched.
     - minor
     - Prove with ``scan_en`` and ``test_mode`` at 0 and the scan outputs removed on both
       sides.
     - equivalence run in CI
   * - R12
     - At ``NUM_ODU`` = 48 a slot map entry can name a missing context.
     - minor
     - Such a write completes with ``cfg_err``.
     - ``regs``
   * - R13
     - The GDS merge stops on the own context SRAM view, which has no layout.
     - minor
     - The flow's empty-GDS allowance names it.
     - first GDS, route-48b: the merge passed
   * - R14
     - The comparator and arbiter gate runs with one ODU provisioned as with 80.
     - minor
     - It opens in the time slices of enabled ODUs.
     - ``make gates``: open 23.75% of cycles with one ODU, bound 25.4%; the gate activity
       bench holds every gate to its region's work
   * - R15
     - The trunk to the south-west gate crosses 170 um of banks and misses 180 ps with
       RVT buffers.
     - minor
     - SLVT trunk buffers and gates, wide M7 over the banks, short branches lengthened
       with wire.
     - clock report of route-48f: gates at 232.6 to 262.4 ps (SS), 164.2 to 189.8 ps
       (FF); the window of 29.8 ps at SS still misses 25
   * - R16
     - The early SRAM clock shrinks at FF and covered the banks only.
     - minor
     - At least 30 ps at FF on all ten SRAMs, RVT macro pin registers, macro clock pins
       counted in the skew. The lead was later sized from the macros' input hold and the
       context read: at least 20 ps at FF, and 35 ps at SS on the context SRAMs, and no
       more (specification, early SRAM clock).
     - clock report of route-48f: SRAM leads 32.4 to 46.8 ps at FF; skew with macro
       pins 101.3 ps at SS, still over 80. Route-49a: leads 22.1 to 40.5 ps at FF, skew
       72.8 ps at SS and 59.2 ps at FF
   * - R17
     - The register file sits behind no gate, leaving the gated share near 84%.
     - minor
     - Its row write enables drive gates of their own.
     - clock report of route-48f: 93.4% gated

Review of the specification
===========================

The buffer protocol was reviewed again once the specification was written. These cases
failed in its first form.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - S1
     - The second copy of a pair joins later than the live one and lags it. The reader
       trails the live copy, so after a switch to the late copy it reads words that
       copy has not written yet.
     - serious
     - The reader falls back behind the later copy by whole rounds of empty answers,
       one round per grant and a grant only while none is pending, and the pair is not
       hitless until the reader reaches its margin.
     - ``join``, ``stall`` and ``gap``
   * - S2
     - A short dropout on the standby lead copy shifts its indices, and its next words
       overwrite words that the selected copy has already written.
     - serious
     - The live window check on every unselected write, which also needs the writer's
       word number ahead of the other copy's, and the frame length check at markers,
       which takes the copy out of multiframe.
     - ``dropout`` and ``window``
   * - S3
     - Slots of a live ODU are mapped one by one, so ranks and slot count change under
       traffic and words land in the wrong rings.
     - serious
     - Slot map writes only while the ODU is disabled, and one enable write takes the
       complete slot set into use and reseeds.
     - ``regs`` and ``join`` (remap of a disabled ODU)
   * - S4
     - A pair 256 frames apart (plus a short delay) is measured from MFAS as a short
       pair and switched with errors.
     - minor
     - Each context word keeps a 4-bit signature of its last marker word. When both
       last markers carry one MFAS, the comparator compares the signatures, and two
       differences on different frames flag the pair far, which then reads as long. A
       pair more than a frame off a multiple of 256 frames (20 slots or more) still
       reads as short.
     - ``test=far,reach``

Changes after RTL freeze
========================

These cases were found in the frozen RTL, and each fix changed the RTL. The figures of
the specification's sections on the comparator, the marker checks and the timers give the
bounds that the tests check.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - F1
     - An ODU4 on 80 slots with protect 256 frames plus 2 frames behind working. The
       pair is hitless up to 4.1 frames, MFAS reads it 2 frames (1,912 words) apart, and
       the two last markers never carry the same MFAS at a visit, so the signature check
       of S4 never runs. The pair reads hitless and a switch delivers words 256 frames
       old without a counted hit.
     - serious
     - The comparator holds the first copy's marker of a frame per ODU until the other
       copy sends the same frame and compares them then, whatever the delay. Two
       differing comparisons in a row flag the pair far within ``2 j + 3`` frames and a
       visit period.
     - ``test=far,reach`` (256 frames and 256 plus or minus 1, 2 and 4 frames on 1, 20 and 80
       slots)
   * - F2
     - Hold-off and wait-to-restore counted ticks of ``TICK + 1`` sweeps, and a sweep
       skips disabled ODUs, so a timer lasted about eight times fewer cycles with one ODU
       enabled than with 48.
     - minor
     - A tick is ``1024 (TICK + 1)`` cycles of a free-running prescaler, and a timer
       holds a 9-bit deadline in ticks, so it lasts more than ``H`` ticks and at most
       ``H + 1`` ticks and a visit period.
     - ``test=switch,timers`` (one and 48 ODUs enabled)
   * - F3
     - An ODU on slots 0 to 7 with protect 49 rounds and 4 cycles behind working. The
       distance is above ``49 k`` in only 11 cycles of 80, so a sweep whose length is a
       multiple of 80 cycles can read the pair at 392 words at every visit and keep it
       hitless, and no bound on the time to flag it could be given.
     - serious
     - A 7-bit excess per ODU follows the distance from word to word between visits,
       so a visit judges the largest distance since the last snapshot. A pair just over
       ``49 k`` is flagged within one calendar round and a visit period of the visit
       that seeds the later copy.
     - ``test=delay,long`` (3, 8 and 20 slots, just over and exactly at ``49 k``)
   * - F4
     - The RTL's reader guard leaves out the unselected copy of a hitless pair, which
       the buffer model's guard includes, so the model's result did not cover the RTL's
       rule.
     - minor
     - The buffer model has the RTL's guard as a constant and its runs are repeated with
       it (see the specification's model checking results).
     - ``make model`` (the buffer model runs with the RTL's guard)
   * - F5
     - An ODU on 40 slots, working selected and lead, falls silent with SF and a
       hitless switch to protect is pending. When working comes back, its first marker
       passes the boundary and breaks multiframe. The ingress reported the pass at once,
       so a visit whose snapshot came just before the marker saw working in service with
       both sides passed and completed the switch as hitless. Egress jumped twice and no
       hit was counted. Which visit wins the race depends on the sweep's timing.
     - serious
     - The ingress still takes the new role from the marker word, but tells the arbiter
       of the pass only two cycles later, once the tracker has kept the copy in
       multiframe at that marker. The switch then ends with a counted hit.
     - ``align`` (outage of the selected copy)
   * - F6
     - The selector loads a reader by picking one ODU's round, rank and word number out
       of every ODU's of both ingress units, so 1,392 position bits a side cross the
       core. With the east port registers held at their pins, the placer draws the
       counts into the east strip, and the protect ingress tree of route-48r took six
       levels and 226 ps below its gate to reach them.
     - serious (clock insertion)
     - Each ingress unit picks the loaded ODU's position from the selector's predecoded
       load ODU and registers it at the same edge as the selector's load register, so
       the reader loads the same values in the same cycle and only 29 bits cross. The
       copy guard takes the word numbers from copies of its own, kept from update
       events (see the specification's guard inputs).
     - bench, 17 of 17 runs with egress latency 7; run record "Clock domains at their
       cause" (round counts in the east strip 288 to 0)

Proposed floorplan change: a clock channel down the middle
==========================================================

The routed clock tree misses the specification's insertion at SS (434.3 ps against 350,
route-48k), so a change of the floorplan was drawn up and reviewed by reading alone,
against the requirements and the plan. It opens a clock channel of about 12 um between
the back-to-back bank columns, under the clock pin, narrows channels A and B to about
31 um, runs the trunk straight south down that channel, gives the ingress word numbers
(``n_q``, 1,536 flops in the east strip) a gate of their own, and moves each bank's queue
count and the selector's bank-pick stages into the bank gates' domains. It claimed 315 ps
of insertion at SS. The change is not built. Before it is, each fault below must be fixed
in the plan and a clock tree trial on the placed design must show the budget.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The new trunk still has three stages in series (root, middle of the band, group
       buffer), the south-west gate is still about 335 um of wire from the pin, and only
       the working ingress tree loses sinks. With today's stage figures the latest path is
       65 + 96 + 48 + 20 + 105 + 24 + 25 = 383 ps at SS, not 315.
     - serious
     - Keep the ``n_q`` gate, which removes the latest tree (about 59 ps). Take one tree
       level out of every region by capping the sinks of a gate (the comparator and
       arbiter, and the selector, each over two gates), and hold the spread between
       trees to about 15 ps, which gives about 349 ps with nothing to spare.
     - not built; a tree trial on the placed design must show it
   * - C2
     - The ``n_q`` gate opens only for word writes and the core reset, but a realigning
       copy also writes every slot's index from the aligned copy. With one ODU on slots 0
       and 40 the takeover write lands while the gate is closed and is lost, and a later
       switch to that copy is not hitless.
     - serious
     - The gate's enable is the OR of every ``n_q`` write enable (word writes, the
       takeover, slot-map clears).
     - not built; a realignment run with one ODU provisioned
   * - C3
     - With the bank-pick stages behind a bank gate that opens only for an enqueue, an
       access or a capture, a lone egress request leaves a pick valid bit loaded that is
       never cleared, and the next pick of another bank returns wrong data.
     - serious
     - The capture-valid and pick-valid flops join the bank gate's enable (one more OR
       input, within the four gates), and the pick stages stay in the channel beside the
       capture register.
     - not built; lone egress requests
   * - C4
     - The SRAM clock pins lead by about 50 ps at SS and count in the 80 ps skew, so a
       spread of 25 ps between trees leaves 5 ps for skew inside a tree and the taps.
     - serious
     - Hold spread and local skew to about 30 ps together, or lower the SRAM clock lead
       and take more of the macros' hold from buffers after the pin registers.
     - not built; clock report
   * - C5
     - The east strip, where the ``n_q`` gate and the east port registers' taps stand,
       has no trunk branch, and its arrival sets the 301 ps east port budget.
     - minor
     - A branch from a channel-B group buffer at the same depth, with matched wire.
     - not built
   * - C6
     - The change places the group buffers both in the clock channel and in the pin
       channel halves, and names 12 and 13 gates.
     - minor
     - One place for the group buffers and 13 gates.
     - not built
   * - C7
     - The change names the column at x = 72 um MY and the one at 106 um R0, the other
       way round from the plan, which would face their pins into the blocked channel.
     - minor
     - Columns numbered from 0, R0 at 72 um and MY at 106 um, as now.
     - not built
   * - C8
     - The clock channel's centre is at x = 105.7 um and the middle of the north edge
       at 116.0 um, so the pin stands over a bank column.
     - minor
     - The ``clk_core`` pin at x = 105.7 um.
     - not built
   * - C9
     - A blockage that admits only trunk buffers and filler shuts out the tap and end cap
       cells that every row needs.
     - minor
     - The blockage admits taps and end caps.
     - not built

Proposed floorplan change: units along the data flow
====================================================

After the fixes of the run record "Clock domains at their cause", insertion still missed
at SS (437.9 ps, route-49a), so a second floorplan change was drawn up and reviewed by
reading alone, against the requirements and the plan. It moves both ingress units, their
context SRAMs, the protect stream pins and the comparator into the north band, gives the
arbiter a gate of its own in the south band beside the register file, feeds the three
north-band gates from one group buffer near the root, and holds each unit to an area in
global placement. It claimed about 270 ps for the north-band trees and 350 ps at most
elsewhere. The change is not built. Every serious fault below comes back to the per-ODU
state that the units read from each other whole, so the reads must first be narrowed to
one ODU at a time, as the reader load now is.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The north-band gates are reached at 65 + 60 + 20 = 145 ps and the other ten at
       200 to 215 ps, a window of 70 ps against 25.
     - serious
     - Delay the north branch into the window, so the north trees also end at about
       315 to 340 ps, and drop the 270 ps figure.
     - not built
   * - U2
     - The budget starts at 200 ps where gates are reached at up to 215 ps:
       215 + 20 + 80 + 25 = 340 ps leaves 10 ps, and 357 ps with the 5% late derate.
     - serious
     - Hold every gate input to about 208 ps, or the tree below a gate to 118 ps, and
       name and shorten the branch that takes 215 ps today.
     - not built
   * - U3
     - The ingress units read the arbiter's per-ODU roles and boundaries every cycle.
       With the arbiter in the south band that read spans about 295 um, longer than
       the 250 um window check that missed setup by 441 ps in cts-49b.
     - serious
     - Keep the arbiter in the north band (about 68% full there), or narrow the read to
       one ODU a cycle with a register at each end.
       The RTL now sends the word's ODU and takes the answer from the arbiter's register.
     - RTL; unit links 21 bits (run record "Signals between units")
   * - U4
     - The copy guard still reads 48 x 16 word numbers of each side, 3,072 wires into
       the 20 um east strip, against about 1,283 vertical tracks across its north edge,
       and it is the same whole-array read that missed by 441 ps at 250 um.
     - serious
     - Send the requested ODU to the ingress units and return one ODU's word numbers,
       registered at both ends, within the 8-cycle egress latency. Built instead as the
       selector's copies written from the ingress units' registered updates, with the
       latency at 7, because the locked testbench keeps only 8 requests and fails every
       run at a latency of 8.
     - RTL; unit links 89 bits; pending row ``tb_request_history``
   * - U5
     - The window check needs 2 x 48 x 29 = 2,784 wires across the 76 um boundary
       between the two ingress areas, against about 2,770 M4 and M6 tracks (4,777 wires
       at 80 ODUs), and most of its 1,566 um in cts-49b did not depend on the distance.
     - serious
     - Exchange only the ODU under check, about 2 x 36 wires selected at the source,
       and derive the path from its wire again.
       The RTL now exchanges 7 + 29 wires each way, selected and registered at the source.
     - RTL; unit links 29 bits
   * - U6
     - The bands are sized at 48 ODUs, not the planned 80 (the north band would be about
       82% full), and the plan states no utilization.
     - minor
     - Size the areas at 80 ODUs and state the utilization against the 53% target.
     - specification, "Unit areas" (stated, not built)

Unit areas along the data flow
==============================

Once the reads between units were narrowed, the specification's section "Unit areas" gave
every unit an area for global placement: the ingress units at the west ends of their bands,
the arbiter beside the working one, the register file and comparator beside the protect
one, the selector in the east strip, each bank controller in its half of its channel, and
each unit gate at the centre of its flops. It was read by one reviewer with only the
requirements and the plan before it was built for the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With the gates at the centres of their flops the trunk reaches them at 252.5 to
       267.3 ps at SS. The protect ingress gate is 360 um of run from the root, so
       252.5 + 20 + 105 = 377.5 ps before any spread margin, against 350.
     - serious
     - Keep the three-stage trunk to gates in the channels, copy a unit gate into the
       regions that hold its flops, and delay early gates into the window.
     - place-50c: gates in the channels reached at 212 to 232 ps at SS, padded to 225 to
       247 ps; insertion still misses
   * - V2
     - The working ingress's I1 takes the slot lookup from the register file in the south
       band and then the other side's positions, two crossings of the bank band (at
       least 348 um) in one cycle.
     - serious
     - The slot lookup is registered in the register file and the other side's positions
       at their source, so each crossing is a cycle of its own.
     - RTL (registered reads); place-50a and place-50c time both paths
   * - V3
     - The selector's area, 19.0 x 182.2 um, is 201.2 um wide and high together, over the
       200 um sink box, and its far corners are 106 to 108 um from the gate.
     - serious
     - A shorter strip, or a gate copy.
     - place-50a: the selector grew by its guard copies and overflowed the strip (116%);
       the areas are not used
   * - V4
     - The arbiter area's north-east corner is 100.9 um from its gate.
     - minor
     - Gate at the area's centre.
     - not built
   * - V5
     - At 80 ODUs five of the six unit areas exceed the placer's 55% target (58.6 to
       80.1%), and the core would be 65% full, not 63%.
     - minor
     - State that the areas hold at 48 ODUs, and plan an outline for 80.
     - specification, "Unit areas"
   * - V6
     - The cell area behind the areas (17,700 um2) and the outline's (14,800 um2) come
       from different stages.
     - minor
     - Name the basis of each figure.
     - specification, "Unit areas"
   * - V7
     - The ingress gates' positions fall on or beside their context SRAMs.
     - minor
     - Legal sites outside the halos.
     - the trunk script places gates clear of macros
   * - V8
     - The comparator and arbiter share one reset copy though their areas are 174 to
       460 um apart.
     - minor
     - A reset copy for each.
     - not built
   * - V9
     - Early gates padded with buffers at SS end up to 19 ps early at FF, which with the
       15 ps allowed at SS reaches 34 ps against the 25 ps window.
     - minor
     - Pad with wire or matched stages, or check the window at FF as well.
     - the clock report checks the window at both corners


Review of the testbench
=======================

These cases were found in the testbench of release 1.2, held against the requirements and
the sign-off command's release bars.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - T1
     - At an egress latency of 8, which the requirements allow, the bench compared each
       response with the request that had just replaced it, because it kept 8 requests
       indexed by cycle modulo 8.
     - serious
     - Every response checker keeps 16 requests with their cycles and fails a latency
       over 8.
     - self-test of ``tests/run_bench.sh``: latency 8 passes, 9 fails in all three
       checkers
   * - T2
     - The model counterexamples and the port-level edge cases ran as separate benches,
       which the sign-off command does not count at a release, so the design's own bench
       alone caught 24 of 30 mutants against the 26 needed.
     - serious
     - The cases are tests of the design's own bench, each from a power-on reset in an
       agent of the top.
     - mutant check in CI on d345e1c: 26 of 30 and 19 of 20 by the design's own bench
       alone
   * - T3
     - No run of the design's own bench checked that a gate closes when its region has no
       work, so a protect ingress gate that is always open survived the mutant check.
     - minor
     - The gate activity bench holds all 142 gates to their regions' work. It cannot be
       part of the design's own bench, which may not reach inside the design.
     - ``make gates``, and the mutant check with every bench (survivors 9 and 100 caught)
   * - T4
     - The align test's outage of the selected copy, started so that working stops after
       the last slot of a round and returns in slot 0 38 rounds later, lets the switch
       complete as hitless while egress skips 1,520 words, and no hit is counted.
     - serious
     - Fixed in the RTL: one wrong MFAS ends multiframe, so the copy that lost frames
       leaves service at its next marker and the switch ends with a hit. The align test
       starts its outage at the round boundary by default.
     - bench run ``test=align`` (``+outage_at`` moves the outage)

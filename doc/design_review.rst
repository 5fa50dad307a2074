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
     - ``make gates``: open 23.4% of cycles with one ODU, bound 25.4%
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
       counted in the skew.
     - clock report of route-48f: SRAM leads 32.4 to 46.8 ps at FF; skew with macro
       pins 101.3 ps at SS, still over 80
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
     - ``join``, and the model cases ``stall`` and ``gap``
   * - S2
     - A short dropout on the standby lead copy shifts its indices, and its next words
       overwrite words that the selected copy has already written.
     - serious
     - The live window check on every unselected write, which also needs the writer's
       word number ahead of the other copy's, and the frame length check at markers,
       which takes the copy out of multiframe.
     - ``dropout``, and the model case ``window``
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
     - ``far``

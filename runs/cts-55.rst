Register file row slots
=======================

The reader count mend (commit 64f9176) changed the comparator and the selector by a few
cells, and the placer then took the register file from the south band to the east strip,
between the fourth bank column and the core's east edge, where the egress pin registers
stand. The flow of commit faa462e moves each ODU row's 29 flops to their centre before the
tree is built. In the strip the 48 rows' centres lay within 16 x 40 um, so their blocks
fell on one another and on the fixed pin registers, and the legalizer spread rows over up
to 84 um. These runs find a place for the rows at the tree stage (the placement's estimate
of the wires) and check each candidate through routing and the ECO. Placement and
synthesis are those of cts-55a throughout; the trials from cts-55b on ran the stages from
the tree on at 7 threads, and the record run route-55r rebuilds everything at 8.

Runs
----

.. list-table:: Tree stage, RTL of 64f9176, SS / FF (ps)
   :header-rows: 1
   :widths: 10 46 14 12 18

   * - Run
     - Change
     - Insertion
     - Skew
     - Rows went to
   * - cts-55a
     - flow of faa462e
     - 356.6 / 247.8
     - 67.6 / 59.2
     - the strip, spread over up to 84 um, five to seven leaves a row
   * - cts-55b
     - a slot of its own for each row's block, clear of macros by 3 um and of fixed cells
     - 345.0 / 241.1
     - 63.7 / 53.7
     - one column in the second pin channel (x 154 to 161)
   * - cts-55c
     - slots by room instead of fixed cells: 3 x 3 slots under 85% full
     - 345.1 / 241.1
     - 61.1 / 52.3
     - the same column (x 161 to 164)
   * - cts-55d
     - macros kept 0.5 um clear, slots up to the core's edge
     - 345.0 / 241.8
     - 61.0 / 55.1
     - the strip, two columns, y 130 to 171, spans up to 18 um
   * - cts-55h
     - a macro's slots no longer count as room, 65%
     - 344.8 / 241.6
     - 60.8 / 54.9
     - the strip, y 118 to 182
   * - cts-55j
     - 40%
     - 346.1 / 243.0
     - 62.0 / 52.3
     - about 25 in the strip, 9 in the second pin channel, 10 in the first, 4 elsewhere
   * - cts-55k
     - 65%, and no slot among the bank rows
     - 340.5 / 239.1
     - 56.0 / 52.7
     - the south band, x 92 to 215
   * - cts-55l
     - 40%, and no slot east of the bank columns
     - 342.9 / 240.7
     - 65.1 / 52.5
     - the pin channels and the corners
   * - cts-55m
     - 40%, and no slot west of x = 170 um
     - 341.8 / 242.1
     - 57.7 / 54.7
     - the strip and the north-east corner
   * - cts-55n
     - 50%, and no slot west of the strip (x = 205 um) while the register file lies east
       of the bank columns
     - 345.9 / 241.1
     - 61.9 / 50.6
     - the strip, y 107 to 191, and the band end north of it, y 269 to 293

Runs at 70%, and at 45% and 55% while macro slots still counted as room, put the rows in
the strip as cts-55d did and were stopped before routing.

What each run showed
--------------------

A block of its own takes a row to two leaves and the rows off the latest roots: from
cts-55b on the latest root before balancing is the comparator's gate (345.1 ps), and the
rows arrive at 335 ps or earlier.

- route-55b (cts-55b): global routing failed (GRT-0116), up to 144% of capacity at
  (176.7, 122.0) um. The 48 blocks stood in one column of the second pin channel, and
  their 1,392 flops' outputs, whose about 6,000 readers lie in the strip, had to cross the
  fourth bank column.
- route-55d (cts-55d): detailed routing closed with no violation, but the ECO's routing
  left 2,289 violations, all in the strip (x 210 to 230, y 120 to 180).
- route-55h (cts-55h): the ECO's routing left 7,525 violations in the same place.
- route-55k (cts-55k) and route-55l (cts-55l): global routing failed, with 3,235 nets to
  cross into the strip from the south and 5,951 across the east edge of the second pin
  channel.
- route-55j (cts-55j): routed through the ECO with no violation. The flow's final report
  reads setup +1.8 ps and hold +20.2 ps, and the clock report on the flow's extraction
  355.9 ps at SS. On sign-off's extraction (``signoff run --only parasitics``, 996 s) the
  clock report reads insertion 362.3 / 250.1 ps, skew 66.9 / 53.9 ps, the gate window
  12.6 / 18.8 ps, and every SRAM clock lead at FF 21.8 ps or more (the protect context
  SRAM's is the least). The latest sinks are the flops of ODU rows 30, 31, 34 and 35 in
  the strip (362.3 ps). Their row tap stands beside its group buffer in the second pin
  channel, 64 um west, and they were early, so the balance put an HB1 and two buffers at
  their gates; routed, that path reads 19 ps later than at the tree stage, where the other
  roots read about 7 ps later.

The 40% bound of cts-55j went into commit ff082fd, and its record run route-55q (``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout, the same layout as route-55j) ended
SIGNOFF FAIL, 27 checks passed: the electrical check found 36 pins over the 320 ps slew
limit at SS (14 at TT, 10 at FF, the same in both modes), the worst ``load_slew48363/A`` at
565.7 ps. They are repair buffers at both ends of wires from the blocks in the second pin
channel across the fourth bank column (x 170 to 216 um, y 98 to 125 um). The flow's own
extraction of the final layout showed 40 of them, so the ECO's functional round had
repaired slews before its hold buffers and its routing made them. A repair of slews in
the ECO's shift round took them to 17, but on route-55j it cost 18 ps of functional
setup (the flow's final report read -15.9 ps, on paths from the flops of ODU rows 18,
17 and 1 into the register file's read registers, with 277 to 413 ps in buffers).

- route-55m (cts-55m): global routing failed (GRT-0116), up to 137% of capacity at
  (206.3, 192.7) um.
- route-55n (cts-55n, with the shift round's slew repair): routed through both ECO rounds
  with no violation. The flow's final report reads setup +16.6 ps and hold +20.6 ps with
  no pin over the slew limit, and the clock report on the flow's extraction 352.0 /
  238.3 ps, skew 67.5 / 46.9 ps, the window 16.4 / 12.0 ps and the least SRAM lead at FF
  26.3 ps.

The flow keeps cts-55n (commit 14abfab), and the record run route-55r rebuilds it from a
clean checkout. Insertion still misses the 350 ps target. The next step is a row tap
among the strip's row gates, driven from its group buffer, so that their long wire is on
the tap's input instead of behind a balance cell.

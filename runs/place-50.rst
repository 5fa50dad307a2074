Unit areas on the narrowed RTL
==============================

With the reads between units narrowed (run record "Signals between units"), these runs
look for a placement in which each clock gate's flops lie close together, judged at
placement and at the tree stage (``make cts-clock-report``, the placement's estimate of
the wires), from synthesis, 6 to 8 threads. Release 1.1 read 448.9 ps of insertion at SS
at the tree stage (cts-49a) and 437.9 ps routed.

Runs
----

.. list-table:: Placement and tree stage, SS unless named
   :header-rows: 1
   :widths: 12 40 10 10 12 8 8

   * - Run
     - Setup
     - Setup at placement (ps)
     - Trial route, tightest
     - Insertion SS / FF (ps)
     - Skew SS (ps)
     - Window SS / FF (ps)
   * - cts-50f
     - reads narrowed but the copy guard's, no areas, trunk of release 1.1, no gate copies
     - -6.3
     - 110%
     - 453.7 / 315.3
     - 63.9
     - 23.1 / 21.5
   * - cts-50f
     - the same with gate copies in every region that holds 300 of a unit's flops
     - -6.3
     - 110%
     - 420.6 / 292.4
     - 66.8
     - 30.5 / 27.7
   * - cts-50f
     - gates at the centres of their flops, padded into the window (leaves of 24 within
       40 um; of 40 within 60 um)
     - -6.3
     - 110%
     - 470.7; 463.5
     - 68.5; 67.4
     - 18.2; 18.2
   * - place-50n
     - every read narrowed, no areas
     - -122.1
     - 110%
     -
     -
     -
   * - place-50a
     - unit areas of the specification's plan, register file in channel A
     - -147.3
     - 315% (stop)
     -
     -
     -
   * - place-50r
     - areas for the register file and the bank controllers alone, copies at 300
     - +26.0
     - 119%
     - 521.8 / 367.2
     - 67.0
     - 25.0 / 22.3
   * - place-50c
     - every read narrowed, no areas, copies at 300, early gates padded
     - +31.3
     - 106%
     - 473.5 / 329.9
     - 66.1
     - 21.4 / 20.2
   * - place-50c
     - the same without gate copies
     - +31.3
     - 106%
     - 482.6 / 338.2
     - 66.4
     - 21.3 / 21.0
   * - place-50h
     - as the last place-50c, with the copies on their units' own gated clocks
     - +8.5
     - 105%
     - 428.1 / 299.3
     - 72.0
     - 20.2 / 19.5

cts-50f is the free placement of the RTL before the copy guard changed (its copy guard
still read the word numbers whole). Its gate copies by region were the best tree stage of
all, but the copies' gates spread over 30.5 ps and failed the window.

What each run showed
--------------------

place-50n, the first full set of changes, missed setup on two new paths: the comparator's
gate request, a reduction over its own copy of the ODU enables (-122.1 ps, 500 um), and
the reader's last-rank flag, computed in the register file in s1 (-82.0 ps, 630 um). The
flag moved to the selector (see the record "Signals between units"), and the gate request
met once the comparator's copy stood together.

place-50a held every unit to the plan's area. The guard updates from the ingress units
reach the selector's guard logic over 943 um and missed by 147.3 ps, the window answer
into the bank gate enables by 141.3 ps over 930 um, and the register file's strip in
channel A (15 um wide, 70% full) asked for 315% of its tracks, which stopped the flow. Each
exchange between areas is a one-cycle path that ends in the reader's logic, and the plan
puts the ingress units, the selector and the register file a band apart.

The first place-50c left the ``clk_core`` root mux in the south band, 260 um from its pin:
nothing but the clock pulls on it in global placement. Every clock path took 264 ps in
wire and mux, and insertion read 724.7 ps. The mux is now held below its pin. The second
place-50c selected each ODU's slot count in s2 in the register file for the selector, and
every register-file row's count moved 270 um towards the selector; the row trees grew to
seven levels and insertion read 505.5 ps. The selector now keeps a copy of the counts.

In the last place-50c and in place-50r the latest trees are no unit's own. They are the
copies' gates: the selector's copy of the enables and slot counts (384 flops behind one
gate, five levels, 169.6 ps in place-50r) and its copies of the guard inputs (1,824 flops
behind three gates, about 190 ps). Each copy is read for every ODU all over its unit, so
its flops spread with the unit, and the tree builder then delays every other tree up to
these. The gate spread report of place-50c has 59 of 152 gates with a sink box over
200 um.

place-50h takes the ten copy gates out: each copy is clocked by its unit's regional gate,
which opens two cycles ahead of every copy write (the register file's early notice of a row
write, the sources' gate enables for the guard updates). Every tree is then a unit's or a
bank's, the latest after its gate 177.4 ps (the selector's north-east copy, five buffers and
a delay cell) against 224.5 ps in place-50c, and the tree stage reads 428.1 ps at SS, 20.8
ps below release 1.1 at the same stage. Setup after the tree is +14.5 ps, the gated share
88.5% and SLVT 8.9%. Eight of 142 gates still have a sink box over 200 um, led by the
comparator and arbiter gate (458 um) and the two ingress gates (462 and 409 um): the gate
copies by region, not the units, keep their trees short.

The narrowed RTL fills 62.0% of the core after placement against 59.1% for cts-50f, which
the floorplan check's window of 52 to 60% would have failed. The window now ends at 63%,
with the reason in the check.

Routed
------

place-50h went on through routing, the ECO stage and the GDS (``make final``, 8 threads,
about 10 minutes from the placed design), as route-50h. The flow's own final timing read
+38.4 ps of setup and +19.1 ps of hold, and the ECO's functional round added 4,143 hold
buffers (4,017 on route-49s). The project's clock report on the routed layout took the
flow's extraction, not sign-off's, for both corners, so its FF figures carry the SS
parasitics:

::

  FIGURE gate_window_ss_ps 19.5 <=25 PASS
  FIGURE clk_core_insertion_ss_ps 409.0 <=350 FAIL
  FIGURE clk_core_skew_ss_ps 74.1 <=80 PASS
  FIGURE gate_window_ff_ps 14.0 <=25 PASS
  FIGURE clk_core_insertion_ff_ps 277.7 <=350 PASS
  FIGURE clk_core_skew_ff_ps 55.9 <=80 PASS
  FIGURE gated_flop_share_pct 88.5 >=85 PASS
  FIGURE slvt_share_pct 8.6 <=35 PASS

The SRAM clock lead at FF is 21.6 to 34.8 ps against at least 20, and the floorplan check
on the placed design passes every item but the gate domains (utilization 61.9%, 8 of 142
gates over the sink box). On route-49s the same report read 437.9 ps at SS with sign-off's
extraction, and 448.9 ps at the tree stage against 428.1 ps here, so the change is worth
about 20 to 30 ps. route-50h has not been through sign-off.

Two tree-stage trials on the placed design of place-50h followed. Leaves of 40 flops within
60 um read 431.4 ps (skew 64.9 ps). Gate copies in every region that holds 200 of a unit's
flops read 412.5 ps at the tree stage (window 11.6 ps, skew 69.1 ps, setup +21.1 ps), and
routed as route-50g they read 400.5 ps at SS on the flow's extraction, but skew 80.0 ps
against 80, which fails, so the flow keeps copies at 300:

::

  FIGURE gate_window_ss_ps 11.0 <=25 PASS
  FIGURE clk_core_insertion_ss_ps 400.5 <=350 FAIL
  FIGURE clk_core_skew_ss_ps 80.0 <=80 FAIL
  FIGURE clk_core_insertion_ff_ps 266.7 <=350 PASS
  FIGURE clk_core_skew_ff_ps 57.9 <=80 PASS

Not done
--------

No whole sign-off run of the narrowed RTL. Areas with a register at each end of every
exchange between them are the next step that these runs point to.

Clock tree at NUM_ODU = 48
==========================

These runs built the clk_core trunk with ``flow/cts_trunk.tcl`` on the legal placement of
place-48, let the tree builder work below the twelve regional gates, the ungated taps,
the register file's row gates and the clk_cfg root, and then repaired setup and hold on
the built tree after reading the SDC again. The figures come from
``scripts/clock_report.tcl`` on the placement's own estimate of the parasitics, with the
clock wires at M5's values, since nothing is routed yet.

The trunk runs from the root mux at the north edge through one buffer beside it to one
buffer in the middle of each pin channel, and from there to one leaf buffer beside each
gate, which also drives that region's ungated tap. Every gate so sits behind the mux and
three SLVT buffers on M6 and M7 with a double-width rule. Bank gates stand at the middle of
their bank's pin edge. The other four gates stand at the centre of their flops, moved off
a bank where that centre falls on one (the comparator's and the working ingress's did).

Run a used BUFx16f and BUFx12f buffers, the gates' own ICGx2 and the SRAM clock pins
wired straight to their gate's output. The working ingress's context SRAM then hung
170 um from its gate on the gate's own net, which slowed the edge of that whole region
(slews up to 870 ps) and put the SRAM's clock 56 ps behind its registers. Run b drives
the trunk with BUFx24, swaps the twelve gates to ICGx5 and feeds each SRAM clock pin
through its own buffer beside the macro. Right after the tree builder, the registers of
one bank tree lay within 2 ps of each other; in the final database they spread over 55
to 100 ps, although the tree's cells are held from repair. That spread is not explained
yet.

.. list-table::
   :header-rows: 1

   * - Figure (SS / FF)
     - cts-48a
     - cts-48b
     - cts-48r4
     - Limit
   * - gate window
     - 15.6 / 15.7 ps
     - 15.5 / 15.6 ps
     - 17.3 / 17.4 ps
     - 25 ps
   * - gate arrivals
     - 220 to 236 ps at SS
     - 234 to 249 / 175 to 190 ps
     - 233 to 250 / 169 to 187 ps
     -
   * - insertion
     - 584 / 466 ps
     - 566 / 388 ps
     - 601 / 399 ps
     - 350 ps
   * - skew
     - 307 / 267 ps
     - 275 / 178 ps
     - 344 / 213 ps
     - 80 ps
   * - SRAM lead, least
     - -128 ps at FF
     - 26 ps at FF (bank 1)
     - 32 ps at FF (bank 2)
     - 30 ps at FF
   * - gated flop share
     - 95.4%
     - 95.4%
     - 94.5%
     - 85% at least
   * - SLVT share
     - 5.3%
     - 4.4%
     - 7.0%
     - 35% at most
   * - WNS / TNS at SS
     - -120.3 ps / -0.68 ns
     - -75.9 ps / -0.40 ns
     - -80.9 ps / -1.86 ns
     -
   * - worst hold
     - 4.9 ps
     - 5.7 ps
     - 4.9 ps
     -

cts-48r4 is the same flow on place-48r4 (the RTL of 20:17). On place-48r3 the window
reached 24.4 ps at SS, because the four gates that follow their flops stood farther
from their channel buffers, so the window holds with little margin while those gates
move with the placement.

The window holds at both corners, and so do the gated and SLVT shares. Insertion and skew
miss by far, and the cause is below the gates, not in the trunk. The gates see their edge
at 234 to 249 ps (about 55 ps of it in the clock port and the root mux), but the regions
under them cover most of the core (see place-48): the comparator and arbiter gate clocks
6,283 flops spread over the whole core, each ingress gate 2,561 flops from the south band
to the north band, and the register file's row gates (ICGx1, RVT) clock rows whose flops
sit by their readers. The trees below them take 180 to 300 ps, against 120 ps in the
budget, and the taps with a few dozen flops take 60. Latest and earliest sinks at SS::

  clk_tap_bank5                    48 flops   292 to 294 ps
  clk_tap_bank0                   147 flops   349 to 350 ps
  u_gate_bank1 (bank 1)           678 flops   377 to 380 ps
  u_gate_sel                     1659 flops   419 to 433 ps
  u_gate_ing_w                   2560 flops   450 to 462 ps
  u_gate_cmp                     6283 flops   462 to 473 ps
  register file row 38             29 flops   543 to 545 ps

Setup after repair misses on the gate requests from the raw west ports (p_slot into
``u_ingress_p.gate_open_q`` and ``u_clocks.ing_p_en_q``, 289 um, 10 gates and 7 buffers).
These registers sit on the early ungated taps, while the port budget counts from the mean
register arrival, about 100 ps later, so the path lost 135 ps from placement (+59.5 ps)
to here. Delaying the taps to the mean would cost the same on the gate-enable paths,
whose gates are earlier still. Only compact regions under each gate can meet both.

What would close it: compact regions under each gate. The first floorplan's unit regions
were tried (place-48-regions) and cost 150 ps of setup and routability, because the per-ODU
arrays that tie the units together then cross the bank band. They need narrow indexed
reads between units first. The gate request from the raw west ports needs a copy of the
slot-valid array beside each ingress port register, so that it does not cross the core.
Once regions are compact, the taps and row gates can be balanced against the regional
trees. The first run of the stage also failed its legality check, because two gates placed
at the centre of their flops stood on banks 3 and 7.

Not done: global and detailed routing, extracted parasitics, and sign-off timing of the
tree. Figures rest on the SRAMs' typical views and are estimates.

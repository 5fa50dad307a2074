Placement at NUM_ODU = 48
=========================

The first placement at 48 contexts ran from the new synthesis (91,632 cells, 22,217
registers, 13,655 um2 of cells) through global placement, the scan chains, repair and
detailed placement, with both corners loaded and 8 threads. The outline came out at
223.3 x 313.2 um (1.40:1) with the same script as before, so the pin channels are 35.2 um
wide, not the 24 um of the plan, because the bank band is fixed and the width follows
from the aspect ratio. The RTL was commit bcfd2f4 with the per-region reset copies and the
register file, comparator and selector changes still in the working tree.

Global placement alone missed by 410 ps. The worst paths ran from the working ingress's
window registers into its gate request and from the comparator's state register to
itself, with up to 42% of their delay in wire (nets of several hundred loads, not yet
buffered). Placement repair takes these away: ``repair_design`` buffers the long nets and
the scan enable, ``repair_timing`` repairs setup on the same placement, and detailed
placement then legalizes both. Setup is met at SS with ideal clocks.

The first detailed placement failed its legality check (DPL-0033), because the taps and
end caps of the two pin channels stood under the channels' partial keep-outs. The
keep-outs now hold the channel density during global placement only and are taken away
ahead of repair. The floorplan check holds a legal placement to the same 60% by the
measured channel density instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Repaired and legal
   * - WNS at SS, ideal clocks
     - -409.9 ps
     - +51.8 ps
   * - TNS
     - -53.5 ns
     - 0
   * - worst hold (ideal clocks)
     - -5.7 ps
     - -5.2 ps
   * - cells (no taps)
     - 103,446
     - 103,011
   * - cell area
     - 16,208 um2
     - 16,226 um2
   * - utilization (cells, taps, macros)
     -
     - 56.9%
   * - channel A / B density
     - 27.3% / 28.2%
     - 27.8% / 28.9%

Worst paths by unit
-------------------

At SS after repair, the worst late path of each unit (logic depth in gates and buffers,
wire as a share of the path's delay)::

  unit         slack  start                              end                                gates bufs wire    um
  u_ingress_w   51.8  u_ingress_w.u_ctx.u_ram.u_macro/clk u_ingress_w.u_ctx.c2_data[52]       20    0   2%  30.4
  u_clocks      56.4  w_slot[0]                          u_clocks.ing_w_en_q                   8    4  10% 213.8
  u_ingress_p   59.5  p_slot[1]                          u_ingress_p.gate_open_q               9    5  11% 290.1
  u_cmp         65.7  u_cmp.odu_index[3]                 u_cmp.rounds_old[0]                   9    4  28% 369.5
  u_sel         75.1  u_sel.load_in_low[9]               u_sel.load_r[1]                       7    2  31% 304.9
  ports         77.8  u_sel.eg_rsp_data[45]              eg_rsp_data[45]                       1    1  33% 124.6
  u_regs        86.2  u_regs.addr_q[0]                   u_regs.odu_word_q[0]                 13    3  27% 344.5
  u_arb         98.9  u_arb.s2_filt[2]                   u_arb.s3_hit[3]                      24    2   7%  44.8

The context read (SRAM access and 20 gates in C1) is logic-bound. The gate requests from
the raw west ports run 210 to 290 um into the enable flops, because the slot-valid lookup
sits with the register file. The comparator, selector and register file paths cross the
core with about 30% of their delay in wire. The east response registers stand 125 um
from their pins, pulled inwards by the eight-way read return.

Channels and congestion
-----------------------

Both channels hold 28 to 29% cells over the band (R9 asked for about 40% at 24 um). The
router's trial route of the placed design reports that it will route; its tightest spot,
at (176, 232) um on bank 6's pin edge, asks for 117% of what detailed routing fills with
ease, and no area asks for over 100%. OpenROAD's global route of the same DEF gives this
usage over the band:

.. list-table::
   :header-rows: 1

   * - Region
     - Mean
     - 90th percentile
     - Gcells at 90% or more
   * - channel A
     - 72.8%
     - 86.1%
     - 2.9%
   * - channel B
     - 78.7%
     - 91.7%
     - 12.2%
   * - whole core
     - 70.9%
     - 91.2%
     - 10.5%

Units do not stay where the plan puts them. The working ingress has most of its
registers in the south band, the arbiter sits in the south-east with the register file,
the selector in the north-east, and the comparator spreads over the whole core, since the
per-ODU arrays tie these units together more than their pins do. Only registers keep
their unit's name in the flat netlist, so region constraints would leave about 8,300 um2
of logic outside them. The clock tree run (cts-48b) shows what this costs.

Later RTL
---------

The RTL changed three times during these runs (commit 9fd7c4c with the per-region reset
copies, then working-tree changes to the comparator, context pipeline, ingress and
selector), and make took each change from synthesis. The same flow gave:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Outline (um)
     - WNS / TNS at SS
     - Worst unit and path
     - Channels A / B
   * - place-48
     - bcfd2f4, 19:17
     - 223.3 x 313.2
     - +51.8 ps / 0
     - u_ingress_w, context read, 20 gates
     - 27.8% / 28.9%
   * - place-48r2
     - 9fd7c4c, 20:06
     - 226.8 x 317.5
     - +31.4 ps / 0
     - u_sel, ``s2_high`` to ``s3_round``, 14 gates, 38% wire
     - 27.6% / 29.9%
   * - place-48r3
     - 9fd7c4c, 20:11
     - 227.2 x 317.5
     - -24.7 ps / -26 ps
     - u_sel, ``reader_n`` to ``guard_q``, 21 gates, 12% wire
     - 27.0% / 29.2%
   * - place-48r4
     - 9fd7c4c, 20:17
     - 226.8 x 317.5
     - -83.4 ps / -267 ps
     - u_regs, ``addr_q`` to ``w1_map_q``, 12 gates, 34% wire, 527 um
     - 30.5% / 31.6%

The selector's new guard (``reader_n`` and the ingress word numbers into ``guard_q``) is
logic-bound at 21 to 25 gates with almost no wire, and the register file's map check
runs 480 to 530 um across the core with a third of its delay in wire, depending on where
the placer puts the register file. Every placement still routes in the trial route
(tightest spot 107 to 109%, 1% of the die over 100%). The congestion map of place-48r4
was not finished: OpenROAD's own global route was still working after 17 minutes and was
stopped, so the map now bounds its rounds.

The picture ``placed.png`` shows place-48r4: the eight banks in two rows across the
middle, the two context SRAMs at the west ends of the north and south bands, and the
cells of every unit spread over both bands and the channels.

The early sign-off run on the place-48 layout passed its five checks (SIGNOFF PARTIAL,
94,026 timed endpoints) in 828 s, 825 of them in the two modes' timing audits. The
equivalence check proved the repaired netlist equal to the RTL in 80 s, the scan shift
check passed all 16 chains (15 of 1,463 to 1,476 flops and the 83 clk_cfg flops), and
scan_en reaches its 22,210 scan flops through a tree of 1,391 buffers.

Unit areas along the data flow on the current RTL: place-49u and cts-49u
========================================================================

Insertion cannot close while the units' flops spread over the core (run record "Clock
domains at their cause"). The RTL is being changed so that no unit reads another unit's
per-ODU state whole, and these runs try the floorplan meant for that netlist on the
current RTL, which still has the whole reads. Every unit is held to an area of the
specification's section "Unit areas" during global placement (flow/unit_areas.tcl), and
the tree stage has a trunk that put each unit gate at the centre of its flops and padded
the early gates into the window (the trunk of the flow keeps only the padding). Both
were run from synthesis with 8 threads. Synthesis took about a minute, global placement
3 min 29 s, repair 1 min 31 s, detailed placement 13 s and the placement report about a
minute. The tree stage took 2 min 18 s.

Areas
-----

Labelling took 12 rounds and left 20 of 112,161 cells in no unit. Global placement
reported the area of each unit against the room of its area:

::

  sncp areas: area         box (um)                          cells      um2  um2 @80   util     free    @80
  sncp areas: u_ingress_w      2.2   247.8    87.3   321.8   15754     2416     3311  42.8%     5651  58.6%
  sncp areas: u_arb           89.3   247.8   208.8   321.8   17932     2864     4590  32.4%     8834  52.0%
  sncp areas: u_sel          210.8    89.6   229.8   271.8   11778     1747     2698  51.9%     3369  80.1%
  sncp areas: u_ingress_p      2.2     2.2    85.3    73.6   15659     2414     3308  45.6%     5290  62.5%
  sncp areas: u_regs          87.3     2.2   141.7    73.6    8948     1799     2382  46.5%     3867  61.6%
  sncp areas: u_cmp          143.7     2.2   229.8    73.6   17469     2621     3988  42.9%     6112  65.3%

The bank areas hold 441 to 511 um2 each, 31 to 36% of their room. A first try, with the
clk_core root mux free, left the mux in the gap east of the arbiter's area, 84 um from its
pin, and the trunk reached every gate 20 to 90 ps later; the mux is now held below the pin.

Gate spread
-----------

``make gate-spread`` on the placed design, against the same report on the placed design of
release 1.1 (width and height of the sink box together, um):

.. list-table::
   :header-rows: 1

   * - Gate
     - Release 1.1
     - place-49u
   * - ``ing_w``
     - 478
     - 154
   * - ``ing_p``
     - 508
     - 153
   * - ``cmp`` (comparator and arbiter)
     - 463
     - 444, of which the arbiter 182 and the comparator 152
   * - ``sel``
     - 312
     - 199
   * - ``bank0`` to ``bank7``
     - 126 to 255
     - 89 to 120
   * - register file rows
     - up to 187
     - up to 105

The floorplan check now fails gate_spread on one gate of 142 against nine, the shared
comparator and arbiter gate, whose two areas lie in two bands. The tree stage gives the
comparator a copy of its own, and the two trees there span 182 and 152 um. The same check
fails utilization at 61.0% against at most 60%, because repair put in 14,311 buffers on
the long paths between the areas, against 3,527 in release 1.1.

Timing
------

The placement's estimate at SS is -599.2 ps of setup (TNS -66.8 ns) and -5.0 ps of hold,
against +29.3 ps and -5.2 ps for release 1.1. The worst paths, traced through the units
whose cells they pass, are the whole reads that the RTL change removes:

.. list-table::
   :header-rows: 1

   * - Read
     - Units crossed
     - Worst slack (ps)
   * - copy guard, every ODU's word number of both sides into ``u_sel.guard_q``
     - selector, both ingress units
     - -599.2
   * - comparator's ODU index into the arbiter's per-ODU state (``u_arb.s1_sel``)
     - comparator, arbiter, across the bank band
     - -391.7
   * - register read-back into ``u_regs.odu_word_q``
     - register file, arbiter, protect ingress
     - -391.3
   * - comparator's reader snapshot (``u_cmp.reader_n``)
     - comparator, selector, working ingress, arbiter
     - -379.2
   * - window check (``i2_other_next``, ``i2_ahead``)
     - working and protect ingress
     - -370.3
   * - ingress gate request through the arbiter's roles (``gate_open_q``)
     - protect ingress, arbiter
     - -365.3

The second row comes from the floorplan itself: the comparator and arbiter share one
gate but stand in two bands, and the index crosses the bank band to the arbiter's arrays.
It needs a register at each end, or the two units side by side.

Tree stage
----------

Cts-49u is the tree built on place-49u, on the placement's estimate of the wires
(``make cts-clock-report``), against cts-49a, the tree stage of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure, SS / FF
     - cts-49a
     - cts-49u
     - Limit
   * - gates reached by the trunk (ps)
     - 203.9 to 219.7 / -
     - 252.5 to 267.3 / 181.0 to 201.1
     -
   * - gate window (ps)
     - 16.7 / 16.2
     - 14.8 / 20.2
     - 25
   * - insertion (ps)
     - 448.9 / 308.7
     - 411.9 / 293.0
     - 350
   * - skew (ps)
     - 67.3 / 60.5
     - 72.8 / 54.1
     - 80
   * - setup after the tree step (ps)
     - 28.5
     - -532.0
     -

The trunk put 14 pad buffers in front of 11 early gates (three at the arbiter's gate, about
60 um from the root) and the window held at both corners. The unit trees
are now short, and the latest tree before balance is a register-file row gate
(``g_odu_row[42]``, 411.0 ps), whose rows stand in the register file's area but hang on a
tap beside the comparator's gate copy. Insertion fell by 37 ps at SS, still 62 ps over.
What remains is the trunk itself: it reaches the gates 33 to 48 ps later than in cts-49a,
because the root buffer now drives four runs (two of them to the south band gates, about
340 um away) and the arbiter's and working ingress gates, near the root, take pad buffers
up to the latest one. The trunk-only estimate before the pads read 233.5 to 248.4 ps at the
bank gates and 266.5 ps at the protect ingress gate, against 208 ps that the budget leaves
the pin, root mux and trunk. The SRAM lead of bank 4 at FF came out at 19.0 ps against at
least 20, which was not looked into.

Not checked
-----------

* The runs stop at the tree stage and were not routed.
* The areas are sized for 80 ODUs from the 48-ODU netlist, and no 80-ODU netlist was
  placed.
* The RTL with the narrowed reads was not placed.

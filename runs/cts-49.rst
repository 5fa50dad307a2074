Clock domains at their cause: counts, pin registers and unit areas
==================================================================

Route-48r missed the clock tree's insertion (483.5 ps at SS) and skew (92.6 and 85.4 ps)
because the protect ingress tree took six levels and 226 ps below its gate to the unit's
position counts, which the placer had pulled into the east strip. These runs look for
the change that sent the counts east and try three fixes at that cause, each judged at
global placement or at the tree stage (``make cts-clock-report``, the placement's
estimate of the wires, 8 threads unless named). Figures on sign-off's extraction follow
in the records of the routed layout.

Which change sent the counts east
---------------------------------

We counted the flops of each ingress unit east of x = 195 um after global placement.
Route-48r's own placement gives the same picture as its final layout. Run place-49p is
commit 8db96e5 (route-48r) with the pin registers left free during global placement, and
nothing else changed:

.. list-table:: Ingress flops in the east strip after global placement
   :header-rows: 1

   * - Run
     - Change
     - ``u_ingress_p``, all / ``r_q`` / ``n_q``
     - ``u_ingress_w``, all / ``r_q`` / ``n_q``
   * - route-48r
     - as built
     - 937 / 288 / 520
     - 896 / 288 / 470
   * - place-49p
     - pin registers free in global placement
     - 195 / 0 / 0
     - 35 / 0 / 0
   * - place-49q
     - reader load chosen in the ingress units (aac04e0), pin registers held
     - 855 / 0 / 259
     - 275 / 0 / 249
   * - cts-49g
     - 503 pin registers held, those behind gates too (0716f07 on 8db96e5)
     - 558 / 19 / 305
     - 404 / 0 / 278
   * - cts-49a
     - both changes (6c0343e)
     - 796 / 28 / 204
     - 258 / 36 / 198

So holding the 443 buffered pin registers at their pins (da3824f, first built in
route-48p) is what sent the counts east. With the east port registers fixed at the east
edge from the start, the selector's response and request logic settle beside them, and
the selector reads every ODU's round, rank and word number of both sides twice: once to
load a reader and once for the copy guard. The counts follow. Before da3824f the placer
was free to draw the east registers inward, and the counts stayed west.

Three fixes at the cause
------------------------

1. **The reader load chosen where the counts live** (commit aac04e0). Each ingress unit
   picks the loaded ODU's round, rank and word number and registers it on the ungated
   clock at the selector's load edge, so only 29 bits cross the core. The reader loads
   exactly the same values in the same cycle, and the bench passed all 17 runs with
   egress latency 7. The round counts left the east strip (288 to 0), and a third of the
   word numbers stay there, since the copy guard still compares every ODU's word number
   of both sides with the reader's, every cycle.
2. **Every pin register held at its pin** (commit 0716f07). The 60 port registers behind a
   reset gate or the register port's request logic are now held with the 443 others, so
   the west valid bits and the defect status no longer drift 42 to 141 um into the core.
   That anchors both ingress units at their west pins, and the protect unit's east flops
   fell from 937 to 558.
3. **Placement areas for the ingress units** (cts-49b, not committed). Every cell was given
   the unit of its registers or the majority of its neighbours on nets of up to 40 pins
   (all but 0 of 112,000 cells in six rounds), and the two ingress units were held to the
   west ends of the north and south bands (15,800 cells each) during global placement.

.. list-table:: Tree stage, estimate of the wires, SS / FF (ps)
   :header-rows: 1

   * - Figure
     - route-48r
     - cts-49g
     - cts-49a
     - cts-49b
     - Limit
   * - insertion
     - 484.0 / 335.5
     - 444.4 / 310.4
     - 448.9 / 308.7
     - 452.6 / 315.0
     - 350
   * - skew, SRAM clock pins included
     - 76.4 / 77.3
     - 82.6 / 79.4
     - 67.3 / 60.5
     - 67.3 / 62.7
     - 80
   * - gate window
     - 18.7 / 16.0
     - 18.6 / 17.8
     - 16.7 / 16.2
     - 21.9 / 20.7
     - 25
   * - latest tree before balance
     - ``ing_p`` 483.0
     - ``cmp`` 446.7
     - ``ing_p`` 448.0
     - ``bank1`` 452.7
     -
   * - delay cells of the balance
     - 794
     - 899
     - 626
     - 701
     -
   * - setup after the tree step
     - 20.7
     - 2.5
     - 28.5
     - -260.3
     -

Cts-49a also has the SRAM lead of the specification's derivation (at least 20 ps at FF,
commit 7ac82a2), which takes the skew from 82.6 to 67.3 ps at SS. Its leads at FF were
22.3 to 35.7 ps.

Every fix moved the latest tree but none brought it under about 445 ps. In cts-49a the
protect ingress (448.0 ps before balance), comparator (443.6) and working ingress (417.4)
trees came first and the register file's rows next (about 400 ps). The ingress areas of
cts-49b did make those trees compact, but the bank 1 tree (452.7 ps, its sinks over
145 by 263 um) and the register file's rows (up to 437 ps) took their place, and the
window check between the two ingress units, now 250 um apart, ran 1,566 um of wire and
missed setup by 441 ps after repair. The gate spread report shows why
(``make gate-spread``, placed design of cts-49a):

::

  gate                                  sinks  sink box (um)          farthest
  u_clocks.u_gate_ing_p.g_slvt.u_icg     2629   13   28 -  228  321    355.5
  u_clocks.u_gate_ing_w.g_slvt.u_icg     2629    9   54 -  220  321    338.7
  u_clocks.u_gate_cmp.g_slvt.u_icg       6272   30    3 -  204  292    262.4
  u_clocks.u_gate_bank7.g_slvt.u_icg      679  104   94 -  193  260    234.1
  u_clocks.u_gate_sel.g_slvt.u_icg       1679   91  134 -  229  308    231.2

Nine of the 142 gates have sinks over more than 200 um (box width and height together),
and 56, most of them register-file rows, a sink more than 100 um from the gate at the
tree stage. Each unit's per-ODU state is read whole across the core: the copy guard
reads both sides' word numbers of every ODU, each ingress unit the other's positions for
its window check, the ingress units the arbiter's per-ODU roles and boundaries, and the
arbiter, selector and ingress units the register file's rows. Wherever the placer puts a
unit, some of its registers go to their readers. Closing 350 ps needs those reads
narrowed to one ODU at a time, as the reader load now is, and then unit areas along the
data flow. That is an RTL change of the guard, the window check and the arbiter and
register-file interfaces, which this release does not make.

The floorplan check's new item fails on such a placement. On cts-49a's placed design,
with the item not yet listed as open, it printed::

  FAIL  gate_spread: 9 of 142 clock gates with sinks too far apart {u_clocks.u_gate_bank1
        (679 sinks, box 203 um, farthest 179 um)} {u_clocks.u_gate_bank3 (679 sinks, box
        207 um, farthest 185 um)} ...
  1 failed

Routed: route-49a and the shift round's hold cells
--------------------------------------------------

Cts-49a went on to a routed layout, route-49a, and sign-off's extraction of it (a
parasitics run of the sign-off command alone) gave the clock report::

  FIGURE gate_window_ss_ps 17.2 <=25 PASS
  FIGURE clk_core_insertion_ss_ps 437.9 <=350 FAIL
  FIGURE clk_core_skew_ss_ps 72.8 <=80 PASS
  FIGURE gate_window_ff_ps 16.4 <=25 PASS
  FIGURE clk_core_insertion_ff_ps 297.2 <=350 PASS
  FIGURE clk_core_skew_ff_ps 59.2 <=80 PASS

The SRAM leads at FF were 22.1 to 40.5 ps. Skew now meets its limit at both corners, with
7.2 ps to spare at SS, and insertion misses by 87.9 ps at SS.

Its final timing report read -104.1 ps of functional setup. The shift round of the ECO
stage had padded a shift-mode hold miss of -116.5 ps, from the register port's write data
register into the register file's ``wdata_q``, with seven buffers at ``wdata_q``'s data
input. The same input takes the reset copy ``rst_regs_q`` through the register write
logic, and the shift round, which times only the shift mode, could not see that this
functional path had 183 ps of slack::

  u_clocks.rst_regs_q/CLK        430.0
  _155724_/Y (AO32x1)           1080.0   data input mux of wdata_q[23]
  hold53998 ... hold54004       1359.4   seven hold buffers
  slack                         -104.1   (VIOLATED)

The func round now writes the ends within 300 ps of functional setup (18,567 of them),
and the shift round pads such an end's misses at the first load after the path's start
and leaves the end's own net alone (commit 64da943). Route-49b, the ECO and final stages
again on route-49a's routed database with that change, put 427 cells after the starts
(the register port's data and address registers) and ended at +6.9 ps of setup and
+19.9 ps of hold, both modes met.

Not checked
-----------

* Cts-49b was not routed, and its placement areas are not in the flow.
* The floorplan with the ingress units and comparator in the north band near the clock
  pin was not drawn, and no reviewer read it.
* The clock pin's driver was timed with both models on route-48r only (see the
  specification's trunk section); sign-off holds the constraints to the specification's
  ``BUFx2``.

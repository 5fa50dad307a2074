Spread of the gated units and copies of their gates at NUM_ODU = 48
==================================================================

These runs start from the placement of route-48g and run the flow's clock tree step
(``make cts``, 8 threads) and the clock report on the placement's estimate. The committed
tree (cts-48c3, with the trunk spacing of four) reads 460.4 ps of insertion at SS, 85.6 ps
of skew and a gate window of 17.0 ps, and routed it gave 483.1, 101.3 and 29.8 ps
(route-48f).

Where the flops of each gate sit
--------------------------------

We grouped the flops behind each unit gate by register in the placed database. Each unit
has a compact core and a few large register arrays that the placer pulls toward the units
that read them:

.. list-table:: Register arrays far from their unit (placement of route-48g)
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Centre (um)
     - Pulled toward
   * - ing_w, ing_p
     - ``n_q``, word number of each ODU
     - 768 each
     - 211 to 214, 172 (east strip)
     - the selector's reader (``w_n``, ``p_n``) and the other ingress unit
   * - ing_w, ing_p
     - ``i1_data``, ``i2_data``, ``wr_data``
     - 384 each
     - 14 to 32, 228 to 269
     - the bank queues over the first column
   * - ing_w, ing_p
     - ``r_q``
     - 288 each
     - 176 to 181, 278 to 289 (north-east)
     - the comparator's visit pipeline
   * - ing_p
     - ``u_ctx`` (context pipeline)
     - 425
     - 66, 116 (channel A)
     - its SRAM and the comparator
   * - cmp
     - ``u_arb`` per-ODU state (``debounce_q``, ``mismatch_q``, ``switch_q``, ``hit_q``, ``timer_q``)
     - about 2,300
     - 43 to 130, 16 to 21 (south band)
     - the register file and the selector's lookup
   * - cmp
     - ``u_cmp`` visit pipeline
     - about 400
     - 30 to 116, 275 to 294 (north band)
     - both ingress units
   * - sel
     - ``reader_n``
     - 768
     - 216, 165 (east strip)
     - the ingress word numbers
   * - sel
     - ``s4_bank`` to ``s6_pick``, ``rd_req_bank``
     - about 20
     - 99 to 162, 268 to 278 (north band)
     - the bank read ports

So the protect ingress gate alone clocks 240 flops in the south-west, 468 in the north-east
and 690 in the east half of the bank band. The bank trees reach just as far. Bank 1's
queue count ``u_bank1.count`` sits at (51, 265) in the north band, 150 um from its gate at
(37, 118), and bank 7's at (137, 270). The routed bank trees take 199 to 213 ps below
their gates, like the unit trees.

Balancing makes every tree as late as the latest one. On route-48f the latest sink is an
east output register, ``u_sel.eg_rsp_data[79]`` on the ungated tap beside bank 4, behind
seven delay cells (about 227 ps) that bring it up to the ingress trees. The trunk reaches
the gates at 232 to 262 ps of that, and the pin, port buffer and root mux take 66.7 ps.

Copies of the unit gates
------------------------

``flow/cts_trunk.tcl`` can give each unit gate a copy in each region of the core (thirds
of the north and south bands, the two pin channels, the east strip) that holds at least
``SNCP_GATE_COPY_FLOPS`` of its flops. A copy takes the same ENA and SE nets, and the clock
report finds each copy by its region suffix and counts it in the window.

At 100 flops the four unit gates became 21 (ing_w 6, ing_p 6, cmp 5, sel 3), 29 gates in
all. Cts-48c1 hung them on the trunk's proximity groups as before, cts-48c2 gave each region
one group buffer::

  sncp trunk: gate ing_w_north_middle at  127.2  280.9, clock 267.2 ps
  sncp trunk: gate ing_p_south_west at   29.5   45.5, clock 230.8 ps
  sncp balance: latest before balance u_regs.g_odu_row\[45\].u_gate.g_rvt.u_icg  455.0

.. list-table:: Tree stage, estimate, SS / FF (ps)
   :header-rows: 1

   * - Figure
     - c3 (committed)
     - c1 (copies)
     - c2 (copies, region groups)
     - Limit
   * - insertion
     - 460.4 / 320.7
     - 493.5 / 350.7
     - 499.0 / 348.9
     - 350
   * - skew
     - 85.6 / 71.4
     - 82.1 / 77.0
     - 95.6 / 82.2
     - 80
   * - gate window
     - 17.0 / 16.2
     - 51.1 / 47.8
     - 71.7 / 69.2
     - 25
   * - least context SRAM lead at FF
     - 30 or more
     - 26.1
     - 21.9
     - 30
   * - WNS / hold after repair
     - 18.7 / 15.9
     - 21.8 / 16.4
     - 18.2 / 16.3
     -
   * - delay cells
     - 489
     - 546
     - 463
     -

A copy shortens its own tree, but the trunk must now carry the clock to where the flops
are. Regions far from the channel buffers (north middle, north east, south east) saw the
edge 30 to 80 ps after the channel gates, because each channel buffer drove five to nine
branches of up to 180 um. The register file's rows, whose taps now hung on those late
branches, became the latest trees. Copies therefore stay off (``SNCP_GATE_COPY_FLOPS = 0``)
until the trunk reaches every region at one depth. On the trunk of three stages, with each
copy in the channel nearest its flops (cts-48c8, record "Clock trunk of three stages"),
the register file's rows became the latest trees instead, and insertion rose by 7 ps.

What would keep the flops near their gates
------------------------------------------

The arrays above are placed where their readers are, so a copy only moves their wire from
the tree to the trunk. The cause lies in how the clock domains are cut, and we would
change the RTL as follows:

- Put the two ingress units' word numbers (``n_q``, 1,536 flops) under a gate of their own
  in the east strip beside the selector's reader, opened by either unit's word write and
  by the core reset. They are read there, by the reader and by the other unit, and no
  longer stretch the ingress trees across the core.
- Put each bank's queue count and the selector's bank select stages (``s4_bank`` to
  ``s6_pick``) into the bank gates' domain, beside the read ports that they serve.

The ingress write data (``i1_data`` to ``wr_data``) and the comparator and arbiter state
need no RTL change. Keeping the write data pipeline in its unit's region at placement
(a new placement-stage hook) moves its wire to the bank queues, which register the word
again. The arbiter's state in the south band and the comparator's pipeline in the north
band are two clusters of one gate, which one copy of that gate serves once the trunk
reaches the south band at the depth of the channels.

Not checked: routing of the copies, the sign-off checks on a netlist with copied gates
(equivalence and structure), and the tree builder's settings with copies.
What the floorplan would need
-----------------------------

Even with compact trees, the present floorplan leaves little of the 350 ps. The clock pin
and root mux stand at the north edge above the seam between bank columns 1 and 2, which
stand back to back, so the trunk must run 64 um west or 44 um east in the north band before
it can turn south into a channel, and it needs a repeater for each 200 um run. On
route-48f the best gate (bank 1) sees the edge at 238 ps at SS: 66.7 ps to the root mux,
four trunk stages of 123 ps and 49 ps of wire. Three levels of tree and the gate then take
about 150 ps, which gives about 390 ps before any balance.

We would open a clock channel of about 12 um between bank columns 1 and 2, under the
clock pin, and narrow channels A and B to about 31 um to keep the outline (still above the
planned 24 um). The trunk then runs straight south from the root mux on M7, one buffer at
the middle of the band drives the two channels 52 um to either side and the south band
85 um below, and each region's group buffer is the third stage. That removes the run
repeaters (about 33 ps) and about 30 um of wire on every branch (about 5 ps), and gives
every region, the north and south bands included, the same depth, so copies of the unit
gates can stand where their flops are. With trees of three levels below each gate, the
budget's 350 ps at SS then holds with about 25 ps to spare. The seam is kept free today
only because the banks abut, so the change moves no pin and no macro orientation.

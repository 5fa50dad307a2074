Clock trunk and tree balance at NUM_ODU = 48
============================================

These runs start from the same legal placement as cts-48-study and run the flow's clock tree
step in one session, trunk, tree builder, legalization and post-tree step. The figures come
from ``scripts/clock_report.tcl`` on the placement's estimate of the parasitics (the clock
wire values of ``flow/clock_rc.tcl``), with 4 threads. WNS, TNS and hold are the step's own
report after repair, and hold is the worse of its two corners.

Where the skew came from
------------------------

The tree builder balances each tree on its own. Every tree was flat inside, within 2 to
18 ps, but the trees landed far apart. In cts-48s6 the ingress trees ended at 420 to 446 ps
and the comparator and selector trees at 398 to 416 ps. The bank trees ended at 342 to
387 ps, the register file's rows at 360 to 434 ps and the taps at 253 to 339 ps. So skew
was the distance between trees, and insertion was the ingress trees alone.

The ingress trees are long because their flops lie over the whole core. Of the 2,612 flops
behind the protect ingress gate, 380 sit in the north-west 58 by 81 um of the core and 252
in the south-east 58 by 81 um, so the tree reaches about 300 um from the gate. The tree
builder takes 170 to 188 ps for that, and none of its options helped (runs u1 to u3, the
tree step alone, latest ingress arrival):

=============================================  ==========
Tree builder setting                            Latest
=============================================  ==========
as committed (cluster 24, diameter 40)          429.0 ps
cluster 12, diameter 20                         433.9 ps
``-distance_between_buffers 50``                464.1 ps
``-max_slew 20``                                471.1 ps
=============================================  ==========

Trunk
-----

A trunk stage costs 25 to 35 ps at SS whatever it drives, and 100 um of estimated clock
wire costs only about 15 ps, so a repeater costs about as much wire delay as it saves. The
channel buffers were slow (48 ps) because each drove six branches of up to 127 um after a
run with a slow edge. In the new trunk a repeater halfway along each run sharpens that edge,
and the channel buffer then takes 33 ps. Each channel buffer drives one buffer for each
group of up to three neighbouring gates, and that buffer clocks its gates and their taps
directly, in place of one leaf buffer a gate. The gates now see the edge at 218 to 234 ps,
against 223 to 241 ps before::

  clk_core pin to root mux output             49.5
  root buffer (BUFx24)                        76.7
  west run repeater, input and output         99.3 / 134.1
  channel A buffer, input and output         148.2 / 181.1
  group buffers, output                      215.0 to 231.7
  gate CLK                                   218.3 to 233.8

Trunk-only trials (gate CLK arrival, SS): the groups without the repeaters gave 227 to
242 ps. Another repeater on the long comparator and selector branches gave 216 to 251 ps,
because those branches then had two more stages. Channel buffers that drive the gates
directly gave 199 to 227 ps, a window of 28 ps.

The register file's row gates hung on the taps, so the tree builder balanced their clock
pins against the taps' flops, one gate higher than their own rows. They now have a tap of
their own among them, one for each region that holds row gates. Their rows fell from 434 to
388 ps before balancing.

Balance between trees
---------------------

After the tree, ``flow/cts_post.tcl`` now delays each early tree up to the latest one. Each
tap, regional gate and row gate gets delay cells (HB1xp67, BUFx2 RVT, BUFx2 SLVT) until its
latest register is within 10 ps of an aim 8 ps short of the latest tree. A gate's tree takes
the cells after the gate, behind one BUFx12f, so that its SRAM moves with it and the gate
window stays. A tap or a row gate takes them ahead of its clock pin. Every early root gets
one cell a round and all are then timed again, which took seven rounds. A first version
timed each cell on its own, with a trial that it took back on overshoot, and the step took
ten minutes (v4).

Balancing roots left the registers between 400 and 452 ps, because the ingress trees spread
over 25 ps inside and one cell is 16 to 40 ps. The same rounds then run on every leaf buffer
below the clk_core roots, ahead of its input. Registers now lie between 422.7 and 450.7 ps.
A first version took the leaves of the clk_cfg tree too (v8).

An SRAM clock whose lead is larger than it needs adds to skew, since the macro pins count.
Cells go in ahead of its buffer, each timed and taken back if the lead at SS falls below
50 ps, which left 33 to 41 ps at FF. A context SRAM is clocked through about 200 um of wire,
which does not speed up at FF as the cells do. At 47 ps of lead at SS it kept only 29.7 ps
at FF (v5), so it keeps 8 ps more. Two strong SLVT buffers (BUFx4f, BUFx12f) give finer
steps there.

Setup improved with the balance, from -66.4 ps WNS and -1.58 ns TNS (v1) to -10.0 ps and
-28.2 ps. The taps, which hold the gate enable flops and the port registers, had clocked up
to 190 ps ahead of the gated registers. We did not trace which paths gained. The tap, SRAM
and balance buffers and the clock gates are now held from repair together with the tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - s6
     - v1
     - v3
     - v5
     - f3
     - Limit
   * - insertion SS / FF
     - 446.0 / 314.6
     - 449.4 / 308.6
     - 453.8 / 316.3
     - 456.4 / 316.0
     - 450.7 / 316.0
     - 350 ps
   * - skew SS / FF
     - 192.7 / 125.7
     - 199.2 / 131.8
     - 136.6 / 94.2
     - 86.7 / 69.3
     - 83.5 / 74.5
     - 80 ps
   * - gate window SS / FF
     - 17.9 / 16.9
     - 15.4 / 14.1
     - 15.4 / 14.1
     - 16.3 / 14.8
     - 16.2 / 14.8
     - 25 ps
   * - least SRAM lead at FF
     - 33.1
     - 33.0
     - 33.1
     - 29.7
     - 33.2
     - 30 ps
   * - worst hold after repair
     - 10.1
     - 4.3
     - 10.1
     - 10.0
     - 10.0
     - ps
   * - WNS / TNS at SS after repair
     - -61.8 / -190
     - -66.4 / -1580
     - 4.8 / 0
     - -3.6 / -8.6
     - -10.0 / -28.2
     - ps
   * - SLVT share
     - 10.4%
     - 7.7%
     - 7.5%
     - 7.7%
     - 8.2%
     - 35%
   * - step run time
     - 156 s
     - 131 s
     - 393 s
     - 275 s
     - 208 to 331 s
     -

S6 is the committed step. V1 has the new trunk and the row taps. V3 adds the balance of taps
and gate trees, and v5 adds the balance of each row gate and of the SRAM leads. F3 is the
proposed scripts, with leaf balance and timed SRAM cells, merged with the flow as it now
stands (buffers named apart from their nets, the clk_cfg root found behind its port
buffer). It gave the figures of v9 and f2 to the tenth, and so did the flow's own clock tree
step with these hooks (``do-4_1_cts``, 249 and 270 s). Its
698 delay cells left utilization at 57.9% (58.4% in s6), since repair added fewer cells. The
gated-flop share stayed at 94.5%. Run times vary with the load of the machine.

In f3 the earliest sinks are SRAM clock pins: the working context SRAM at 367.2 ps, bank 0
at 368.6 ps and bank 1 at 372.3 ps. Banks 0 and 1 sit 14 ps under the other bank trees,
where no cell was small enough. The latest sink is a selector flop at 450.7 ps. Its tree
was balanced to the aim in the session, but lands 4.4 ps after the protect ingress tree
(446.3 ps) in the clock report, so insertion rose by 4.7 ps over s6.

These did not help:

- v6: the context SRAM's first buffer at a tenth of the way from the ingress gate, not a
  quarter. The gate then drives less wire and insertion fell to 443.4 ps, but the context
  SRAM leads at FF fell to 27.2 and 23.6 ps.
- v10: BUFx4f and BUFx12f as the finest delay cells everywhere. Ahead of a leaf buffer they
  add about as much as a BUFx2, and skew rose to 88.1 ps.
- v11: those cells tried one by one, with a trial each, on roots still short of the aim.
  Skew rose to 100.1 ps and the step took 11.5 minutes.
- v12: the aim 12 ps short of the latest root. Insertion came back to 446.4 ps, but the
  early half of the working ingress tree was left under the aim, so its context SRAM
  could not be delayed, and skew rose to 97.9 ps.
- v13: each cell's expected delay set to the last measured mean, so that it may also fall.
  Cells then overshot the aim, and insertion rose to 463.5 ps and skew to 96.3 ps.
- w1 (tree step only): each of the four large gated trees split into quadrants, each
  behind a BUFx24 at its registers' centre, which the gate drives over unbuffered wire. The
  protect ingress tree ended at 498 to 572 ps instead of 421 to 429 ps.

What is left
------------

Insertion still misses by about 100 ps, since it is the protect ingress tree. The trunk
took 5 to 7 ps off the gates, and balancing can only add. Insertion needs the ingress flops
nearer their gate, which is a placement matter (place-48-regions showed what unit regions
cost as the RTL stands), or a copy of each ingress gate for each part of the core. Skew at
SS misses by 3.5 ps, set by the SRAM leads that FF needs.

Not checked: routing, extracted parasitics, the sign-off timing of the balanced trees
(clock slew, port register skew), the later stages on this tree, and a placement with the
new port buffers on the clock pins (this one predates them). The figures rest on
the SRAMs' typical views and are estimates.

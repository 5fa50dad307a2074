Clock estimate against sign-off's extraction at NUM_ODU = 48
===========================================================

We judge clock tree changes at the tree stage, on the placement's estimate of the wires,
so that estimate must agree with what sign-off extracts from the routed layout. The
comparison reads one routed database twice: route-48g (commit 38dd8ff, whose clock tree
is route-48f's) with sign-off's extraction of signoff-48g, and the same database with the
flow's estimate from placement and the clock wire values of ``flow/clock_rc.tcl``. Both
sessions time the functional SDC with propagated clocks at SS. Below a gate we compare
the latest register behind it, less the gate's own arrival.

.. list-table:: Arrivals at SS (ps), route-48g
   :header-rows: 1

   * - Gate
     - Gate CLK, sign-off
     - Gate CLK, estimate
     - Difference
     - Tree below, sign-off
     - Tree below, estimate
     - Difference
   * - bank0
     - 232.7
     - 233.4
     - -0.7
     - 206.9
     - 205.3
     - 1.6
   * - bank1
     - 238.3
     - 243.1
     - -4.8
     - 199.1
     - 196.5
     - 2.6
   * - bank3
     - 237.9
     - 242.8
     - -4.9
     - 201.6
     - 195.9
     - 5.7
   * - bank4
     - 254.9
     - 237.1
     - 17.8
     - 207.7
     - 206.7
     - 1.0
   * - bank6
     - 254.5
     - 237.5
     - 17.0
     - 211.2
     - 202.1
     - 9.1
   * - bank7
     - 259.7
     - 240.7
     - 19.0
     - 212.6
     - 207.2
     - 5.4
   * - cmp
     - 243.4
     - 250.2
     - -6.8
     - 201.1
     - 203.8
     - -2.7
   * - ing_p
     - 256.1
     - 237.1
     - 19.0
     - 222.1
     - 220.0
     - 2.1
   * - ing_w
     - 253.6
     - 236.4
     - 17.2
     - 216.3
     - 213.1
     - 3.2
   * - sel
     - 262.0
     - 242.6
     - 19.4
     - 217.0
     - 212.1
     - 4.9

The trees below the gates agree within 6 ps but for bank 6 (9 ps), and so does every gate
fed from channel A. The estimate reads insertion 460.1 ps and the window 17.0 ps, against
483.1 and 29.8 ps from sign-off, and the whole difference lies on the east half of the
trunk. Walking the trunk shows where it starts::

  pin                        sign-off   estimate
  clk_trunk_a_buf/A            162.6      164.1
  clk_trunk_b_buf/A            168.5      159.4
  clk_trunk_b_buf/Y            206.8      192.2
  clk_trunk_group_3_buf/A      222.5      204.9

The east run ``clk_trunk_b_run`` (97 um) carries 23.6 fF in sign-off's extraction, 18.2 fF
of it coupling to signal wires beside it (4.1 fF to one net alone), against about 16.6 fF
in the estimate. The west run of 108 um carries 15.1 fF. The slower edge at the channel B
buffer then costs it 5.5 ps more, and every gate behind channel B comes 17 to 19 ps late.
The estimate cannot know which signal wires the router lays beside a trunk net, and the
router prices trunk nets by the layers they are routed on, whatever ``set_wire_rc
-clock`` says, so ``flow/clock_rc.tcl`` cannot move the trunk figures. Its M5 values fit
the trees below the gates and stay.

Route-48h (commit 2d1cea2) kept the trunk's rule at twice the width and raised its spacing
to four times. The east lag grew to 22 to 25 ps, and the routed clock report read a
window of 33.7 ps, insertion of 495.5 ps and skew of 112.0 ps at SS (28.1, 343.7 and
92.3 ps at FF). The routed DEF shows why: every trunk segment is written as ``TAPER``, and
the router says so::

  [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written
  as taper, without the rule's spacing, since the cuts under them have to be as wide as
  the metal, or the layer's table of widths lacks theirs.
  [INFO DRT-9922] 1201 um of the wire of nets with a non-default rule are written as TAPER.

So the trunk has always been routed at minimum width and spacing on M6 and M7. Channel
B's run lies on M7 at x = 158.22 um for 95 um, with a rebuffered signal net on the tracks
at 158.16 and 158.29 um beside it for most of that length. The rule now sets four times
the spacing and leaves the width alone. The router keeps it (87 um of trunk wire left as
taper, at pins), and route-48i (commit of this record) shows the east lag gone:

.. list-table:: Route-48i, clock figures (ps)
   :header-rows: 1

   * - Figure
     - Tree stage, estimate (cts-48c4)
     - Routed, sign-off's extraction
     - route-48f, sign-off's extraction
     - Limit
   * - gate window SS / FF
     - 17.0 / 16.2
     - 11.6 / 11.0
     - 29.8 / 25.6
     - 25
   * - insertion SS / FF
     - 457.5 / 320.6
     - 457.2 / 321.3
     - 483.1 / 341.1
     - 350
   * - skew SS / FF
     - 82.9 / 70.8
     - 90.8 / 75.9
     - 101.3 / 91.2
     - 80
   * - gates at SS
     - 233.0 to 250.0
     - 226.8 to 238.5
     - 232.5 to 262.4
     -
   * - least SRAM lead at FF
     - 30 or more
     - 32.3
     - 32.4
     - 30

The channel buffers now see the edge at 158.3 ps (A) and 154.0 ps (B), and the estimate
reads every gate 3.5 to 11.9 ps later than sign-off does, the comparator's most. So the
estimate at the tree stage is now slightly pessimistic on the trunk and the window, and
within a ps on insertion, since the trees below the gates still agree. Skew reads 8 ps
better at the tree stage than routed, at SS, because the earliest sinks (SRAM clock pins
of bank 4 and 7) come earlier in the routed layout. The flow's final report on route-48i
reads +25.1 ps of setup and +17.3 ps of hold.

Not checked here: the FF corner stage by stage (sign-off's FF gate arrivals are 164.2 to
189.8 ps, with the same east lag of 17 to 19 ps), and crosstalk in timing, which sign-off
does not model either.

Clock trunk of three stages at NUM_ODU = 48
==========================================

These runs start from the placement of route-48g and change only the clock tree step.
Figures at the tree stage come from the clock report on the placement's estimate, and
routed figures from the clock report on sign-off's extraction.

Cause
-----

On route-48i the trunk reached bank 1's gate in four buffer stages (121.6 ps at SS) and
45 ps of wire. The group buffers were a fourth stage that only spread the clock over
10 to 45 um: each channel buffer in the middle of its channel drove one group buffer for
each group of up to three neighbouring gates. The comparator and selector gates stood
at the centre of their flops, 94 um south of channel A and 55 um east of channel B, so
their groups hung on branches of up to 173 um and saw the edge last (250.0 and 242.3 ps
on the estimate).

Fix
---

The channel buffer is gone. Each run repeater drives two group buffers on its channel's
run, one for the gates in each half of the channel, standing at the height of the middle
of those gates, and a group buffer clocks its gates and their taps. A unit gate now
stands in the pin channel nearest the centre of its flops (``into_channel`` in
``flow/cts_trunk.tcl``). The comparator's gate moves to (68.7, 78.7) and the selector's to
(173.0, 102.7), and the long wire to their flops is now their tree's.

A first version (cts-48c6) put both group buffers of a channel at its middle. Then the
north half of channel B drove four gates and five taps over branches of up to 70 um,
and the working ingress gate came last::

  sncp trunk: gate ing_w  at  143.5  215.9, clock 230.6 ps
  sncp balance: latest before balance u_clocks.u_gate_ing_w.g_slvt.u_icg   450.4

With each group buffer at the middle of its gates (cts-48c7) the gates see the edge at
205.4 to 224.4 ps before the trees load them, against 235.0 to 251.2 ps on cts-48c4, and
the latest trees before balance end at 433.0 ps (protect ingress) instead of 457.9 ps (a
register file row).

Results
-------

.. list-table:: Tree stage, estimate, SS / FF (ps)
   :header-rows: 1

   * - Figure
     - cts-48c4 (four stages)
     - cts-48c6
     - cts-48c7
     - Limit
   * - insertion
     - 457.5 / 320.6
     - 449.6 / 315.4
     - 433.6 / 299.7
     - 350
   * - skew
     - 82.9 / 70.8
     - 78.6 / 67.2
     - 78.7 / 66.1
     - 80
   * - gate window
     - 17.0 / 16.2
     - 15.9 / 16.5
     - 19.2 / 18.6
     - 25
   * - setup / hold after the step's repair
     - 21.9 / 16.7
     - 29.5 / 12.1
     - 21.5 / 16.2
     -
   * - delay cells
     - 407
     - 866
     - 415
     -

The window grew by 2 ps, because the south group buffers stand at the end of their runs
and see the edge about 10 ps after the north ones.

Route-48j takes cts-48c7 through global and detailed routing, the ECO and the GDS
(``make final``, 0 routing violations; flow report +15.4 ps of setup and +5.7 ps of hold).
On sign-off's extraction of each corner:

.. list-table:: Routed, sign-off's extraction, SS / FF (ps)
   :header-rows: 1

   * - Figure
     - route-48f
     - route-48i
     - route-48j
     - Limit
   * - insertion
     - 483.1 / 341.1
     - 457.2 / 321.3
     - 433.3 / 305.0
     - 350
   * - skew
     - 101.3 / 91.2
     - 90.8 / 75.9
     - 90.6 / 76.1
     - 80
   * - gate window
     - 29.8 / 25.6
     - 11.6 / 11.0
     - 17.1 / 15.6
     - 25
   * - least SRAM lead at FF
     - 32.4
     - 32.3
     - 32.0
     - 30

Insertion at SS on route-48j is within 0.3 ps of the tree stage's 433.6 ps and the window
within 2.1 ps. Skew reads 11.9 ps more routed than at the tree stage, because the SRAM
clock pins, the earliest sinks, come earlier in the routed layout than the registers.

A larger leaf cluster did not help (cts-48c5, 40 sinks within 60 um instead of 24 within
40 um, on the four-stage trunk): the latest tree before balance rose from 455.7 to
461.5 ps.

Copies of the unit gates, now placed in the nearest channel (cts-48c8, copies at 400
flops, ten unit gates), cut the ingress trees, but the register file's rows then ended
last (439.6 ps before balance), and insertion read 440.8 ps and the window 23.2 ps at SS,
against 433.6 and 19.2 ps without copies. Copies stay off.

Sign-off's slack and electrical checks on route-48j (``--only slack,electrical``) passed
every slack item of both modes at all three corners (setup +36.2 ps at SS in the
functional mode, least hold +8.3 ps). The slack check itself still fails, because the
pending list keeps a row ``sncp:slack`` under which nothing fails any more. Electrical
missed at one pin::

  fail slew/func/SS: 1 pins over; worst u_clocks.u_gate_cmp.g_slvt.u_icg/SE 0.3591 ns (at most 0.32)

The comparator gate now stands 198 um south of the scan enable buffer that placement made
for it where the placer had left it, and the ECO's slew repair hung a BUFx3 at the far
end. Every regional gate stood 77 to 240 um from its SE driver after the move, so
``flow/cts_trunk.tcl`` now puts a BUFx4f halfway to the driver of each gate that stands
more than 60 um from it. Route-48k (cts-48c9) has the same clock figures at the tree stage
(433.8 ps, 78.7 ps and 19.2 ps at SS), the gates' SE pins read 7 to 95 ps on the flow's
extraction, and the flow report gives +21.0 ps of setup and +12.3 ps of hold.

On sign-off's extraction route-48k reads a window of 20.4 ps at SS and 17.6 ps at FF,
insertion of 434.3 ps and 300.5 ps, skew of 89.5 ps and 68.9 ps, and at least 32.6 ps of
SRAM lead at FF. The gates see the edge at 193.6 to 214.0 ps at SS.

Sign-off's slack and electrical checks on route-48k (``--only slack,electrical``) pass
every item of both modes at all three corners: setup +23.7 ps at SS in the functional
mode, hold +18.5 ps at FF in the functional mode and +11.9 ps in all, and no slew,
capacitance or fanout miss. Both checks still report FAIL only because the pending list
keeps the rows ``sncp:slack`` and ``sncp:electrical``, under which nothing fails now::

  FAIL  electrical   13 of 14 items passed, 1912 s
        fail pending/*: nothing fails under the pending row sncp:electrical: remove the row
  FAIL  slack        42 of 43 items passed, 1916 s
        fail pending/*: nothing fails under the pending row sncp:slack: remove the row
  figures: period_ns=0.941 setup_slack_ns=0.023651 hold_slack_ns=0.01193

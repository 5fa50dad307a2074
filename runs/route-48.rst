Routing, ECO and the first sign-off runs at NUM_ODU = 48
=======================================================

These runs take the placed block through global routing with repair, detailed routing,
fill, the ECO stage and the GDS, with ``make final`` at 8 threads, and then run the
sign-off command on the result. The router is fast here: global routing with its repair
takes about two minutes and detailed routing under a minute, so a whole pass from the
clock tree to the GDS takes about ten. The sign-off run takes far longer, about 80
minutes to reach its timing audit and more than an hour in it.

First routes
------------

Route-48a stopped in the final report. Detailed routing left 38 violations after six
rounds, all where bank macros touch. The floorplan stood the two middle bank columns
back to back and the two bank rows on top of each other, and the snapping to the track
grid left their blockages 4 nm apart, so the router saw spacing faults on M1 to M4
between the macros and could not reach the pins at their corners::

  Violations left: 10 Metal Spacing on M4, 6 Short on M4, 4 Metal Spacing on M1, ...
  16 at ( 106.02 161.76 ): pins or wires hemmed in by obstructions or supply wires
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The columns now stand two sites apart and the rows 2.16 um apart, which costs each pin
channel 0.43 um. Route-48b routed with no violation and gave the first GDS. The merge
took both SRAMs, which have no layout, through the empty-GDS allowance of the flow
settings, as review item R13 asks.

Sign-off of route-48b
---------------------

The first whole ``signoff run`` read route-48b (commit 2db880d). It passed the lock,
design, bench (17 of 17), coverage, mutants, size, placement, grid, macros, routing,
antenna, DRC, LVS and corner checks. Seven checks could not read the netlist, because
the clock trunk and SRAM clock buffers took the names of the nets they drive, which a
netlist reader refuses::

  ERROR: Cannot add cell `\clk_sram_u_bank0_u_ram_u_macro' because a signal with the
  same name was already created

The same clash left 39 clock nets without parasitics. Timing missed by 38 ps of setup
at SS (the selector's guard, fed by the protect ingress's word numbers), 1 ps of hold
at FF, and 42 to 51 ps of hold in the shift mode, where the clock domains meet on
scan_clk and the synchronizers' inputs have no functional hold check. The root muxes saw
358 ps of slew from the unbuffered clock pins (limit 320), and five inputs met logic
straight from the pin. The run was stopped after 85 minutes in the audit of the timing
exceptions, so its clock, SDC and exception checks have no result.

Fixes
-----

* Pin registers (b681b69). The west ports fed the slot decode of the ingress gate request
  ahead of the first register, which the specification's port budget does not allow. On
  route-48b that path missed by 17 ps. With the words registered at the pins
  (route-48c), the flow's own report read +1.2 ps of setup and +7.2 ps of hold.
* Names (54cd146). Trunk and SRAM clock buffers end in ``_buf``.
* Port buffers and grid (103835d). Every input that met logic gets a buffer beside its
  pin, strong ones on the clock pins. The core grid's M5 straps stand 5.4 um apart
  instead of 10.8, which took the flow's worst drop from 5.2% to 2.5%.
* ECO (103835d). ``make eco`` repairs the routed database on extracted parasitics, in
  the functional mode and then for hold in the shift mode, each round followed by
  incremental routing. On route-48d the shift round took 38 ends from -74.2 ps to
  +10.2 ps. A first version padded every end below the margin and cost the east outputs
  67 ps of functional setup; now only ends that miss are padded.

Sign-off of route-48d (commit eae669e) passed every slack item, 42 of 42, both modes
and all three corners (setup +1.6 ps at SS, hold +8.1 ps at FF in the functional mode and
+1.2 ps at FF in shift), and the static drop was 1.83% on VDD and 1.91% on VSS (limit 3%).
It failed on the scan enable tree's slews (30 pins at up to 375 ps, limit 320), because
that net is held by case analysis in both modes and repair never saw it, and on
``scan_in[10]``, whose port buffer repair had taken out. It was stopped after 82 minutes
in the exception audit.

The ECO now frees the scan enable net for a slew repair, holds the port buffers from
repair and puts back any that are missing. Route-48f takes these fixes, the new clock
tree (runs record "Clock trunk and tree balance at NUM_ODU = 48") and the boundary power
limit, at commit 1090283.

Results
-------

Flow figures come from the flow's final report, one extraction for both corners. Clock
figures come from the project's clock report, on the flow's extraction for route-48d
and on sign-off's own extraction of each corner for route-48f.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-48b
     - route-48d
     - route-48f
   * - commit
     - 2db880d
     - 103835d
     - 1090283
   * - routing violations
     - 0
     - 0
     - 0
   * - setup, flow report
     - -30.5 ps
     - +3.4 ps
     - +35.2 ps
   * - hold, flow report
     - -
     - +4.5 ps
     - +7.4 ps
   * - setup at SS, sign-off
     - -38.2 ps
     - +1.6 ps
     - see signoff-48f
   * - worst static drop
     - 5.2% (flow)
     - 2.5% (flow), 1.91% (sign-off)
     - 2.6% (flow)
   * - clk_core insertion SS / FF
     - -
     - 487 / 345 ps
     - 483 / 341 ps
   * - clk_core skew SS / FF
     - -
     - 213 / 145 ps
     - 101 / 91 ps
   * - gate window SS / FF
     - -
     - 27.2 / 26.1 ps
     - 29.8 / 25.6 ps
   * - gated clk_core flops
     - -
     - 93.4%
     - 93.4%
   * - SLVT cells
     - -
     - 8.4%
     - 10.6%
   * - utilization of the core
     - -
     - 59.0%
     - 59.6%

On route-48f the scan shift simulation passes through all 16 chains (22,851 flops), the
reset X check passes on the RTL and on the final netlist, and the floorplan check passes
every item on the final DEF but the logic cell count (116,052 against 72,000). The SRAM
leads at FF are 32.4 to 46.8 ps (at least 30), which closes R16's FF hold at the macro
pins, and the twelve gates see the edge at 232.6 to 262.4 ps at SS and 164.2 to 189.8 ps
at FF (R15). The gated share counts the register file's row gates (R17).

Sign-off of route-48f
---------------------

Signoff-48f is the whole run on route-48f, from a clean clone of commit 1090283. It
passed lock, design, bench (17 of 17), coverage, mutants, size, equivalence, RTL,
structure, crossings, gate-level simulation, placement, macros, grid, routing, antenna,
DRC, LVS, corners, parasitics, power and IR. Setup is met in both modes at every corner
(+48.1 ps in the functional mode at SS) and the static drop is 1.82% on VDD and 1.90% on
VSS at 111 mW. It missed::

  fail hold/func/FF: -0.000196 ns, eg_req_slot[2] to u_sel.s1_slot[2]$_DFF_P_/D; 1 of 48108 endpoints
  fail hold/shift/FF: -0.00205 ns, eg_req_slot[2] to u_sel.s1_slot[2]$_DFF_P_/D; 2 of 48127 endpoints
  fail slew/func/SS: 2 pins over; worst rebuffer2115/A 0.3494 ns (at most 0.32),
       u_clocks.u_gate_bank5.g_slvt.u_icg/SE 0.3273 ns

The sdc, constrained, exceptions and clocks checks share one audit of the constraints,
which ran out of its 60-minute time-out at 350 of 532 ports, so these four were not
judged::

  ERROR sdc          0 of 1 items passed, 5779 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The configuration now sets a patience of 6. The record check found no recorded run, since
none has been made with ``--record``. The run was made with the pending list of the
placement stage, whose rows for checks that now pass (placement, grid, routing and the
others) each fail as a row with nothing under it, so its verdict is SIGNOFF FAIL. The
pending list now holds only the misses.

The ECO of commit 38dd8ff pads every functional end to 20 ps and repairs slew with a
margin of 20% with the test nets freed (route-48g, flow report +30.9 ps setup, +18.4 ps
hold). Its partial sign-off run (parasitics, slack, electrical, routing, antenna and
equivalence) passes every functional slack item (setup +34.2 ps at SS, hold +13.4 ps at
FF). Shift hold misses by 0.05 ps at FF on
``scan_in[12]`` to ``u_ingress_p.r_q[60]/SI``, the gate's test enable is mended, and the
349 ps slew on ``rebuffer2115/A`` stays: that wire runs 180 um from ``p_data[24]`` to its
pin register, and the ECO's slew repair did not take it up. The placer put 127 of the
protect stream's 137 pin registers north of the bank band, though its pins stand south
of it, so the specification's rule that pin registers stand at the pins holds only for
the working stream. Placing them by script beside their pins is the next step.

What is still open
------------------

Insertion at SS misses 350 ps by 133 ps and skew misses 80 ps by 21 ps, because the flops
behind each ingress gate lie over the whole core (the clock tree records say more). With
sign-off's extraction the gate window is 29.8 ps at SS, against 21.0 ps on the flow's
own extraction, since the east channel's gates come 20 to 25 ps later than the west's.
The pending list holds each miss with its figure.

===============================
Alturas-SNCP integration notes
===============================

Alturas-SNCP is the hitless SNC protection selector of one 100G slice, delivered to the
chip as one flat hard block in ASAP7 at 1.0625 GHz. The working and protect copies of the
slice's ODUs enter on its west edge, the egress mapper reads the selected copy on its east
edge, a register port sits on its south edge and the clock and test pins on its north
edge. Inside are ten SRAM macros, eight slot buffer banks across the middle of the core
and two context memories at the west end. What is seen at the ports and registers is
given in the interface specification, and how the block works inside in the
specification.

The block is **not signed off**, because its clock tree misses the specification's
insertion limit, which the project's own clock report judges. What this means for the
chip is listed under `What the top must re-time or re-check`_. The release layout of 1.2
is route-51r, and the verdict of its whole sign-off run, signoff-51r, is SIGNOFF PASS.
The layout of the RTL mended since, route-56r of commit ae2b512 (signoff-56r), has its
figures in the README; ``make handoff`` builds its views in the same way. Every figure below names the run that produced it, and the timing, clock and power
figures stand together under `Measured figures`_, so that they can be brought up to date
in one place.


Outline and layers
==================

The die is 231.984 by 324.000 um and the core 227.664 by 319.680 um, set in by 2.160 um
on every side (route-49s). The outline was frozen with the RTL at the size that 53%
utilization of the first full synthesis gave, 1.40 times as tall as it is wide, and every
later layout fills the same core. Positions below count from the south-west corner of
the die.

The eight banks stand in two rows of four across the middle of the core, from y = 75.600
to 245.760 um. From west to east the columns are mirrored (MY), R0, MY and R0, so the
first two face a pin channel A and the last two a channel B, each 36.89 um wide, with a
strip of 19.98 um east of the last column for the read return and the east port
registers. Banks 0, 2, 4 and 6 form the north row. The two context SRAMs stand at the west
end of the north and south bands, beside their ingress units. The positions are those of
route-49s.

.. list-table:: Macros of route-49s (lower left corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Instances
     - x (um)
     - y (um)
     - Orientation
   * - ``u_bank0``, ``u_bank1``
     - 2.198
     - 161.760, 75.600
     - MY
   * - ``u_bank2``, ``u_bank3``
     - 72.336
     - 161.760, 75.600
     - R0
   * - ``u_bank4``, ``u_bank5``
     - 106.454
     - 161.760, 75.600
     - MY
   * - ``u_bank6``, ``u_bank7``
     - 176.592
     - 161.760, 75.600
     - R0
   * - ``u_ingress_w`` context SRAM
     - 39.072
     - 272.160
     - R0
   * - ``u_ingress_p`` context SRAM
     - 39.072
     - 27.264
     - R0

Signals are routed on M2 to M7, and the power grid ends in straps on M7. Chip wires can
therefore cross the block only on M8 and above.


Pins
====

Pins are placed by script inside a fixed range of each edge, so their order within a
range can change from one layout to the next. The hand-off LEF gives the positions of the
layout that it comes from. Every signal pin stands on M4 on the west and east edges and
on M5 on the north and south edges.

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 8 34 7 6 22 23

   * - Edge
     - Ports
     - Pins
     - Layer
     - Range allowed (um)
     - Used in route-49s (um)
   * - west
     - ``w_valid``, ``w_slot``, ``w_fmark``, ``w_data``, ``dst_*``
     - 149
     - M4
     - y 247.76 to 322.00
     - y 247.788 to 273.900
   * - west
     - ``p_valid``, ``p_slot``, ``p_fmark``, ``p_data``
     - 137
     - M4
     - y 2.00 to 73.60
     - y 56.556 to 73.548
   * - east
     - ``eg_req_valid``, ``eg_req_slot``, ``eg_rsp_valid``, ``eg_rsp_empty``,
       ``eg_rsp_data``
     - 138
     - M4
     - y 118.14 to 203.22
     - y 118.188 to 203.148
   * - south
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - 86
     - M5
     - x 81.19 to 150.79
     - x 81.228 to 150.732
   * - north
     - ``clk_core``, ``scan_clk``, ``rst_core_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 37
     - M5
     - x 85.99 to 145.99
     - x 86.028 to 145.932

The used ranges are those of route-49s. Pins are placed by script, so later layouts
differ by a few microns, and the LEF abstract that ``make handoff`` writes gives the exact
positions of the release layout.

``clk_core`` and ``scan_clk`` are fixed at the middle of the north edge, at x = 115.980
and 117.996 um beside the core's root mux. ``clk_cfg`` lies in the south range, at x =
118.476 um in route-51r. The west ranges are the ends of the north and south bands,
because the bank band reaches the west edge, and the east range is the middle half of the
bank band.


Power
=====

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its grid has M1 and M2 rails,
M5 straps every 5.4 um, M6 straps every 10.8 um and M7 straps every 21.6 um, and the
banks' M4 supply pins are joined from M5. The supply pins are the M7 straps, eleven for
``VDD`` and eleven for ``VSS``, each 0.544 um wide and running from y = 2.151 to 321.849
um. ``VSS`` straps are centred at x = 7.560 + 21.6 k um and ``VDD`` straps at x = 8.264 +
21.6 k um, for k = 0 to 10 (route-49s). The chip's grid lands on them from M8.

The block's grid was sized and checked against the specification's 3% static drop per
rail (21 mV), taken from its own M7 straps held at the nominal supply, with 4 mW for
each bank, 1.5 mW for each context SRAM and the workload's activity for the cells. At the
chip the drops add, because the drop of the chip's grid down to the straps comes on top
of the block's own, so the 3% has to be shared between the chip's grid and the block's.
The block's share and what is left for the chip's grid are given under
`Measured figures`_, and the chip must keep its own drop at the straps within what is
left, at the block's power. If the chip needs more, the block's share must shrink and its
grid be checked again.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 22 40

   * - Clock
     - Pin
     - Period
     - Clocks
     - Relation
   * - ``clk_core``
     - north
     - 941 ps
     - all logic but the register port's ``clk_cfg`` half, and the ten SRAMs
     - asynchronous to ``clk_cfg``
   * - ``clk_cfg``
     - south
     - 4 ns
     - the register port's ``clk_cfg`` half
     - asynchronous to ``clk_core``
   * - ``scan_clk``
     - north
     - 10 ns
     - every scan flop in shift
     - replaces both clocks at their root muxes while ``test_mode`` is high

The only paths between ``clk_core`` and ``clk_cfg`` are the register port's four-phase
handshake and the core's ready level. Each crosses through a two-flop synchronizer and is
bounded inside the block to one core period (941 ps) with no hold check. The chip must
treat the two clocks as asynchronous and must not time paths between them through the
block. The block assumes no phase relation between them, even where the chip derives
both from one source.

The root muxes are plain multiplexers, so ``test_mode`` must change only while all three
clocks are stopped. The functional constraints assume that ``scan_clk`` is held low, and
the shift constraints that ``clk_core`` and ``clk_cfg`` are held low, because the muxes
still join the idle clock to the root in timing.

Inside the block, ``clk_core`` runs from the root mux over a trunk on M6 and M7 to twelve
regional clock gates and a few ungated taps, and a tree below each. The port budgets
below count from the mean clock arrival at the block's registers, so the chip must
balance its ``clk_core`` tree to the block's registers, not to its clock pin. The
insertion to take is the one in the hand-off timing views. The block misses the
specification's insertion limit of 350 ps (see `Measured figures`_), so the chip sees a
larger insertion than the specification plans.

The block's timing takes ``clk_core`` as driven by a ``BUFx2_ASAP7_75t_R``, like every
data input, with an edge of 25 ps at SS into the pin. The chip's clock tree must deliver
an edge at least that sharp. A stronger driver only shortens the first stage: with a
``BUFx8_ASAP7_75t_SL`` the pin to root mux stage of route-48r took 10.5 ps less at SS
and 4.7 ps less at FF, and the block's timing does not count on that gain. Since release
1.2 the pin drives the root mux (an AO22 beside the pin) directly, with no port buffer,
so the chip's driver sees that cell's input and a few microns of wire.


Port budgets
============

Each budget is the external delay that the chip may use, counted from the block's mean
register clock arrival. The block is timed with 5% OCV, a setup uncertainty of 28 ps and
a hold uncertainty of 8 ps. Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 4 fF. Every minimum external delay is 0, so an input must not change before
the clock edge at the mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 20 20

   * - Edge
     - Ports
     - Clock
     - External delay
     - Left inside
   * - west
     - ``w_*``, ``p_*``, ``dst_*`` (inputs)
     - ``clk_core``
     - 425 ps
     - 488 ps
   * - east
     - ``eg_req_*`` (inputs)
     - ``clk_core``
     - 612 ps
     - 301 ps
   * - east
     - ``eg_rsp_*`` (outputs)
     - ``clk_core``
     - 612 ps
     - 301 ps
   * - south
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (inputs)
     - ``clk_cfg``
     - 1.6 ns
     - 2,372 ps
   * - south
     - ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` (outputs)
     - ``clk_cfg``
     - 1.6 ns
     - 2,372 ps
   * - north, shift
     - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 3 ns
     - 6,972 ps
   * - every functional port, shift
     - held by the tester
     - ``scan_clk``
     - 3 ns
     - 6,972 ps

The resets have no budget against a clock. ``rst_core_n`` and ``rst_cfg_n`` assert
asynchronously and are released through the block's own synchronizers, and the wire from
each pin to its synchronizer is bounded to 941 ps inside the block. In the functional
mode the scan ports reach only scan inputs that ``scan_en`` deselects, so they have no
functional timing.

Every port's first register (and every output's last) is found in the netlist, through
buffers and up to three logic cells, so that the registers behind a synchronous reset
(the valid bits of both streams and the defect status) and behind the register port's
request logic (``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` and ``cfg_ack``) count
too. Before global placement a script of the flow puts each of these 503 registers at
the row of its pin, just inside the core edge, and holds it there while the rest is
placed. The floorplan check then fails the layout if such a register lies more than
12 um from its pin on the east edge or more than 20 um elsewhere, or if a port has no
such register. The
distances of route-49s are given under `Measured figures`_. On the east edge the 301 ps
left inside still hold the register's clock-to-output, the wire, the register's distance
from the mean clock arrival, OCV and setup, so the block has nothing to give back to the
chip there.

Egress mapper latency
=====================

The block answers every egress request taken while the core is ready exactly 7 cycles
after the request is on its pins, in request order, with data or empty. The mapper's
bound is 8 cycles, and its schedule fixes the latency that it sees. The mapper sits
across the switch core, so a repeater flop on either direction would add a cycle to every
request or response, and the mapper's schedule allows none. The top must therefore carry
``eg_req_*`` and ``eg_rsp_*`` across the switch core within one cycle each, with buffers
only, inside the 612 ps on each side.


Resets
======

Each domain has its own reset, and either can be applied alone with the other domain
running.

``rst_core_n`` resets the whole core domain, configuration included. It asserts at once,
and its release is synchronized to ``clk_core`` and followed by a few more cycles of reset
and a clear of the context memories, one entry a cycle. ``clk_core`` must run through all
of it.
Until the core is ready again, no ingress word is taken, no egress request gets a
response (``eg_rsp_valid`` stays low) and every register access completes with
``cfg_err``. What becomes of requests in flight when the reset asserts is in the
interface specification (Egress requests and responses). The block has no
ready output, so software learns that the core is ready from the first register access
that completes without ``cfg_err``, and it must then write the slot map and the ODU
configuration again. The interface specification gives the exact cycle count.

``rst_cfg_n`` resets only the register port's ``clk_cfg`` half. Traffic, configuration,
status and counters are untouched. ``cfg_ack`` stays low during the reset and for a few
cycles after its release, and an access in flight gets no acknowledge and must be
repeated by the master, since a write may or may not have taken effect.

At power-up both resets must be applied with their clocks running, because most flops
reset synchronously and the level synchronizers have no reset at all. Either reset may
be released first. The reset pins must be free of glitches, since a glitch would reset
its domain.


Test mode and scan
==================

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and ``clk_cfg`` run, ``scan_clk`` is held low
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 100 MHz on both roots, ``clk_core`` and ``clk_cfg`` held low,
       every clock gate held open through its test enable

Every flop but the reset synchronizers and the first stage of each of the three level
synchronizers is a scan flop (``SDFHx*``). The chains were stitched by place after the
first global placement, along a serpentine over 10 um stripes of the core from the south
edge up, so chain 0 covers the south of the core and chain 14 the north. The scan flop
has only an inverted output, so every stage of a chain inverts, and the netlist gives the
polarity of each stage.

.. list-table:: Chains of route-51r
   :header-rows: 1
   :widths: 16 24 20 40

   * - Chains
     - Ports
     - Clock tree
     - Flops
   * - 0 to 13
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk_core``
     - 1,785 each
   * - 14
     - ``scan_in[14]`` to ``scan_out[14]``
     - ``clk_core``
     - 1,777
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``clk_cfg``
     - 83

The chains hold 26,850 flops, and a load takes 1,785 shift cycles. There are no lock-up
points, and the final netlist holds no lock-up latch. The ``clk_cfg`` flops make chain 15
on their own, so no chain passes from one clock tree to the other, and both trees run on
``scan_clk`` in shift. The chain lengths above were counted by walking each chain from
``scan_in[i]`` over the scan inputs and inverted outputs to ``scan_out[i]`` in the final
netlist. The scan shift simulation through all 16 chains runs in sign-off, and its result
is given under `Measured figures`_.

Only the two modes above are constrained and timed. A capture cycle (``test_mode`` high
and ``scan_en`` low) is neither constrained nor timed, and no test pattern beyond the
shift check has been generated or simulated.


Memories and their views
========================

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 32

   * - Instances
     - Macro
     - Size (um)
     - Views
   * - eight banks (``u_bank0`` to ``u_bank7``)
     - ``fakeram7_256x256``, from the kit
     - 33.25 x 84.00
     - LEF and typical Liberty of the kit, no layout
   * - two context SRAMs (``u_ingress_w``, ``u_ingress_p``)
     - ``ram_1r1w_128x64``, the project's own
     - 21.006 x 23.220
     - LEF, typical Liberty and behavioural model from the project's generator, no layout

Both macros have typical timing only (218 ps access, 50 ps setup and hold). The block is
timed with their delays derated by 10% in every corner, so the access counts as 240 ps.
Every figure that rests on them is an estimate: setup and hold at the macro pins, the
egress path and the context pipeline, the SRAM clock lead, the macros' share of the power
and drop (4 mW and 1.5 mW assumed), and the timing arcs of the hand-off Liberty that pass
through them. Neither macro has a layout, so the GDS holds them as empty cells.


Hand-off views
==============

``make handoff`` builds the views below into ``build/handoff/`` from the routed layout
of ``make final`` and then runs the read-back check, ``make handoff-check``. A view that
rests on parasitics takes sign-off's extraction of its corner
(``build/signoff/sncp/parasitics``), and it is built again when sign-off extracts anew.
Where sign-off has not extracted a corner, the flow's own extraction stands in, and the
model's header says so.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - View
     - Files
     - Content
     - Note
   * - GDS
     - ``sncp.gds``
     - the routed layout with fill
     - the ten SRAMs are empty cells, for the chip's merge to fill
   * - LEF
     - ``sncp.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` on the M7 straps, obstructions
     - every layer that the block uses is blocked over the whole outline
   * - netlist
     - ``sncp.v``
     - the final netlist with scan flops and stitched chains
     - the netlist of the layout in the GDS
   * - SPEF
     - ``sncp_ss.spef``, ``sncp_tt.spef``, ``sncp_ff.spef``
     - parasitics of the routed layout
     - for flat timing at the top
   * - SDC
     - ``sncp_func_ss.sdc``, ``sncp_shift_ss.sdc`` and the same for TT and FF
     - the block's constraints of one mode at one corner
     - clock arrival written in as a figure of that corner
   * - Liberty
     - ``sncp_ss.lib``, ``sncp_tt.lib``, ``sncp_ff.lib``
     - timing model of the block's ports, functional mode only
     - arcs through the SRAMs rest on their typical views

The block's own constraints count the port budgets from the mean register clock
arrival, which they take from the layout when they are read. A stand-alone SDC cannot do
that, so each file holds that arrival as a figure in ps, added to every input delay and
taken off every output delay. A file therefore serves its own corner only. Its header
gives the arrivals, and how far the register that sign-off took as its reference lies
from the mean, which is how much larger the input slacks of the file are than sign-off's.

Each Liberty model is written in a session with only its own corner's libraries loaded,
because with a second corner loaded the fast model took the slow corner's
clock-to-output. It is written from the functional SDC of its corner with the
``set_driving_cell`` lines taken out. Otherwise the model would count the clock port's
driver into every arc and each data input's driver into that input's checks, where the
chip's own driver stands. There is no model of the shift mode, so shift is timed at the
top from the shift SDCs with the netlist and SPEF.

The read-back check compares the views with the netlist and with each other. It checks
the ports, directions and bus widths of the LEF and of each model against the netlist,
that the LEF has both supplies and obstructions, and that each model has exactly the
clock pins of the functional SDC of its corner. Every input with a delay in that SDC
must have a setup and a hold arc, and every such output a clock-to-output arc. Inputs
that nothing reads (``cfg_wdata[31:24]``) and ports under a false path are exempt. The
shift SDCs are read for their ports and commands. The check prints ``HANDOFF CHECK PASS``
or the number of mismatches, and ``make handoff-check-fails`` shows that it fails an
abstract with a wrong direction and a short bus, and a model without a clock pin and with
arcs missing.


What the top must re-time or re-check
=====================================

* The east edge, with the mapper's own clock-to-output and setup, in one cycle each way
  and without a repeater flop. The block uses all of the 301 ps left inside, so flat
  timing with the hand-off netlist and SPEF is the safer check here.
* The clock. The chip must balance its tree to the block's registers at the insertion of
  the hand-off views, which is above the specification's limit, and allow for the
  block's skew (see `Measured figures`_).
* Hold at every input at FF, against the chip's own drivers, since every minimum external
  delay is 0.
* Any port whose driver is weaker than ``BUFx2_ASAP7_75t_R`` or whose load is above 4 fF.
* The resets as asynchronous inputs, free of glitches.
* ``clk_core`` and ``clk_cfg`` as asynchronous clocks, ``test_mode`` changed only with
  the clocks stopped, and the idle clock of each mode held low.
* The chip's drop at the block's M7 straps, within what the block's share leaves.
* Shift timing at the scan ports and at the functional ports that the tester holds,
  which the Liberty models do not cover, and capture, which the block does not time.
* Timing, DRC and LVS again once real SRAM views and layouts exist.
* The block's own open items, which are its clock insertion and whatever signoff-51r
  leaves open.


Measured figures
================

Signoff-51r is the whole sign-off run on route-51r, the layout of commit a03bc69
(release 1.2), together with the project's own checks that ``make signoff`` runs after
it. The clock figures come from the project's clock report on sign-off's extraction of
each corner. The last two rows are measured on the final DEF of route-51r by the
floorplan check, which takes a pin's distance to its port register from the centre of
the pin to the centre of the register. The utilization counts the cells and macros
without fill, taps and decaps, over the core.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Figure
     - Value
     - Run
   * - setup slack at SS, ``func``
     - +31.2 ps, ``eg_req_slot[6]`` to ``u_sel.s1_slot[6]``
     - signoff-51r
   * - output setup slack at SS, ``func``
     - +96.9 ps, ``eg_rsp_data[71]``
     - signoff-51r
   * - setup slack at SS, ``shift``
     - +883.3 ps at 10 ns
     - signoff-51r
   * - hold slack at FF, ``func``
     - +16.6 ps, ``p_data[106]`` to ``u_ingress_p.pin_data[106]``
     - signoff-51r
   * - hold slack at FF, ``shift``
     - +15.4 ps, ``p_data[106]`` to ``u_ingress_p.pin_data[106]``
     - signoff-51r
   * - worst slew (320 ps allowed)
     - 258.8 ps at SS, every pin within the limit at SS, TT and FF in both modes
     - signoff-51r
   * - ``clk_core`` insertion, SS and FF (350 ps allowed)
     - 374.1 ps and 256.1 ps
     - signoff-51r
   * - ``clk_core`` skew, SS and FF (80 ps allowed)
     - 73.5 ps and 55.5 ps
     - signoff-51r
   * - regional gate and copy clock arrivals, SS and FF
     - 187.8 to 207.3 ps and 134.0 to 152.5 ps
     - signoff-51r
   * - gate window, SS and FF (25 ps allowed)
     - 19.4 ps and 18.5 ps
     - signoff-51r
   * - SRAM clock lead at FF (20 ps at least)
     - 23.1 to 37.3 ps
     - signoff-51r
   * - egress latency (8 cycles allowed)
     - 7 cycles
     - bench ``workload``, signoff-51r
   * - power
     - 119.4 mW at TT (about 171 mA at 0.7 V)
     - signoff-51r
   * - static drop, ``VDD`` and ``VSS`` (3% allowed)
     - 1.85% (12.9 mV) and 1.93% (13.5 mV)
     - signoff-51r
   * - left of 3% for the chip's grid, ``VDD`` and ``VSS``
     - 1.15% (8.1 mV) and 1.07% (7.5 mV)
     - signoff-51r
   * - equivalence of the final netlist with the RTL
     - pass, with ``scan_en`` at 0 and the scan outputs left out
     - signoff-51r
   * - scan shift simulation through the 16 chains
     - pass through all 16 chains (14 of 1,785 flops, one of 1,777, one of 83)
     - signoff-51r
   * - DRC and LVS
     - pass; LVS by tracing metal and vias to the cells' pins, since the kit has no LVS deck
     - signoff-51r
   * - pin to port register
     - every one of the 503 within its limit (12 um east, 20 um elsewhere)
     - route-51r
   * - core utilization after routing
     - 63.5%
     - route-51r

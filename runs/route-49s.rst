Release layout route-49s and its sign-off run signoff-49s
=========================================================

Route-49s is the layout that ``make signoff SIGNOFF_ARGS=--record`` built from a clean
clone of commit 6669ad2 (release 1.1), with ``build/`` an empty folder and the locked
limits beside the clone, so that the lock check was judged. Signoff-49s is the whole
sign-off run that followed in the same command, and the project's checks ran on the same
routed database after it. The flow's figures equal those of route-49b, and its final DEF
and netlist have the same checksums, since every stage runs at a fixed thread count.

What changed since route-48r
----------------------------

* The reader load's ODU is chosen and registered in the ingress units (aac04e0).
* Every port's register is held beside its pin through global placement, those behind a
  reset gate or the register port's request logic too (0716f07, 503 registers).
* The SRAM clock leads are trimmed to about 32 ps at SS (40 ps for the context SRAMs), as
  the specification now derives them (7ac82a2).
* The ECO stage's shift round pads hold after the start of a path whose end is close to
  functional setup (64da943).
* The bench's far run has the twin ODUs, and the boundary power run covers 3 and 5
  (0dfdb20).

Flow
----

::

  sncp outline: cells 16141 um2, macros 23320 um2 (54.2% of the core), core 227.664 x 319.680 um (1.40:1), die 231.984 x 324.000 um
  sncp pins: 503 pin registers placed beside their pins
  clock tree: setup worst slack max 28.5, tns max 0.0; hold worst slack min 11.1, tns min 0.0
  sncp eco shift: 427 hold cells after the start of tight functional paths
  sncp eco shift after: worst slack max 915.9; worst slack min 19.9, tns min 0.0
  final: setup worst slack max 6.9, tns max 0.0; hold worst slack min 19.9, tns min 0.0

Clock tree on sign-off's extraction
-----------------------------------

.. list-table:: Clock report, SS / FF (ps)
   :header-rows: 1

   * - Figure
     - route-48r
     - route-49s
     - Limit
   * - gate window
     - 21.1 / 18.2
     - 17.2 / 16.4
     - 25
   * - insertion
     - 483.5 / 335.0
     - 437.9 / 297.2
     - 350
   * - skew, SRAM clock pins included
     - 92.6 / 85.4
     - 72.8 / 59.2
     - 80
   * - SRAM clock lead at FF
     - 31.1 to 55.1
     - 22.1 to 40.5
     - at least 20 (30 before)
   * - gated share, SLVT share
     - 88.8%, 10.1%
     - 88.6%, 10.8%
     - 85% at least, 35% at most

Skew meets its limit at both corners. Insertion misses by 87.9 ps at SS. The gate spread
report of the routed layout (``make signoff``) lists 56 of 142 gates with a sink more
than 100 um from the gate; the comparator and arbiter gate's farthest sink stands 303 um
away and the ingress gates' 263 and 270 um, and their trees take six or seven levels.

Sign-off
--------

Signoff-49s ended SIGNOFF PASS with 28 checks passed, the lock check among them, and
frozen, antenna, rebuilt, levels, faults and record not applicable (the run wrote
runs/signoff.csv rather than comparing with it). The timing audit that the exceptions,
constrained, clocks and sdc checks share ended at 6,937 s. The whole command took 2 h 7 min
from an empty ``build/``. runs/signoff-49s.txt holds the console's lines.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - signoff-48r
     - signoff-49s
   * - setup slack, worst mode and corner
     - +18.9 ps (``func``, SS, ``eg_req_slot[2]``)
     - +36.2 ps (``func``, SS, ``u_sel.load_in_high[0]`` to ``u_ingress_w.load_n[4]``)
   * - setup slack, ``func`` at TT and FF
     - +103.7 and +144.6 ps
     - +117.2 and +152.3 ps
   * - hold slack, worst mode and corner
     - +19.5 ps (FF)
     - +16.3 ps (``shift``, FF); +17.5 ps in ``func``
   * - worst slew (320 ps allowed)
     - within the limit
     - 250.4 ps (``se_gate_bank7_buf/A``, SS)
   * - power at TT, workload
     - 115.9 mW
     - 113.5 mW
   * - static drop, ``VDD`` and ``VSS``
     - 1.83% and 1.92%
     - 1.84% and 1.93%
   * - wire length
     - 1.896 m
     - 1.639 m
   * - cell area
     - 21,526 um2
     - 21,202 um2
   * - synthesis cells
     - 112,177
     - 112,179
   * - coverage, lines and branches
     - 100% and 99.9%
     - 100% and 99.9%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup path is now the reader load's new path, from the selector's load input
register across the core to the ingress unit's sample register, with 36.2 ps to spare.
Wire length fell by 14%, since neither the reader load nor the pin registers' drift pull
wires across the core any more.

The four mutant survivors are those of signoff-48r. Survivor 27 (28 before) is drawn at the
report decode of ODU 19, where bit 5 stuck at 0 aliases only ODU 51, which the register
file never lets the slot map name at NUM_ODU 48. The mutated netlist shows it::

  assign _23895_ = _14719_[5] & ~(_24031_[27]);
  assign _24656_ = { _14719_[6], _23895_, _14719_[4:0] } == 5'h13;

The project's checks on the same database: the clock report fails insertion at SS only,
the reset X check passes on the RTL and the final netlist, the scan shift passes through
all 16 chains (14 of 1,599 flops, one of 1,591 and the ``clk_cfg`` chain of 83, no lock-up
latch), and the floorplan check fails nothing, with all 503 pin registers within their
limits (the farthest ``p_data[57]``, 12.2 um against 20) and the gate domain item open.

Hand-off views
--------------

``make handoff`` with ``HANDOFF_SPEF_DIR`` at signoff-49s's extraction built every view and
passed its read-back check. It ran in the build of route-49b, whose final DEF and netlist
equal route-49s's byte for byte::

  netlist: 547 port bits, 8 inputs read by nothing: cfg_wdata[24] ... cfg_wdata[31]
  lef: 547 signal pins, supplies VDD VSS, obstructions on 13 layers
  sncp_ss.lib: clock pins clk_cfg clk_core; inputs with setup and hold arcs 336 and 336, outputs with clock-to-output arcs 164, against sncp_func_ss.sdc
  sncp_tt.lib: ... sncp_ff.lib: the same arcs
  HANDOFF CHECK PASS

Unchecked
---------

* The insertion miss, with its cause, stays in the pending list.
* Capture mode is neither constrained nor timed.
* Every figure at the SRAM pins rests on their typical-only views.

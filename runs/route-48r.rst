Closing layout route-48r and its sign-off run signoff-48r
=========================================================

Route-48r is the layout that ``make signoff SIGNOFF_ARGS=--record`` built from a clean
clone of commit 8db96e5, with ``build/`` an empty folder, and signoff-48r is the whole
sign-off run that followed on it in the same command. The flow settings, RTL and
constraints are those of route-48q (commit 842bca1), a run that was cut off during its
sign-off. The flow's figures of both agree to the picosecond, since every stage runs at
a fixed thread count.

What changed since route-48k
----------------------------

* Every port register that its pin reaches through buffers alone is placed beside its
  pin before global placement and held there (443 registers), and the ``clk_cfg`` root
  mux beside the ``clk_cfg`` pin in the south. The floorplan check holds the registers
  within 12 um of their pins on the east edge and 20 um elsewhere.
* The ECO stage pads hold to twice the flow's hold margin (20 ps) in the shift round,
  since sign-off's hold read up to 10.6 ps below the flow's.
* The RTL changes of the far check, the timers in ticks, the long rule and the ingress
  unit's reports, with the bench runs for each.
* The outline is given as fixed figures in the flow settings.

Flow
----

::

  sncp outline: cells 16118 um2, macros 23320 um2 (54.2% of the core), core 227.664 x 319.680 um (1.40:1), die 231.984 x 324.000 um
  sncp pins: 443 pin registers placed beside their pins
  clock tree: setup worst slack max 20.7, tns max 0.0; hold worst slack min 10.4, tns min 0.0
  sncp eco shift after: worst slack max 927.4; worst slack min 20.4, tns min 0.0
  final: setup worst slack max 4.9, tns max 0.0; hold worst slack min 20.4, tns min 0.0

Clock tree on sign-off's extraction
-----------------------------------

.. list-table:: Clock report, SS / FF (ps)
   :header-rows: 1

   * - Figure
     - route-48k
     - route-48r
     - Limit
   * - gate window
     - 20.4 / 17.6
     - 21.1 / 18.2
     - 25
   * - insertion
     - 434.3 / 300.5
     - 483.5 / 335.0
     - 350
   * - skew, SRAM clock pins included
     - 89.5 / 68.9
     - 92.6 / 85.4
     - 80
   * - least SRAM clock lead at FF
     - 32.6
     - 31.1
     - at least 30

Insertion rose by 49 ps at SS. The latest registers are now the protect ingress unit's
``n_q``, ``i1_hot`` and ``seed_go_dn`` flops in the east strip. Their clock passes the
trunk and the protect ingress gate in channel B at 252.9 ps, then six tree levels and
226 ps of tree::

  clk_trunk_group_3_buf/Y               BUFx24_ASAP7_75t_SL   200.5  (158.2, 115.6)
  u_clocks.u_gate_ing_p.g_slvt.u_icg/GCLK  ICGx5_ASAP7_75t_SL 252.9  (144.7, 147.4)
  clkbuf_0__026345_/Y                   BUFx12f_ASAP7_75t_SL  293.0  (140.9, 194.9)
  clkbuf_1_1_0__026345_/Y               BUFx24_ASAP7_75t_SL   334.4  (141.9, 125.5)
  clkbuf_2_2_0__026345_/Y               BUFx12f_ASAP7_75t_SL  360.4  (144.2,  82.1)
  clkbuf_3_3_0__026345_/Y               BUFx16f_ASAP7_75t_SL  389.0  (155.8,  82.6)
  clkbuf_4_12__f__026345_/Y             BUFx12f_ASAP7_75t_SL  438.9  (218.4, 111.0)
  clkbuf_leaf_132__026345_/Y            BUFx12f_ASAP7_75t_SL  479.2  (213.8, 153.4)

The balancing step then delays the other trees towards that one (794 delay cells), so
every register lies between 436 and 481 ps at SS. On route-48k the latest tree was the
working ingress unit's. Between the two layouts the RTL changed (the far check, the
timers and the ingress unit's reports, 676a559 to 8db96e5), the outline became fixed
figures, and the pin registers are placed first. A count of the final layout
(flops of ``u_ingress_p`` east of x = 195 um in the DEF) shows 950 of the unit's 2,995
flops in the east strip, all 288 bits of its round counts ``r_q`` and 520 of the 768 bits
of its multiframe counts ``n_q`` among them. The selector in the south-east reads both
counts of every ODU of both streams for its lookup, and the placer pulls them towards
it. Which of the changes above sends the protect unit's counts east in route-48r, where
the working unit's went east in route-48j, has not been traced. The skew at FF now misses as well, at 85.4 ps.

Sign-off
--------

Signoff-48r ended SIGNOFF PASS, with 27 checks passed and lock, frozen, antenna, rebuilt,
levels, faults and record not applicable (the clone has no lock folder beside it, and
the run wrote the record rather than comparing with it). The timing audit that the sdc,
constrained, exceptions and clocks checks share ran for 114 minutes in the functional
mode, inside the 160 that patience 8 allows. The whole run took 2 h 44 min after the
flow's 21 minutes. runs/signoff-48r.txt holds the console's lines.

.. list-table:: Sign-off figures, signoff-48r
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +18.9 ps (``func``, SS, ``eg_req_slot[2]`` to ``u_sel.s1_slot[2]``)
   * - setup slack, ``func`` at TT and FF
     - +103.7 ps and +144.6 ps
   * - hold slack, worst mode and corner
     - +19.5 ps (FF, both modes, a scan input of ``u_cfg_port.xwdata_q[19]``)
   * - output setup slack, ``func`` at SS
     - +49.1 ps (``eg_rsp_data[99]``)
   * - timed endpoints, exceptions
     - 101,306, 14 exceptions on 202 endpoints
   * - power at TT
     - 115.9 mW
   * - static drop, ``VDD`` and ``VSS``
     - 1.83% and 1.92%
   * - synthesis cells
     - 112,177 (111,918 without buffers and ties)

The project's checks on the same database: the clock report fails insertion (483.5 ps at
SS) and skew (92.6 ps at SS, 85.4 ps at FF), and passes the gate window, SRAM leads,
gated share (88.8%) and SLVT share (10.1%). The reset X check passes on the RTL and the
final netlist, the scan shift passes through all 16 chains (14 of 1,597 flops, one of
1,589 and the ``clk_cfg`` chain of 83, no lock-up latch), and the floorplan check passes
every item at ``CHECK_STAGE=final``, the 443 pin registers included.

Hand-off views
--------------

``make handoff`` with ``HANDOFF_FINAL`` set to route-48r's final layout and
``HANDOFF_SPEF_DIR`` to signoff-48r's extraction built every view in 3 min 25 s and
passed its read-back check::

  netlist: 547 port bits, 8 inputs read by nothing: cfg_wdata[24] ... cfg_wdata[31]
  lef: 547 signal pins, supplies VDD VSS, obstructions on 13 layers
  sncp_ss.lib: clock pins clk_cfg clk_core; inputs with setup and hold arcs 336 and 336, outputs with clock-to-output arcs 164, against sncp_func_ss.sdc
  sncp_tt.lib: clock pins clk_cfg clk_core; inputs with setup and hold arcs 336 and 336, outputs with clock-to-output arcs 164, against sncp_func_tt.sdc
  sncp_ff.lib: clock pins clk_cfg clk_core; inputs with setup and hold arcs 336 and 336, outputs with clock-to-output arcs 164, against sncp_func_ff.sdc
  HANDOFF CHECK PASS

``make handoff-check-fails`` showed the check failing the bad abstract and the bad model
of ``tests/cases``.

Unchecked
---------

* Which change sends one ingress unit's position counts or the other's east is not
  known.
* The port registers behind a logic gate are not placed by the script and not judged by
  the floorplan check (``w_valid`` 140 um, ``p_valid`` 72 um and ``dst_valid`` 42 um
  from their pins).

Release run
-----------

Signoff-48s is ``make signoff`` from a clean clone of commit 98413fa, the release 1.0.
The flow rebuilt route-48r exactly (the final netlist and DEF have the same checksums),
and the sign-off run ended SIGNOFF PASS with 28 checks passed, the record check among
them (17 of 17 figures within 2% of runs/signoff.csv). Its figures equal signoff-48r's,
and the project's checks gave the same results: the clock report fails insertion
(483.5 ps at SS) and skew (92.6 ps at SS, 85.4 ps at FF), and the X check, the scan
shift and the floorplan check pass. The timing audit took 102 minutes, and the whole
command 2 h 43 min. runs/signoff-48s.txt holds the console's lines.

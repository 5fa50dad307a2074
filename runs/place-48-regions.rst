Placement at NUM_ODU = 48 in the planned unit regions
=====================================================

The clock tree of cts-48b missed insertion and skew because the regions under the gates
spread over the core. This run held each unit to its place in the first floorplan during
global placement, to see whether compact regions close. Only registers keep their unit's
name in the flat netlist, so every other cell took the unit that most of its neighbours on
nets of up to 40 pins belong to, over a few rounds (91,791 cells, all but 71 labelled in
under two seconds). The regions were: the working ingress at the west end of the north
band, the comparator and arbiter in the rest of it, the protect ingress at the west end of
the south band, the register file and register port in its middle, the selector in its
east part and the east strip, and each pair of bank controllers in the half of its
channel beside its banks. They were taken away again before repair.

A first try with regions for the registers alone stopped at once (GPL-0303): the placer
treats every region, inclusive or suggested, as a fence for the cells outside it, and the
unnamed logic had no rows left.

The regions cost 150 ps and routability. The per-ODU arrays that tie the units together
(positions of both ingress units read by the selector and comparator, the window check
between the two ingress units, the configuration arrays read by the arbiter) now cross
the bank band, and their paths run 560 to 1,000 um:

.. list-table::
   :header-rows: 1

   * - Figure after repair
     - Free placement (place-48)
     - Planned regions
   * - WNS / TNS at SS, ideal clocks
     - +51.8 ps / 0
     - -98.6 ps / -2.1 ns
   * - worst path length
     - 370 um
     - 997 um (``u_sel.load_in_side`` to ``u_sel.load_n[0]``)
   * - channel A / B density
     - 27.8% / 28.9%
     - 39.2% / 37.7%
   * - trial route
     - will route, tightest spot 117%
     - will not route: 11% of the die over 100%, tightest 140% at (71, 179) um
   * - run time of the placement steps
     - 2.5 min
     - 8 min

::

  unit         slack  start                      end                           gates bufs wire    um
  u_regs       -98.6  u_regs.addr_q[4]           u_regs.odu_word_q[8]            13    3  37% 566.1
  u_ingress_w  -94.1  w_slot[0]                  u_ingress_w.gate_open_q          9   13  15% 653.1
  u_sel        -65.4  u_sel.load_in_side         u_sel.load_n[0]                 12   16  34% 996.6
  u_ingress_p  -32.7  u_ingress_p.passed_valid   u_ingress_p.passed_q[40]         7    8  27% 663.7
  u_arb        -31.7  u_cmp.odu_index[4]         u_arb.s1_holdoff[6]              8    9  28% 700.9

So the first floorplan's unit placement does not suit the RTL as it stands, and the flow
keeps free placement. Compact clock regions need the per-ODU arrays that cross units to
be read through narrow indexed ports (one ODU's entry a cycle, as the comparator already
does for its visits) instead of as whole arrays, after which the plan's regions can be
tried again. The clock tree was not built on this placement.

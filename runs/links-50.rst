Signals between units
=====================

Release 1.1 missed the clock tree's insertion because the units' flops lie over the whole
core, and the units' flops lie over the core because one unit read another unit's per-ODU
state whole, every ODU in every cycle (run record "Clock domains at their cause", review
entries U3 to U5). These changes replace every such read by an exchange of one ODU a cycle
and count what is left with ``scripts/unit_links.py`` on the synthesized netlist
(``make unit-links``, about 12 s).

The count
---------

For each ordered pair of units the script counts the flop and SRAM output bits of the
first unit that reach a flop, clock gate or SRAM of the second through logic alone. The
specification sets 160 bits for every pair among the two ingress units, the comparator,
the arbiter, the selector and the register file. Release 1.1's netlist
(``build/flow/synth/sncp.v`` of the release run signoff-49s) fails 16 of the 30 pairs:

::

  u_arb        u_regs       1728  160    FAIL
  u_regs       u_sel        1586  160    FAIL
  u_ingress_p  u_ingress_w  1392  160    FAIL
  u_ingress_w  u_ingress_p  1392  160    FAIL
  u_regs       u_ingress_p  1249  160    FAIL
  u_regs       u_ingress_w  1249  160    FAIL
  u_regs       u_arb        1092  160    FAIL
  u_cmp        u_regs       960   160    FAIL
  u_ingress_p  u_sel        893   160    FAIL
  u_ingress_w  u_sel        893   160    FAIL
  u_sel        u_cmp        864   160    FAIL
  u_arb        u_ingress_p  576   160    FAIL
  u_arb        u_ingress_w  576   160    FAIL
  u_regs       u_cmp        384   160    FAIL
  u_ingress_p  u_cmp        200   160    FAIL
  u_ingress_w  u_cmp        200   160    FAIL

The script also fails on a truncated netlist, a cell or pin that its Liberty files do not
know, an unparsed connection and a unit without flops (each tried on a small bad netlist).
The same netlist at the commit of this record passes every pair:

.. list-table:: Bits between units, release 1.1 and now
   :header-rows: 1

   * - Source
     - Destination
     - Release 1.1
     - Now
     - What crosses now
   * - ``u_arb``
     - ``u_regs``
     - 1,728
     - 36
     - one ODU's status and counters for a register read
   * - ``u_regs``
     - ``u_sel``
     - 1,586
     - 74
     - the egress slot lookup, the load's slot count, the row write broadcasts
   * - ``u_ingress_w``, ``u_ingress_p``
     - the other ingress unit
     - 1,392
     - 29
     - the other side's position of the word's ODU
   * - ``u_regs``
     - each ingress unit
     - 1,249
     - 41
     - the ingress slot lookup and the row write broadcasts
   * - ``u_regs``
     - ``u_arb``
     - 1,092
     - 73
     - the visited ODU's fields and the broadcasts
   * - ``u_cmp``
     - ``u_regs``
     - 960
     - 27
     - one ODU's status
   * - each ingress unit
     - ``u_sel``
     - 893
     - 89
     - word, seed and tracker updates of the positions (copy guard)
   * - ``u_sel``
     - ``u_cmp``
     - 864
     - 66
     - the visited ODU's reader
   * - ``u_arb``
     - each ingress unit
     - 576
     - 21
     - role, pending, new side, boundary and passed flag of the word's ODU, switch starts
   * - ``u_regs``
     - ``u_cmp``
     - 384
     - 31
     - the visited ODU's slot count and the broadcasts
   * - each ingress unit
     - ``u_cmp``
     - 200
     - 152
     - context responses, marker reports and the word's ODU
   * - ``u_arb``
     - ``u_sel``
     - 106
     - 20
     - selection and pending updates (copy guard), reader loads

The units grew by their answer registers and copies: the selector from 1,586 to 3,898 flops
(the guard's copies of both sides' word numbers and flags, 1,952 flops, and the slot
counts, 336), the arbiter from 4,303 to 4,422 and the comparator from 3,313 to 3,366.

What changed
------------

Every exchange gives the reader the value that the whole read gave it, in the same cycle,
so no decision moves and the egress latency stays 7 cycles. The main bench's runs print
the same NOTE and FIGURE lines before and after, and the design and bench checks pass
(``signoff run signoff/sncp.toml --only design,bench``, 17 of 17).

- Window check, roles and permit (ingress I2). Each ingress unit sends the ODU of its I1
  word. The other ingress unit, the arbiter and the comparator select that ODU's state and
  register it on their ungated clock at the edge that ends I1, and I2 computes the window,
  ahead and boundary tests on registered local operands. The passed flags are cleared by
  the arbiter's switch start events instead of a whole read of pending and passed.
- Copy guard (selector). The per-request exchange of the word numbers needs an egress
  latency of 8. The locked testbench keeps the last 8 requests, so at a latency of 8 it
  compares each response with the request that has just replaced it and fails every run
  (0 of 12). The guard therefore keeps copies of both sides' word numbers and flags and of
  the arbiter's selection and pending, written from registered update events, and takes an
  event's value for its ODU in the event's own cycle.
- Register file rows. The slot lookups of the ingress units and the selector, the reader
  load's slot count and the visited ODU's fields are registered reads in the register
  file. The ODU enables, the ingress units' slot valid bits and the selector's slot counts
  are copies written from the row write broadcasts at the edge that writes the row.
- Status reads. The register file sends the ODU of a status or counter read, and the
  arbiter, comparator and ingress units answer from registers loaded at the edge at which
  the register file sampled them before.
- Reader read (comparator). The comparator sends its visited ODU, and the selector
  answers from a register loaded in every ISSUE cycle.

The last-rank flag of the reader was first computed in the register file in s1. On the
placed design of the first full set of changes (place-50n, free placement) that path, the
slot select, the ODU select of the slot counts and a compare behind the wire from the east
pins, missed by 82 ps. Selecting the count in s2 instead (place-50c, first try) pulled each
row's slot count 270 um from the rest of its row, towards the selector, and every row's
tree grew to seven levels. The selector now keeps a copy of the slot counts.

New bench cases
---------------

``tests/sncp_narrow_tb.sv`` runs the four cases that the changes must survive, as an extra
bench of the same top: a reader that catches its writer (requests 1 to 5 cycles after the
word), signal-fail and forced switches started one cycle later each time against the
markers, slot-map and threshold writes while the ODU carries words, and loss and regain of
multiframe on one copy of a two-slot ODU. They pass on release 1.1 and now. ``make
narrow`` also runs them on two broken RTL copies, where they fail: the copy guard one word
early (``reader_catch``) and the switch boundary one frame early (``switch_edge``).

Not checked here
----------------

The RTL assertions that the changes add are not compiled by the sign-off bench, which
builds without assertions. They were run in a local build of the main bench with
assertions on, where none fired and each fired on a broken copy of its unit, but no
committed target runs them.

Clock tree of the mended RTL
============================

The port-fault mends (commits 231249d and 48c1b51) grew the netlist by about 1,000 cells,
and the placer then took both ingress units into the north band, the protect unit's state
up to 300 um from its context SRAM in the south-west corner. With the flow of release 1.2
the layout route-53r read 411.6 ps of ``clk_core`` insertion at SS against 374.1 ps on
release 1.2, and banks 2 and 4 led their registers by only 15.1 and 15.0 ps at FF. These
runs find the causes at the tree stage (``make cts-clock-report``, the placement's estimate
of the wires, 8 threads) and check the result routed on sign-off's extraction.

Causes
------

Three things set the latest trees on the RTL of dcac3d1 (cts-54a):

- The registers that launch into an SRAM go on the SRAM's gate or copy. The protect
  context pipeline's address, write and ODU registers stood up to 325 um from that copy,
  whose tree then took 156.8 ps, the second latest root at 399.5 ps.
- The register file's row gates stood where the placer left them, up to 90 um from their
  29 flops, and the tree builder gave the rows four levels and up to 163.8 ps.
- A bank gate whose tree balancing delays carries its SRAM's clock buffer behind the delay
  cells, so the lead is only what the tree below gives. Banks 2 and 4 kept 23.5 and 22.5 ps
  at SS, and the trim of the SRAM clocks only ever takes lead away.

Release 1.2's RTL and flow, rebuilt (cts-54r), read 359.8 ps at the tree stage as they
did in cts-51p, so the flow itself had not changed.

Runs
----

.. list-table:: Tree stage, RTL of dcac3d1 unless named, SS / FF (ps)
   :header-rows: 1
   :widths: 10 46 14 12 12 10

   * - Run
     - Change
     - Insertion
     - Skew
     - Window
     - Least SRAM lead at FF
   * - cts-54r
     - release 1.2 (a03bc69) rebuilt
     - 359.8 / 252.1
     - 69.0 / 54.9
     - 20.9 / 20.1
     - 24.0
   * - cts-54a
     - flow of dcac3d1
     - 395.5 / 284.8
     - 60.9 / 64.7
     - 19.1 / 20.8
     - 14.3 (fails)
   * - cts-54b
     - far launch registers beside their SRAM, row gates at the centre of their flops,
       SRAM clock buffer ahead of the bank's delay cells
     - 371.0 / 263.1
     - 75.9 / 62.8
     - 17.4 / 19.8
     - 23.0
   * - cts-54c
     - ODU rows on leaves of the flow's own tree script, driven by their ICGx2
     - 376.8 / 263.5
     - 64.2 / 60.8
     - 17.4 / 19.8
     - 26.2
   * - cts-54d
     - the same with ICGx5 row gates
     - 362.0 / 255.5
     - 71.8 / 60.6
     - 17.4 / 19.9
     - 22.7
   * - cts-54e
     - row gates drive leaves over up to 200 um without a branch level
     - 359.1 / 255.4
     - 68.9 / 60.5
     - 17.4 / 19.9
     - 22.4
   * - cts-54f
     - row taps on the channel's run, one stage ahead of the group buffers (not taken)
     - 370.8 / 272.7
     - 66.3 / 63.6
     - 17.4 / 27.5 (fails)
     - 23.3
   * - cts-54g
     - row taps beside their group buffers instead of among their row gates
     - 352.6 / 250.0
     - 71.2 / 63.2
     - 19.1 / 15.2
     - 22.8
   * - cts-54h
     - cts-54g on the mended RTL (commit 48c1b51)
     - 381.2 / 270.0
     - 72.2 / 68.9
     - 11.5 / 14.8
     - not kept
   * - cts-54i
     - the flops of each ODU row moved together to their centre
     - 347.4 / 247.5
     - 72.2 / 62.1
     - 11.4 / 14.8
     - 29.0

What each run showed
--------------------

In cts-54b the ODU rows were the latest roots at up to 369.1 ps, 27 ps after the latest
other root (342.1 ps), because the tree builder gave each row three levels and 69 ps below
its gate. The flow's own leaves (``flow/cts_leaf.tcl``) need a gate that can drive them.
Driven by the rows' ICGx2 they came out 8 ps later still (cts-54c), with the ICGx5 of the
regional gates 15 ps earlier than that (cts-54d), and leaves over up to 200 um without a
branch level took 3 ps more off (cts-54e).

The row taps stood among their row gates, 100 um from the group buffer, and the tap alone
took 46 ps in cts-54b. Hung one stage earlier, on the channel's run (cts-54f), their wire
slowed the whole trunk by about 30 ps and the window at FF failed, so that was not kept.
Beside the group buffer (cts-54g), the group's wire is short and the tree below the tap
reaches the rows.

On the mended RTL the placement moved again, some ODU rows needed up to seven leaves, and
the rows were the latest roots at up to 381.8 ps (cts-54h). The paths from the rows' flops
have at least 382 ps of slack at that stage, so the flops of each ODU row are moved together to their centre before the tree is
built (cts-54i), and each row then needs two leaves.

A trial that held each ingress unit's registers to its half of the core for global
placement (place-54a) stopped in the placer (GPL-0303), because a region closes its rows to
every other cell, and was not pursued.

Routed
------

.. list-table:: Routed, mended RTL, clock report (ps)
   :header-rows: 1
   :widths: 10 34 16 14 12 14

   * - Layout
     - Flow, extraction
     - Insertion SS / FF
     - Skew
     - Window
     - Least SRAM lead at FF
   * - route-54a
     - cts-54h, the flow's extraction
     - 391.4 / 259.1
     - 82.4 (fails) / 58.4
     - 9.9 / 6.9
     - 20.9
   * - route-54b
     - cts-54i, sign-off's extraction
     - 365.8 / 256.6
     - 79.6 / 64.9
     - 9.3 / 14.2
     - 28.2
   * - route-54c
     - route-54b with SRAM leads trimmed to 33 ps at SS (37 ps for a context SRAM),
       sign-off's extraction
     - 363.7 / 255.5
     - 61.8 / 57.5
     - 9.9 / 13.8
     - 21.8

On route-54b the earliest sinks were the SRAM clock pins, which led by up to 52.9 ps at SS,
and skew came within 0.4 ps of its limit. The SRAM clocks are trimmed to 33 ps at SS and a
context SRAM to 37 ps (route-54c), which took skew to 61.8 ps and left every SRAM at least
21.8 ps of lead at FF against the 20 ps that the specification derives. The context SRAM
reads keep 58.3 ps (working) and 106.6 ps (protect) of setup slack at SS there.

Sign-off's extraction reads insertion 10 to 11 ps later than the flow's own (354.8 and
353.8 ps on route-54b and route-54c), and skew 1 to 5 ps lower. Insertion still misses
the 350 ps target by 13.7 ps on route-54c, where the latest register is the selector's
``s6_pick[6]``. At the tree stage the latest roots before balancing were still the ODU
rows (348.5 ps in cts-54i), whose path runs through the row tap and its tree below the
group buffer, a stage more than a unit gate's.

Not checked in these runs: setup and hold at sign-off (the flow's final report read +29.5
and +19.8 ps on route-54c), and every other sign-off check. The release run that follows
checks them on the same flow.

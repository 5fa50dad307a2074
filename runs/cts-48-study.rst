Clock tree study at NUM_ODU = 48
================================

These runs took the legal placement of the RTL of d857d5d (as in place-48-final) and ran
the flow's clock tree step in one session with a measurement after each of its steps: the
trunk and the tree builder, the legalization that follows it, and the post-tree step of
``flow/cts_post.tcl`` (SRAM clocks, setup and hold repair, legalization). Each clock root
(a regional gate, a tap, a row gate of the register file) was followed through its buffers
to its registers. Figures come from ``scripts/clock_report.tcl`` on the placement's
estimate of the parasitics, 4 threads.

Where the insertion goes
------------------------

Cts-48s0 is the committed tree step on this placement. At SS the edge reaches the gates
as follows (latest arrivals, ps)::

  clk_core pin to root mux output                     49.5
  root trunk buffer (BUFx24)                          77.4
  about 200 um of M6/M7 wire to the channel buffers  138 to 141
  channel buffers, each driving six leaf buffers     187 to 189
  wire and leaf buffer, at the gate's CLK            223 to 241
  gate output (ICGx5)                                252 to 271

Below the gates the trees take 101 to 150 ps for the banks, 188 for the comparator and
arbiter, 187 for the selector and 226 to 229 for the two ingress units, against 120 in the
budget. The trunk itself is 43 to 61 ps over its 180 ps. The 130 row gates of the register
file hang on the tap trees, so their clock pins see the edge at 353 to 361 ps. Each RVT
ICGx1 adds 25 to 39 ps and its row of flops another 34 to 107, so that row 10 reaches
493 ps, close to the latest sink of the design (a working ingress flop at 500 ps). The
earliest sinks are the few flops right at the small taps (253 ps at bank 1's tap), so
skew comes from both ends.

The 55 to 100 ps spread of the bank trees
-----------------------------------------

There is no such spread among registers. The flops of every bank tree lie within 1.3 to
2.4 ps of each other after the tree builder, after legalization and after repair, in
these runs and in the database of cts-48r4 measured again. Legalization moved none of
the 1,742 tree buffers, repair resized none, and the last legalization moved about 20 of
them by at most 1.3 um. The spread is the SRAM clock pin, which ``cts_post.tcl`` hangs
from the gate's output through one buffer on purpose, ahead of the leaf tree. In cts-48r4
the bank SRAMs see their edge at 310 to 329 ps and the bank flops at 365 to 418 ps, 55 to
87 ps later. That lead is what the clock report lists as SRAM lead, and it must stay at
30 ps or more at FF.

The post-tree step does slow one region. The context SRAM of each ingress unit stands
about 200 um from its gate, and its buffer stood beside the macro, so the gate drove
that wire. The ingress gates took 40 to 44 ps against 22 to 31 for the others, and their
flops arrived 32 to 38 ps later after the step than before it.

What was tried
--------------

Each run builds on the last one kept. S3 made two changes at once, whose effects lie in
separate trees:

- s1: tree buffers SLVT (BUFx12f, BUFx16f, BUFx24) in place of LVT BUFx8 to BUFx16f. The
  trees below the comparator, selector and ingress gates fell by 34 to 50 ps. Bank leads
  at FF fell to 27.4 ps.
- s2: SRAM buffers BUFx16f, and the ingress SRAMs' buffer moved beside the gate. The bank
  leads passed again, but the unbuffered 200 um wire put the context SRAM clocks 107 to
  138 ps behind their registers at FF. Only the buffer size was kept.
- s3: two buffers on each ingress SRAM line, one beside the gate and one beside the
  macro, and SLVT ICGx2 for the register file's row gates. Row gates took 20 to 37 ps
  and their latest flop came 40 ps earlier. Ingress leads at FF were 22 and 24 ps.
- s4: the gate-side buffer halfway along the line, clear of the banks. Every lead passes
  at FF, but the 100 um left on the gate's output cost 12 ps at the gate and up to 20 ps
  at the ingress flops.
- s5: that buffer a quarter of the way out. Every lead passes, with 42 ps or more for the
  context SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - s0
     - s1
     - s2
     - s3
     - s4
     - s5
     - Limit
   * - insertion SS / FF
     - 500.1 / 338.3
     - 473.4 / 329.9
     - 515.2 / 435.3
     - 433.7 / 307.3
     - 449.1 / 316.0
     - 446.0 / 314.6
     - 350 ps
   * - skew SS / FF
     - 246.8 / 149.4
     - 220.0 / 141.0
     - 261.9 / 246.4
     - 180.3 / 118.4
     - 195.8 / 127.1
     - 192.7 / 125.7
     - 80 ps
   * - gate window SS / FF
     - 17.9 / 16.9
     - 17.9 / 16.9
     - 17.9 / 16.9
     - 17.9 / 16.9
     - 17.9 / 16.9
     - 17.9 / 16.9
     - 25 ps
   * - least SRAM lead at FF
     - 32.3
     - 27.4
     - -137.8
     - 22.0
     - 33.2
     - 33.1
     - 30 ps
   * - SLVT share
     - 6.4%
     - 7.6%
     - 8.4%
     - 7.6%
     - 8.1%
     - 10.4%
     - 35%
   * - WNS / TNS at SS after repair
     - -98.7 / -2.87
     - -69.1 / -1.25
     - -66.6 / -1.53
     - -63.8 / -0.92
     - -66.9 / -1.15
     - -61.8 / -0.19
     - ps / ns
   * - worst hold after repair
     - 1.6
     - 2.8
     - 2.3
     - 4.0
     - 1.2
     - 10.1
     - ps

The gated-flop share stayed at 94.5% throughout. WNS, TNS and hold are the step's own
report after repair, which does not repeat to a few picoseconds: s5 differs from s4 by
where two buffers stand, yet its TNS came out at -0.19 ns and its SLVT share 2.3 points
higher.

The flow now takes the changes of s5 in ``flow/cts_trunk.tcl`` and ``flow/cts_post.tcl``.
Against s0 they take 54 ps off insertion and skew at SS, and hold the gate window and
every SRAM lead. The tree step now names its buffers itself, so ``CTS_BUF_LIST`` in the
layout settings is no longer read. A run of the scripts as they now stand (s6) gave the
figures of s5 to the tenth of a picosecond.

What is left
------------

Insertion and skew still miss at SS by far. The trunk arrives 43 to 61 ps over its budget.
Most of it is in the two channel buffers (48 ps each, with six leaf buffers on each) and
in the unrepeated 200 um run from the root buffer to them (61 to 64 ps). The regional
trees of the comparator, selector and ingress units still take 140 to 190 ps, because
their flops cover the core (see cts-48 and place-48-regions). The flops at the small taps
see the edge about 180 ps before the latest ones. Not tried here: cluster size and
diameter, a skew target per gated tree, guide regions, and delaying the small taps, whose
registers launch the gate enables.

Not checked: routing, extracted parasitics, hold at FF after routing, and timing of the
enable paths to the row gates with their new drive. The figures rest on the SRAMs'
typical views and are estimates.

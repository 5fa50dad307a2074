==========================
Alturas-SNCP specification
==========================

Alturas-SNCP is the hitless 1+1 subnetwork connection protection selector of one 100G
slice. Every ODU of the slice reaches the block twice, as a working and a protect copy
that crossed the network on different paths. We hold the copy that arrives first in a
slot-interleaved buffer until the later copy catches up, so that both copies of a word
land at the same address. The egress mapper reads one stream out of that buffer, and an
ODU can move from one copy to the other at a multiframe boundary without losing or
repeating a word.

The block is one flat level in ASAP7 at 1.0625 GHz (941 ps), with about 112,000 cells,
eight 256 x 256 bank macros and two 128 x 64 context macros. What is seen at its ports
and registers is given in the interface specification. This document describes how the
block works inside, where it sits on the die and how its budgets were sized.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - Unit
     - Instances
     - Clock
     - Job
   * - ingress
     - ``u_ingress_w``, ``u_ingress_p``
     - ``gclk_ing_w``, ``gclk_ing_p``
     - port registers, calendar check, slot lookup, per-ODU positions, write decision,
       bank write requests
   * - context pipeline and SRAM
     - one in each ingress unit
     - as its ingress unit
     - frame tracking at each marker, comparator state, one ``ram_1r1w_128x64`` each
   * - comparator
     - ``u_cmp``
     - ``gclk_cmp``
     - time-sliced over ODUs, names the lead copy and the delay, seeds later copies,
       supervises the reader
   * - arbiter
     - ``u_arb``
     - ``gclk_cmp``
     - debounce, hold-off, wait-to-restore, commands, switch decision and boundary
   * - bank controller
     - ``u_bank0`` to ``u_bank7``
     - ``gclk_bank0`` to ``gclk_bank7``
     - write queue, read-merge-write of 256-bit lines, egress reads, macro pin and
       capture registers
   * - selector
     - ``u_sel``
     - ``gclk_sel``
     - egress request pipeline, per-ODU reader, read return, east port registers
   * - register port
     - ``u_cfg_port``
     - ``clk_cfg``
     - request and acknowledge on the south edge, crossing to the core half
   * - register file
     - ``u_regs``
     - ``clk``, rows gated
     - slot map, per-ODU configuration, commands, status and counters
   * - clocking and reset
     - ``u_clocks``
     - roots
     - root muxes, twelve regional gates, reset synchronizers, stretch and regional
       reset copies

Each unit receives the ungated core clock ``clk``, a gated clock and its own copy of
the synchronous core reset (see `Core reset alone`_). Units do not build clocks. Port
registers, gate enables, reset synchronizers and copies, and the calendar spacing
counters run on ``clk``.

Signals between units
---------------------

No unit reads another unit's per-ODU state whole. Where a unit needs the state of one
ODU, it sends the ODU's number (or the slot's) to the unit that keeps the state, which
selects it and registers the answer there, or it keeps a copy written from the owner's
registered updates. Each exchange is described with the unit that answers it below, and
each gives the reader the same value in the same cycle as the whole read did, so no
decision moves. A whole read pulls the owner's flops towards every reader, which spreads
a unit over the core and lengthens the tree below its gate (see `Gating`_).

``scripts/unit_links.py`` holds the design to this. On the synthesized netlist it counts,
for each ordered pair of units, the flop and SRAM output bits of the first unit that reach
a flop, clock gate or SRAM of the second through logic alone. The limit is 160 bits for
every pair among the two ingress units, the comparator, the arbiter, the selector and the
register file (``scripts/unit_links.limits``). A whole read of one bit of every ODU is
already 48 bits at ``NUM_ODU`` 48 and 80 at 80, and release 1.1 sent up to 1,728 bits
between two units. The widest exchange now, the context pipeline's response bundle from
an ingress unit to the comparator, is 152 bits and does not grow with ``NUM_ODU``. Pairs
with the clock unit have no limit, because a gate request is a reduction over many flops
of its unit that crosses as one wire. The counts before and after are in the run record
"Signals between units".


Ingress
-------

An ingress unit handles one stream in four stages behind its pin registers. The pin
registers take the word at the west pins on the ungated clock, with no logic ahead of
them, since the port budget leaves none. P0 decodes the slot for the ingress gate and
checks the calendar rule with eight 3-bit spacing counters, one for each bank. I1 looks up the slot's ODU, its rank and the ODU's slot count ``k`` in the
register file. I2 updates the ODU's position, handles a frame marker, checks the switch
boundary and decides whether the word is written. I3 registers the bank write request
(bank, word address and data), which enters the bank controller's queue at the next
edge. Two words of one ODU in consecutive cycles are handled by a bypass in I2.

A word is refused in P0 if it breaks the calendar rule, names a slot of 80 or more, or
arrives while the core is not ready. The first two cases are counted. Words of unmapped
slots or disabled ODUs pass P0 and are dropped in I1, counted apart.

State of other units
~~~~~~~~~~~~~~~~~~~~

The write decision in I2 needs per-ODU state that other units keep: the other ingress
unit's position of the ODU for the live window and the ahead test, the arbiter's role,
pending switch, new side, boundary and passed flag, and the comparator's permit. Each is
read for the word's own ODU only. In I1 the unit sends the ODU number from its I1
register (``query_odu``) to the other ingress unit, the comparator and the arbiter. Each
of them selects its own per-ODU flops for that ODU and registers the result at the edge
that ends I1, the edge that also loads the unit's I2 registers. I2 uses these answer
registers where it used its own I2 copies before, so every decision is taken on the
same flop values in the same cycle. Only 8 bits go out and 42 come back per word,
instead of every ODU's state every cycle, and each source keeps its state beside its
own gate.

The answer registers run on ``clk``. The source's gate may be closed while a word is in
I1, since the comparator and arbiter gate follows the visits and the other ingress gate
follows the other stream. An answer changes at every edge, which is safe because a word
always leaves I1 and I2 on consecutive edges (its own gate requests cover both). The
assertion ``a_word_answered`` checks that, and a number of 48 or more selects nothing,
as the one-hot view did.

The comparator's excess and latest-word flops follow every word taken in I1. They used
to get a one-hot vector of 48 bits from each unit. Now they get ``query_valid`` and
``query_odu``, both I1 registers, and the comparator decodes them with its own
``cfg_odu_enable`` in the same cycle, which gives the same vector. ``i1_hot`` is loaded
from the decode of the same lookup as ``i1_odu``, so the two never differ.

Where the old I2 register held a function of a remote and a local value, the local
operand is registered into I2 and the function is computed there: the other side's next
ring index at the word's rank, the ahead test on the word counts (with the same-cycle
seed flag), and the boundary test ``signed8(mfas - B) >= 0`` on the marker's MFAS from
``i2_data``. This puts a 7-bit compare and a ring increment ahead of the window check,
and an 8-bit subtraction ahead of the boundary test, on I2 paths that start at the
sources' answer registers.

.. list-table:: Exchange ports of an ingress unit (W shown, P mirrored)
   :header-rows: 1
   :widths: 26 8 8 28 30

   * - Port
     - Bits
     - Dir
     - Source or sink
     - Taken
   * - ``query_valid``
     - 1
     - out
     - I1 register ``i1_valid``
     - by the comparator in I1
   * - ``query_odu``
     - 7
     - out
     - I1 register ``i1_odu``
     - by the sources at the edge that ends I1
   * - ``other_r``, ``other_last_p``, ``other_n``
     - 6, 7, 16
     - in
     - other unit's ``answer_*``
     - in I2
   * - ``other_odu``
     - 7
     - in
     - other unit's ``query_odu``
     - at the edge that ends the other unit's I1
   * - ``answer_r``, ``answer_last_p``, ``answer_n``
     - 6, 7, 16
     - out
     - own ``r``, ``last_p`` and ``n`` of ``other_odu``, on ``clk``
     - by the other unit in its I2
   * - ``permit``
     - 1
     - in
     - comparator ``w_word_permit``
     - in I2
   * - ``arb_word_role``, ``arb_word_pending``, ``arb_word_new_sel``, ``arb_word_passed``
     - 1 each
     - in
     - arbiter ``w_word_*``
     - in I2
   * - ``arb_word_boundary``
     - 8
     - in
     - arbiter ``w_word_boundary``
     - in I2
   * - ``arb_start_valid``, ``arb_start_odu``
     - 1, 7
     - in
     - arbiter S3 registers
     - in the cycle before the write-back edge that starts a switch

The unit keeps its own passed flag per ODU from the marker that passes the boundary,
because the arbiter hears of it some cycles later. The flag used to be cleared at every
gated edge at which the arbiter showed the ODU not pending or passed by this side, which
needed both of the arbiter's 48-bit vectors. Now it is cleared only when a switch of the
ODU starts. The arbiter sends the start from its S3 registers in the cycle before the
write-back edge that sets ``pending``. The unit clears the flag on that edge if its gate
is open. Otherwise it holds the start on ``clk`` and masks the flag in the I1 view until
its next gated edge. Starts are write-backs of different visits, at least four cycles
apart, and the hold asks for the gate, so one hold register is enough (assertion
``a_start_overrun``).

The decisions stay the same. The flag is read only through ``passed_known``, and that
matters only when the word's answer shows the switch pending and not yet passed by this
side. With the arbiter's passed flag set, the boundary test is off and the arbiter's
role already names the new side. In that state the arbiter has not changed the ODU's
pending or passed flag since the start. The old rule cleared a flag within two edges of
the arbiter showing the ODU not pending or passed, and the next start is a later
visit's write-back, so the old flag there is set exactly when a marker of this side has
passed the boundary since the start. The new flag is cleared at the start and set by
the same markers. No marker sets it on the start edge itself, because its answer showed
the ODU not yet pending (assertion ``a_start_unpassed``). Between switches the new flag
can stay set where the old one was cleared, and that value is never used. A disabled
ODU's flag is cleared as before, and the gate is asked for while one is set. The gate
no longer opens only to clear a stale flag.

Context pipeline and SRAM
-------------------------

Each ingress unit keeps one 64-bit context word per ODU in its ``ram_1r1w_128x64``. A
marker reads the word in C0, updates it in C1 and writes it back in C2. Markers of
different ODUs can come back to back, so the read and write ports are both needed in
one cycle. An operation on the same ODU within two cycles takes the result of the one
ahead of it from the C1 or C2 register instead of the SRAM, which still holds the old
word.

The comparator uses the same pipeline. Its operations (a read, or a merge of its flags
and of a frame-count offset) enter only in a cycle without a marker operation, and go
through the same bypass. The tracker and the comparator therefore do not write back a
stale copy of each other's fields.

.. list-table:: Context word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - tracker state (no marker yet, reference marker, one good step, in multiframe)
   * - [3:2]
     - spare, written 0
   * - [15:4]
     - frame count ``fc`` (low 8 bits follow MFAS, upper 4 bits count its wraps)
   * - [19:16]
     - signature of the last marker word
   * - [35:20]
     - word number expected at the next marker, ``N_mk + F``
   * - [36]
     - expected word number valid (frame length known)
   * - [52:37]
     - word number ``N_mk`` of the last marker
   * - [59:53]
     - slot rank of the last marker
   * - [63:60]
     - comparator flags {mismatch, long, hitless, lead}

The frame length ``F`` is the difference of the two word numbers. Keeping the next
marker's word number instead of ``F`` makes the length check an equality right after the
SRAM read. The signature is the XOR of the 18 nibbles of bytes 7 to 15 of the marker
word (``data[71:0]``), the overhead after MFAS. Bytes 0 to 5 are the constant frame
alignment pattern and byte 6 is MFAS itself, so they would add nothing. The fold is a
tree of five XOR levels on the word in the cycle that starts its marker operation. No
unit reads the upper bits of ``fc``, so 4 of them are enough.

After a core reset both context SRAMs are cleared one entry a cycle, 128 cycles in all,
before the core is ready.

Frame tracking
~~~~~~~~~~~~~~

A marker word carries MFAS in byte 6 (``data[79:72]``). The frame length is the number
of ODU words from one marker to the next, learnt from the traffic. A copy goes into
multiframe after three markers in a row whose MFAS values each rise by one and whose two
frame lengths are equal, and ``F`` is then fixed. In multiframe, a single marker with a
wrong MFAS takes the copy out, and so does a single frame of another length. A frame of
another length means that words were lost or added, and a wrong MFAS after a frame of the
right length can mean that whole frames were lost, which would leave the copy's word
numbers short by those frames. A bit error in MFAS therefore also costs a realignment. Leaving multiframe clears the side's ``aligned`` and
``seeded`` flags for that ODU, and the copy stops writing. It also toggles the side's
epoch bit for the ODU, which the comparator's seeds must carry back (see
`Acquisition`_).

Comparator
----------

The comparator visits the enabled ODUs in turn. A pass over all ODU indices is a sweep,
and disabled ODUs are skipped quickly but still count in it. At a visit it reads both
sides' context words through free slots of their pipelines and samples both sides'
positions in the same cycle, so the snapshot is coherent. It then seeds a copy where
needed, computes the delay, and writes its flags back by merge operations. Each visit
ends with a one-cycle bundle to the arbiter, which processes that ODU at once.

The visit also needs the egress reader of its ODU. The comparator sends its ODU index
and its ISSUE state to the selector, which selects that reader and registers it in every
ISSUE cycle, on the ungated clock and with the same reset as the comparator. The
comparator gate is open at the end of every ISSUE cycle, so these registers load at the
edges at which the comparator's own visit registers loaded before, and the visit sees
the same values in the same cycles. The delay status of the register file needs one
reader's valid bit, which the selector selects by the status ODU without a register.

.. list-table:: Reader of the visited ODU
   :header-rows: 1
   :widths: 24 30 8 38

   * - Signal
     - From, to
     - Width
     - Timing
   * - ``rd_odu``, ``rd_take``
     - comparator to selector
     - 7, 1
     - ODU index and ISSUE state, every cycle
   * - ``cmp_rd_n``, ``cmp_rd_valid``, ``cmp_rd_stall``
     - selector to comparator
     - 16, 1, 1
     - ``Nr``, valid bit and stall flag, loaded at the end of each ISSUE cycle
   * - ``stat_odu``
     - register file to selector and comparator
     - 7
     - ODU of the status access
   * - ``stat_rd_valid``
     - selector to comparator
     - 1
     - that ODU's reader valid bit, in the same cycle

With both copies seeded, the delay is ``d = N_W - N_P`` (signed, 16 bits) in ODU words.
The lead copy is protect when ``d < 0``. It is hitless while both copies are aligned and
seeded, their slot phase matches, it is not long, the reader has no fall-back left to do
and the signature check has found it short (see `Marker checks`_). The comparator grants
the lead side's ``permit`` only while the pair is hitless.

The distance between the copies is the lead copy's word count less the lag copy's. It
moves by one word at each word that only one copy takes, and the ring must hold its
largest value, which comes right after a word of the lead copy. A visit samples both
positions in one cycle, at any phase of the calendar round, so the distance at the
snapshot alone can be up to ``k - 1`` words below that largest value. The comparator
therefore follows the distance between visits as well. For each enabled ODU it keeps an
excess ``e`` (7 bits, on the free-running clock), the largest distance since the ODU's
last snapshot less the present distance, counted in the direction of the lead flag in
force. In each cycle a word of the lead copy alone lowers ``e`` by one, down to 0, a word
of the lag copy alone raises it by one, up to 127, and words of both copies in one cycle
leave it unchanged. At the snapshot the visit reads ``e`` and restarts it from 0 with the
words of that cycle. The largest distance since the last snapshot is then
``m = d_lead + e``, where ``d_lead`` is the snapshot's distance in the direction of the
lead flag in force. A visit writes the lead flag back up to 78 cycles after its
snapshot, and the words between were counted in the old direction, so a write-back that
turns the lead restarts ``e`` from 0, counting the words of that cycle in the new
direction.

At every visit a pair is long when ``|d| > 49 k``, or when ``|d| = 49 k`` and the lag
copy took the latest word of the ODU (one flop per side and ODU keeps which side took
it, or neither when both took one in the same cycle). That part is exact at ``k = 1``.
A visit that finds both copies seeded also calls the pair long when ``m > 49 k``. A pair
stays long until a copy leaves service. Every distance that the pair reaches falls
between two snapshots, so with the excess the rule is exact for every ``k``, and a pair
is flagged at the first visit whose snapshot follows the first word of the lead copy
after which the distance exceeds ``49 k``. The visit that seeds a later copy has no
excess in the new pair's direction and uses the first part alone. It never reports a
pair hitless, and the excess counts from its snapshot, or from its write-back when that
turns the lead. Such a pair is never hitless before the next visit, and a pair over the
limit exceeds it again in every calendar round, so no excess that matters is lost.

A pair that stays just over ``49 k`` words apart exceeds it after one word of the lead
copy in every calendar round of the ODU, so it is flagged at the latest at the first
visit whose snapshot is one calendar round or more after the snapshot of the visit that
seeded the later copy. That is at most ``C + V`` cycles after that snapshot, where
``C`` is the calendar round (80 cycles when every cycle carries a word) and ``V`` is the
visit period given under `Visit period`_. For example, take an ODU on slots 0 to 7 of a
full calendar, with protect 49 rounds and 4 cycles behind working. The distance is
exactly ``49 k = 392`` words in 69 cycles of every 80 and up to 396 in the other 11, so
a snapshot alone would mostly read the pair as hitless. With ``e``, the first visit
whose snapshot follows one of those 11 cycles reads ``m`` above 392 and flags the pair.
A pair exactly 49 rounds apart never exceeds ``49 k`` and is never flagged.

The count ``e`` saturates at 127 only when the lag copy takes 127 words more than the
lead copy between two snapshots, which a pair in service does only while the lead copy
stops. A largest distance reached before such a stop can then be read up to that excess
short.

If the pair is not hitless and the reader is ahead of the selected copy or more than
a ring (``51 k`` words) behind it, the comparator re-centres the reader: it stops the
reader and starts it again (see `Reader start`_). The trail ``N_sel - Nr`` is taken at
one cycle, the snapshot's. The selector's count of the reader lags its steps by up to two
cycles, so the comparator takes that count two cycles after the snapshot, when it holds
every step up to the snapshot. The ring keeps the last 51 words of each slot, so a reader
that trails by ``51 k`` words or less still finds its next word, and one that trails by
more would read a word that a later lap has written over. The trail is therefore allowed
anywhere in ``[0, 51 k]``. It swings by up to ``k`` words with the calendar phase of the
visit, so a tighter bound near the fill of ``k`` words would re-centre a reader that is in
place. A re-centre is a hit and is counted.

Visit period
~~~~~~~~~~~~

A disabled ODU takes one cycle of the sweep. A visit that neither seeds nor credits takes
10 cycles (scan, issue, three cycles for the answers, then evaluate, check, limit, decide
and act). Its ops open the ingress clock gates, so a gate that is closed when the visit
issues or merges adds one cycle each time, and such a visit takes 10 to 12 cycles.
Credit adds 17 cycles for its division, and seeding adds 49 (8 multiply steps, 3 cycles
to form ``d``, two divisions of 17 and 4 cycles for the target position), so no visit
takes more than 78 cycles. On top of that, every cycle in which a marker op or a seed
holds a side's pipeline while the visit issues or merges adds one cycle. The visit
period ``V`` of an ODU, from one of its snapshots to the next, is one sweep: with ``n``
of the 48 ODUs enabled and none seeding, ``10 n + (48 - n)`` to ``12 n + (48 - n)``
cycles plus the held cycles (480 to 576 cycles with all enabled), and never more than
``78 n + (48 - n)`` plus the held cycles. With 3 ODUs enabled and traffic on 50 of the
80 slots, the bench run ``test=align`` (commit e42c857) showed 114 visits of ODU 1 75 to
80 cycles apart, against 75 to 81 by this count, and two sweeps with a seeding visit of
125 and 142 cycles.

Marker checks
~~~~~~~~~~~~~

Two checks compare the copies' markers of one frame. The slot check runs at the visit.
When both copies are in service and their last markers carry the same MFAS, it compares
the two markers' slot ranks, and a different rank is a slot phase mismatch. Once a pair
is long, the check is not made.

The signature check tells a pair a multiple of 256 frames apart from a short one. MFAS
cannot tell them apart, and the measured delay of such a pair is short by that multiple,
so without the check it could read as hitless. Both copies of one frame carry the same
signature, and frames 256 apart carry different ones as long as the overhead changes
from frame to frame. The check works on the markers themselves, so it does not depend on
when the comparator visits.

Each ingress reports every marker of a copy that is in multiframe and seeded, with its
ODU, its MFAS (the tracker's count, ``fc[7:0]``) and its signature, two cycles after the
marker word's cycle in I2, and the comparator registers the report once more. The comparator keeps, for every ODU, one held marker (valid bit,
side, MFAS and signature) and applies each report of side ``X`` with MFAS ``a`` as
follows:

1. Nothing held: the report is held.
2. A marker of ``X`` held: no change, since the other copy has not sent that frame yet.
3. A marker of the other side held with MFAS ``a``: the two signatures are compared,
   and the held marker is dropped.
4. A marker of the other side held with MFAS ``h`` and ``signed8(a - h) > 0``: the other
   copy has passed ``h`` without sending it, and the report is held instead.
5. A marker of the other side held with ``signed8(a - h) < 0``: no change.

When both sides report markers of one ODU in the same cycle, the working report is
applied first. Each frame is therefore compared once, and the copy whose marker comes
first is always the one held. A pair that is ``j`` whole frames apart (``j`` is the
measured delay divided by the frame length, rounded down) compares one frame in every
``j + 1``.

A difference arms the check, an equal comparison disarms it, and a second difference
while armed flags the pair far. Two comparisons in a row are always of two different
frames, so a single bit error in one copy's marker word cannot flag a hitless pair.

The same comparisons decide when a pair is short enough to be hitless. Two different
frames share a 4-bit signature once in 16, so one equal comparison would let one far pair
in 16 read hitless until it is flagged. A pair is found short only once three
comparisons in a row have been equal since the ODU was last watched. A difference before
that starts the count again, and once found short the pair stays so while it is watched.
A far pair meets three equal comparisons in a row before two different ones in about one
case in 2,000, and only then reads hitless until it is flagged. A short pair is found
short at the first visit that starts after the lag copy's marker of the third
comparison, within ``3 j + 4`` frames of the lag copy and one visit period ``V`` after the
watching visit ends. The count takes two flops per ODU beside the held marker. The
held marker, the armed bit and the far bit are cleared while the ODU is not watched.
Each visit that finds both copies in service, with the reader running, watches the ODU
as long as the pair is not long, and every other visit stops watching it, so the state starts afresh whenever a copy
leaves service, is seeded again or the pair is flagged. The visit reads the far bit, and
a far pair is then long until either copy leaves service, and behaves as one. It is not
hitless, only the selected copy writes, a switch takes effect at once and counts a hit,
and the reader trails the selected copy. Its delay reads modulo 256 frames. The held
marker takes 16 flops per ODU on the free-running clock, since reports can come in any
cycle, and the watch bit one more on the comparator's clock.

Take the first visit that finds both copies in service and watches the ODU. The first
marker of the lead copy after it is held, or takes over from a lag marker, within one
frame, and the lag copy sends that frame at most ``j + 1`` frames later. The next
comparison comes ``j + 1`` frames after that. A far pair is therefore flagged at the
first visit that starts after the lag copy's marker of the second comparison, that is
within ``2 j + 3`` frames of the lag copy and one visit period ``V`` after the watching
visit ends. A frame of ``F`` words on ``k`` slots lasts ``80 F / k`` cycles on a full
calendar. Examples with 956-word frames:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Pair
     - Slots
     - ``j``
     - Flagged within
   * - 256 frames plus less than one frame
     - any
     - 0
     - 3 frames and ``V`` (2,868 cycles and ``V`` on 80 slots)
   * - 256 frames plus or minus 1 frame
     - 20 or 80
     - 1
     - 5 frames and ``V`` (4,780 cycles and ``V`` on 80 slots)
   * - 256 frames plus or minus 2 frames
     - 80
     - 2
     - 7 frames and ``V`` (6,692 cycles and ``V``)
   * - 256 frames plus or minus 4 frames
     - 80
     - 4
     - 11 frames and ``V`` (10,516 cycles and ``V``)
   * - 256 frames plus or minus 1, 2 or 4 frames
     - 1
     - 1 to 4
     - long at the seeding visit, since the measured delay is above ``49 k``
   * - 256 frames plus or minus 2 or 4 frames
     - 20
     - 2 or 4
     - long at the seeding visit, as above

The check covers every pair whose measured delay is below 127 frames, which with frames
of 956 words is the whole hitless range of every ODU size (``49 k`` is at most 3,920
words, or 4.1 frames, so ``j`` is at most 4). With short test frames the hitless range
can exceed 127 frames, and the delay is then not measured correctly either (see
`Acquisition`_).

Arbiter
-------

The arbiter keeps the protection state of each ODU and is described under
`Protection switching`_.

It answers each ingress unit for the ODU of that unit's word in I1, as described under
`State of other units`_, with one set of answer registers per unit on ``clk``. The
comparator answers the same way with the lead side's permit. A switch start is sent as
one event, since the visit pipeline writes one ODU back at a time and both units clear
their flag for it.

.. list-table:: Exchange ports of the arbiter and the comparator
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Bits
     - Dir
     - Meaning
   * - ``w_query_odu``, ``p_query_odu``
     - 7 each
     - in
     - ODU of each unit's word in I1
   * - ``w_query_valid``, ``p_query_valid``
     - 1 each
     - in
     - comparator, a word in I1, decoded into the words taken per ODU
   * - ``w_word_role``, ``p_word_role``
     - 1 each
     - out
     - role of the queried ODU on that side, registered on ``clk``
   * - ``w_word_pending``, ``w_word_new_sel``, ``w_word_passed`` and the ``p_`` set
     - 1 each
     - out
     - pending switch, new side and that side's passed flag, registered on ``clk``
   * - ``w_word_boundary``, ``p_word_boundary``
     - 8 each
     - out
     - boundary MFAS ``B``, registered on ``clk``
   * - ``start_valid``, ``start_odu``
     - 1, 7
     - out
     - S3 of a visit that starts a hitless switch of ``start_odu``
   * - ``w_word_permit``, ``p_word_permit``
     - 1 each
     - out
     - comparator, the lead side's permit of the queried ODU, registered on ``clk``

Bank controller
---------------

A bank controller takes at most one egress read and one write from each ingress side in
a cycle. Egress reads go first. Writes wait in a queue of two entries, the bound derived
under `Bank queue depth`_, and an assertion checks that it does not overflow. The writes
are applied one at a time, each as a read-merge-write of its 256-bit line (see
`Read-merge-write`_). An egress read of a word with a write still in the queue returns
that write's data. The address, enable, write-enable and write-data registers sit at the
macro pins, and the read data is captured beside the macro.

Selector
--------

The selector answers egress requests through a fixed pipeline of 7 cycles (see
`Egress path`_). It keeps a reader for every ODU (round ``Rr``, rank ``last_pr``, word
number ``Nr`` and a valid bit), loads it from one side's position when the comparator or
the arbiter asks, and returns an empty answer for a stall, an unmapped slot, a disabled
ODU, a reader that is not loaded, or a request that the reader may not serve yet (see
`Reader`_).

Register port and register file
-------------------------------

The register port's clk_cfg half talks to the master and crosses each access to the
register file with a four-phase handshake. The register file runs on the ungated core
clock, and its rows sit behind clock gates of their own that open for a write to that
row. An access goes through decode, lookup, check and execute, one cycle each. The
slot's old entry is read in decode. Lookup then samples both busy checks of a
``SLOT_MAP`` write (the slot's old ODU and the new one enabled) and the ``ODU_CFG``
word, so check only combines registered flags. A write
to ``ODU_CFG`` then walks the 80 slots once to compute the ODU's slot count ``k`` and the
rank of each of its slots, in increasing slot number, before it completes. The crossing
is described under `Register port crossing`_.

Configuration reads
~~~~~~~~~~~~~~~~~~~

The rows stay in the register file, which serves the register port's reads and the
busy checks from them. No unit sees a whole row array. A unit that needs a field of
every slot or ODU in every cycle keeps its own copy, and a unit that needs the fields of
the one slot or ODU it works on sends that number to the register file, which muxes the
row there and registers it. Both forms give the reader the value it read from the
rows before, in the same cycle, so no decision moves.

Copies are written from a broadcast of the row writes. The register file sends the
strobe, the row number and the field from its own flops, and every copy is written at
the edge at which the register file writes its row. In reset every copy clears, as the
rows do. A slot walk rewrites the ODU and rank of mapped slots only and leaves their
valid bit set, so the slot broadcast carries the port writes to ``SLOT_MAP`` alone
(an assertion checks that no walk write changes a valid bit).

Each copy runs on the gated clock of its unit and holds its value unless the strobe
names its row, so it is a sink of the unit's regional tree. A unit's gate passes edge
``e`` only if ``gate_req`` was high in cycle ``e - 2`` (see `Gating`_), but the strobes are
flops set at edge ``e - 1``. The register file therefore also sends the next value of
each strobe flop (``slot_write_next``, ``odu_write_next``), and every unit that keeps a
copy adds it to its ``gate_req``. In reset the gates are held open. Each unit asserts
that its gate is open in every cycle in which a strobe is high (``a_slot_copy_clocked``,
``a_odu_copy_clocked``). A clock gate of its own for each copy made deep trees, because
the copies are read per ODU all over their unit and spread with it. On the placed
design those trees took five to seven levels and 170 to 200 ps, and the tree balancing
delayed every other tree up to them.

.. list-table:: Row write broadcasts
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Bits
     - Meaning
   * - ``slot_write_valid``
     - 1
     - a ``SLOT_MAP`` write takes effect at the next edge (the execute cycle)
   * - ``slot_write_slot``
     - 7
     - slot number
   * - ``slot_write_mapped``
     - 1
     - new valid bit (bit 7 of the write)
   * - ``odu_write_valid``
     - 1
     - an ``ODU_CFG`` write takes effect at the next edge (the cycle after the walk)
   * - ``odu_write_odu``
     - 7
     - ODU number
   * - ``odu_write_enable``
     - 1
     - new enable bit (bit 0 of the write)
   * - ``odu_write_slots``
     - 7
     - the ODU's slot count ``k`` that the walk counted
   * - ``slot_write_next``
     - 1
     - ``slot_write_valid`` at the next edge (the check cycle), not a register
   * - ``odu_write_next``
     - 1
     - ``odu_write_valid`` at the next edge (the last cycle of the walk), not a register

.. list-table:: Copies
   :header-rows: 1
   :widths: 20 22 14 44

   * - Unit
     - Copy
     - Clock
     - Read
   * - each ingress unit
     - slot valid bits (80), ODU enables (48)
     - ``gclk_ing_w``, ``gclk_ing_p``
     - valid bit of the word's slot at the pin stage, which opens the gate for P0, and
       in P0, which decides the take, and every ODU's enable, which holds its positions
       in reset
   * - comparator
     - ODU enables (48)
     - ``gclk_cmp``
     - the scan, the row clears and the excess counters
   * - arbiter
     - ODU enables (48)
     - ``gclk_cmp``
     - the row clears and the gate request
   * - selector
     - ODU enables (48), slot counts (48 x 7)
     - ``gclk_sel``
     - the request hit, the reader clears, the gate request and the clears of the guard
       input copies, and the reader's last-rank flag

The slot valid bit at the pin stage cannot be a registered read. The gate request for
the P0 edge depends on it in the pin cycle itself, and ``pin_slot`` is the earliest
register that holds the slot number. The register file picks the slot's ODU and rank in
P0, so the word is taken only if its slot is still valid in P0. A ``SLOT_MAP`` write
between the two edges then never pairs the old valid bit with the new ODU number, and
the word is counted as unprovisioned.

.. list-table:: Registered reads (cycle 0 is the cycle in which the reader sends the number)
   :header-rows: 1
   :widths: 22 18 60

   * - Number sent
     - Answer, bits
     - Use in cycle 1
   * - ``w_map_slot``, ``p_map_slot`` (each ingress unit's ``p0_slot``)
     - ``*_map_odu`` 7, ``*_map_rank`` 7
     - I1 (``i1_odu``, ``i1_rank``, and ``i1_hot`` decoded in the unit)
   * - ``eg_map_slot`` (the selector's ``s1_slot``)
     - ``eg_map_valid`` 1, ``eg_map_odu`` 7, ``eg_map_rank`` 7, ``eg_map_rank_before`` 7,
       ``eg_map_rank_zero`` 1, ``eg_map_rank_after`` 7, ``eg_map_high`` 3, ``eg_map_low`` 16
     - s2 (``s2_go`` is the registered calendar pass and ``eg_map_valid``)
   * - ``load_high``, ``load_low`` (the selector's load select)
     - ``load_slots`` 7
     - the cycle in which ``load_valid`` is set
   * - ``visit_odu`` (the comparator's ``odu_index``)
     - ``visit_slots`` 7, ``visit_revertive`` 1, ``visit_bpow`` 4, ``visit_holdoff`` 8,
       ``visit_wtr`` 8
     - the comparator's ISSUE cycles and the arbiter's S1 read (``visit_valid``)

The ingress and selector lookups were already registered in the reader, and the
register now sits in the register file. The ingress I1 registers ran on the unit's
gated clock and the register file's run on the ungated one, so they differ in cycles
after a closed edge. Everything that reads them is qualified by ``i1_valid``, which is set
only at an edge of the gated clock and always meets an open one next (assertion
``a_lookup_fresh``), so in every cycle that counts both hold the row of the same slot.
The reader load's ``load_valid`` follows the same rule, because the selector's gate
request includes ``load_in_valid``.

The reader's last-rank flag is ``rank + 1 = k`` of the slot's ODU, compared in s2 for
every ODU as before, now against the selector's own copy of the slot counts, which the ODU
broadcast writes with the enables (``odu_write_slots``, 7 bits). Computing the flag in the
register file in s1 put the slot select, the ODU select of the slot counts and the compare
in series behind the wire from the east pins, and missed setup by 82 ps on the placed
design. Selecting the count in s2 by the registered ODU instead pulled every row's count
towards the selector, 270 um from the rest of its row, and each row's tree grew to seven
levels (run record "Signals between units").

The visit read returns the row as of the cycle after the number was sent, and a field
written at the same edge is taken from the write bus rather than the row, so the register
holds what the row holds in the reader's cycle. The visit read further needs the number to
stand still for one cycle before each use, which holds because ``odu_index`` only moves in
SCAN, ACT and MERGE and never into ISSUE or ACT (an assertion in the comparator checks it).

Each request wire now ends in a row mux and a register in the register file, and each
answer leaves a register there. The answers enter the reader's stage logic (the ODU decode
and position mux in I1, the reader selects in s2) after a wire from the register file,
where the rows used to reach the reader's lookup mux in the cycle before.

Configuration flops
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Flops
     - Added
     - Removed
   * - copies in the ingress units (2 x 128)
     - 256
     -
   * - copies in comparator, arbiter and selector (3 x 48)
     - 144
     -
   * - register file lookup and visit registers
     - 106
     -
   * - register file broadcast strobes
     - 2
     -
   * - ingress ``work_open_q`` (2 x 1)
     - 2
     -
   * - ingress ``i1_hot``, ``i1_odu``, ``i1_rank`` (2 x 62)
     -
     - 124
   * - selector s2 lookup registers and ``load_slots``
     -
     - 55
   * - total
     - 510
     - 179

The net is 331 flops and no clock gate. The copies are on their units' gated clocks,
and the register file's 108 new registers and the two ``work_open_q`` flops are on the
ungated clock.

Status reads
~~~~~~~~~~~~

``ODU_CMD``, ``ODU_STATUS`` and ``ODU_COUNT`` are read where their flops are. The
register file sends the ODU number of the access (``stat_odu``, from ``addr_q``) to the
arbiter, the comparator and both ingress units, with a strobe ``stat_take`` that is high
in the lookup cycle of a read of one of these registers. Each unit selects its own
fields of that ODU and registers them on the edge that ends lookup, and check builds the
read word from these answer registers. Only the read ODU's fields cross the core, and no
unit's per-ODU state is pulled towards the register file.

.. list-table:: Answer registers
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Fields of ``stat_odu``
     - Bits
   * - arbiter
     - selection, pending switch, filtered defects, request, command, switch, hit and
       mismatch counts
     - 36
   * - comparator
     - hitless, long, slot phase mismatch, protect leads, delay
     - 20
   * - ingress, each
     - in service (aligned and seeded)
     - 1

The answer registers run on the ungated clock, because a unit's gate can be closed
during a read. The gated flops that they sample only change on edges of the unit's gated
clock, which are also edges of the ungated clock, so the answer is the value that the
row holds at that edge.

Status is live, and a read returns a sample of it at one edge, the one that ends lookup.
That is 3 core cycles after the register file sees the synchronized request, and
``xack`` rises 2 cycles later. Every field of one read comes from this edge, whichever
unit holds it, so one read is still taken at one core clock edge. A change in the cycles
between lookup and the acknowledge shows in the next read, as it would for any change
after the read.

No read clears anything. A count is cleared only by a write to ``ODU_COUNT``, so no
clear has to act on exactly the value that a read returned. The clear leaves the
register file as ``cnt_clear_valid`` with ``cnt_clear_odu`` on the edge that ends the
write's execute cycle. The arbiter holds it for one cycle and clears the row on the
gated edge after that. A command written to ``ODU_CMD`` takes the same path. The next
access is taken only once ``xreq`` has fallen and risen again through the synchronizer.
Even a request seen in the cycle of the clear pulse, after an access cut short by a cfg
reset, has the row cleared on the edge that starts its lookup, one cycle before its
answer is taken. A read that follows a clear therefore returns the cleared count plus
the events counted since, and a read that precedes it returns the count before. Apart
from a clear and the ODU's disable, only the visit write-back changes a count. It
changes the row on one gated edge and saturates at 255, so a read returns the count before or after a write-back and
never counts an event twice. Events between a read and a later clearing write are lost,
as the interface states. The arbiter asserts that no command or clear, nor its held
copy, is in flight when ``stat_take`` is high, and the register file asserts that
``stat_take`` is high exactly in the lookup cycle of a status read.


Slot buffer
===========

Layout
------

Slot ``s`` lives in bank ``s mod 8``, so each bank holds ten slots. Each slot owns a ring
of 51 words of 128 bits, packed at word address ``(s div 8) * 51 + index`` in its bank.
A bank line of 256 bits holds two neighbouring words. The word at address ``a`` is in
line ``a >> 1`` and half ``a & 1``, where half 0 is bits 127:0. Ten rings take 510 of the
bank's 512 words, so five lines of each bank are shared by two rings. The buffer holds
4,080 words (63.75 KiB of the 64 KiB).

For example, a word of slot 13 with ring index 7 goes to bank 5 at address
``1 * 51 + 7 = 58``, which is half 0 of line 29.

Words are stored by the slot they arrive in. Both copies must carry each word of an ODU
in the same slot, which the interface specification makes an input requirement and the
comparator checks at every frame.

Positions
---------

Each side keeps, for every ODU ``o``, a round ``R[o]`` (0 to 50), the rank ``last_p[o]``
of the last word taken, the 16-bit word number ``N[o]`` of that word and the flags
``aligned[o]`` and ``seeded[o]``. The rank of a slot is its position, in increasing slot
number, among the ``k`` slots of its ODU. Within one calendar round every slot of an ODU
appears once in that order.

A word of ODU ``o`` in a slot of rank ``p`` starts a new round when ``p`` is not above
the last rank taken::

    round  = (p <= last_p[o]) ? (R[o] + 1) mod 51 : R[o]
    R[o]   = round
    last_p[o] = p
    N[o]   = N[o] + 1

Its ring index is ``round``. A disabled ODU holds ``R = 0``, ``last_p = 127`` (none),
``N = 0`` and both flags clear, so the first word taken starts round 1. For a 3-slot ODU,
ranks 0, 1, 2, 0, 1, 2 give rounds 1, 1, 1, 2, 2, 2.

Acquisition
-----------

Both copies must agree on where a word goes, so their rounds must count from one base.
The first copy of a pair to reach multiframe is marked seeded as it stands. Its indices
start wherever its first word put them, and the reader is started from it once it is the
selected copy (see `Reader start`_).

A copy ``Y`` that aligns later, or realigns after an outage, is seeded from the seeded
copy ``X``. The delay is measured between the two copies' markers of one frame, which
MFAS identifies::

    df = signed8(mfas_X - mfas_Y)
    d  = df * F + (N_X - N_mk_X) - (N_Y - N_mk_Y)

``d`` is positive when ``X`` is ahead. It depends only on MFAS and the words counted
since each side's marker, not on the upper count bits that each stream keeps for
itself. The comparator then divides ``|d|`` by ``k`` sequentially, ``|d| = q k + r``
with ``0 <= r < k``, one quotient bit a cycle. For ``d >= 0`` the target position of
``Y`` is::

    last_p = (last_p_X - r) mod k
    R      = R_X - q - (last_p_X < r ? 1 : 0)      (mod 51)

and for ``d < 0`` it is ``last_p = (last_p_X + r) mod k`` and
``R = R_X + q + (last_p_X + r >= k ? 1 : 0)``. The target ``N`` is ``N_X - d``. If the
target rank differs from ``Y``'s rank at the snapshot, the copies do not carry a word
in the same slot. The pair is then marked mismatched, the mismatch is counted and ``Y``
stays unseeded. Otherwise the differences are added to ``Y``'s live ``R`` and ``N``
(additions commute with words taken since the snapshot), ``Y`` is marked seeded and the
upper count difference is merged into ``Y``'s context word.

As an example, take ``k = 4`` with ``X`` at round 10, rank 1, and ``Y`` 9 words behind.
Then ``q = 2`` and ``r = 1``, so ``Y`` must stand at rank 0 of round 8. Counting nine
words back from round 10, rank 1, through ranks 0, 3, 2, 1, 0, 3, 2, 1 and 0 ends there
too.

The seed carries the epoch bit of ``Y`` from the snapshot. The ingress takes it only
while ``Y`` is aligned, unseeded and still in that epoch, so an offset measured before a
loss of multiframe is never applied to the next alignment, even when ``Y`` has realigned
before the seed arrives. A dropped seed is computed again at the next visit.

A later copy is seeded once the reader runs. When the copy in service is not the
selected one, because a forced switch or lockout holds the selection on the copy still
missing, the later copy is seeded at once instead, and the reader is started from it.

If the new copy is behind the reader's target, the reader must fall back by ``d`` words
before the pair is hitless. The comparator counts the fall-back in rounds and grants one
round per visit, but only while the selector holds no grant that it has not started,
because a sweep can be shorter than the calendar round of an ODU0. Each grant answers
one whole round of that ODU's requests empty, from its next rank-0 request, without
advancing the reader. The pair stays not hitless until the reader trails the later copy
by its fill margin.

A measured delay is reliable while the copies are less than 128 frames apart. A pair a
multiple of 256 frames apart (plus a short delay) is measured as a short pair, and is
then found by the marker checks of the `Comparator`_ and flagged far.

Write rules
-----------

The selected copy writes every word. The other copy writes only while it leads inside a
live window, so its words are in place early and are overwritten by the selected copy's
identical words before the reader gets to them. For a word of side ``X`` and ODU ``o``,
with ``Y`` the other side, I2 decides:

1. ``X`` not aligned or not seeded: no write.
2. ``X`` in the selected role: write.
3. Otherwise write only if ``permit_X[o]`` is set and the live window holds. With ``i``
   the word's ring index and ``n_Y`` the index ``Y``'s next word at rank ``p`` will take,
   ``lead = (i - n_Y + 1) mod 51`` must satisfy ``2 <= lead <= 49``, and the word
   number of the word must be above ``N_Y`` (a signed 16-bit compare).

The upper bound keeps the unselected copy off the words that the reader still needs (see
`Delay limit`_). The lower bound keeps a full round between the two copies' writes of
one word, because ``Y``'s position reaches ``X``'s I2 a cycle or two late and the two
writes must not race. A standby copy that loses a few words falls behind its count,
so its next words fail the window instead of overwriting selected words, and the frame
length check at its next marker takes it out of multiframe.

Read-merge-write
----------------

The macro has no write mask, so every write reads its line, replaces one half and writes
the line back. Two writes to one line can follow each other closely, for example a lag
copy finishing the even word of a line while the lead copy starts the odd word after a
switch. If the second line read came before the first write-back, the later write-back
would restore the earlier half and lose a word.

The bank controller avoids this by running one read-merge-write at a time. The oldest
queued write reads its line, the next macro cycle is left free for an egress read, and
the merged line is then written back. When an egress read takes the write-back's cycle,
the merged line waits in the write-data pin registers and is written in the next cycle.
No line is read between another write's line read and its write-back, so there is
nothing to forward into a pending line, and every write sees the line as the write
before it left it. This covers both same-line cases of the design review, the switch
away from the lag copy and the deselected lead that restores its own stale word, without
the pending-line merge that the review proposed.

Reader
------

The reader trails the later copy by a fill margin of one word per slot (``FILL = 1``),
so that a word is in place whatever the phase of the egress request within the round.
Only the comparator loads it, when it starts the reader from side ``X`` (see
`Reader start`_)::

    Rr     = (R_X - 1) mod 51
    last_pr = last_p_X
    Nr     = N_X - k

An immediate switch, a pending switch that ends with a hit and a re-centre stop the
reader instead of loading it. The new copy may have written nothing yet, because an
unselected copy of a pair that is not hitless writes nothing, and for a switch from the
lag copy to the lead the words between the two copies' positions are written by
neither. The comparator then starts the reader again once the new copy has written two
rounds, and no answer carries a word that no copy of the ODU wrote. A request of the ODU
in the cycle of a stop is answered empty.

The start pairs the reader with the requests. Its first word, ``Nr + 1``, lies one round
behind the start copy's next word, at the rank after ``last_p_X``, so the reader must
serve it for the request of that rank that comes with that next word or later in the
same round. A request sent in the same cycle as its word reaches the request stage two
cycles before the word is counted, and the reader serves from the second cycle after the
load. That request can therefore reach the reader in any of four cycles around the start
in which it cannot be served: the two cycles before the load, whose requests the
selector keeps, the load's own cycle, and the cycle after it, when the guard is not yet
valid. In each of them the request is answered empty, and if its rank is the one that
the reader would serve next, the reader moves past its word as if it had served it. Up
to three such words are taken into the load and the fourth by a skip step. The reader
thus trails the start copy by exactly ``k`` words once it serves, whatever the cycle of
the start relative to the ODU's requests. A start that missed that request would serve
its rank a round late and trail the copy by ``2 k`` words, which is a ring behind the lead
copy of a pair exactly 49 rounds apart, where a request that comes after the lead copy's
word reads a ring place that the lead copy has just taken.

The pairing assumes that the mapper requests each slot no earlier in the round than the
start copy's word of that slot, as the interface asks. A request that comes earlier has
passed before the start and is taken as the request of the previous round.

Each ingress unit picks the position of the ODU to be loaded itself and registers it on
the ungated clock, from the predecoded ODU number in the selector's load input register.
The selector then takes one side's 29 bits by the load's side. This register stands at
the same edge as the selector's load register, and ``load_valid`` is always followed by
a selector clock edge, because the load input is in the selector's ``gate_req``. The
reader therefore loads exactly the position that it read before from every ODU of both
sides. Only the chosen position crosses the core, so the position counts are no longer
drawn toward the selector by the load.

Each request that is answered advances the reader by the same round rule as a
write. The request for a slot reads address ``(s div 8) * 51 + round`` in bank
``s mod 8``. If the request reaches the bank before the word's write-back, the bank
controller forwards the queued data.

Two rules decide whether a request is served. First, the reader serves only the request
whose rank follows its last one, and answers any other request of its ODU empty without
moving, so it advances one word at a time, falls back by whole rounds and keeps ``Nr``
exact. Second, it serves word ``Nr + 1`` only once every copy that guards it has taken
that word. The guards are the selected copy and, during a pending switch, both copies.
A selected copy that misses a round therefore holds the reader back by empty answers
instead of letting it read the previous lap. The unselected copy of a hitless pair does
not guard, because a standby copy that falls silent must not stop the selected traffic.
Its words are kept off the reader by the write rules, and a switch to it guards it
while pending.

A guarding copy out of service writes nothing, and its word count runs on without it,
so it stops the reader. A stopped reader answers every request empty, like one that has
not started, until the comparator starts it again. The stop takes
effect in the cycle after the copy's flags change, so a word that the copy took before
its tracker handled the marker that ended its multiframe can still be served.

The guard is computed per ODU one cycle ahead, so no position passes the request's ODU
lookup. The reader's own count lags its last steps by up to two words, and the guard is
taken against the next one, two or three words to match.

Reader start
~~~~~~~~~~~~

The comparator starts a reader that does not run, at the first start and after a stop.
It keeps a mark for each ODU, a word number and the side that it belongs to. The mark is
the selected copy's word number at the first visit that finds that copy selected and in
service, or at the visit that seeds it as the first copy or as the selected later copy.
A mark of the other side, which the selection has left since, is taken again, and a
visit that finds the selected copy out of service drops the mark. The selected copy
writes every word from its mark on.

The reader starts from the later copy when both copies are in service and the pair is
neither long, far nor mismatched, so that it trails both copies and a later hitless
switch needs no fall-back. Otherwise it starts from the selected copy. It starts at the
first visit at which that copy stands ``2 k`` words or more past the mark, so the fill
margin lies in words that the selected copy has written, even when the visit that
seeded it took up to a round of words before the seed applied. While the reader is
stopped, a visit that finds both copies in service keeps the pair's long, far and
mismatch flags and the far check as a running reader's visit does.

After an immediate switch the reader therefore runs again within two visit periods and
two calendar rounds of the ODU, or later by the lag when it starts from a lag copy. A
start after a stop that an outage caused, with no switch or re-centre since, is a hit
and is counted, since the copy's words of the outage are skipped. The mark and its side
take two flops per ODU, and the selector keeps one flop per ODU for a reader that an
outage stopped.

Guard inputs
~~~~~~~~~~~~

The guard needs, for every ODU and in every cycle, both sides' word numbers ``n_q`` and
their ``aligned_q`` and ``seeded_q`` flags, and the arbiter's ``sel_q`` and
``pending_q``. The selector keeps copies of these, written from update events. This
keeps the word numbers and flags in their own units, where the placer can hold them
together, and only a few dozen wires cross the core.

A source unit writes these flops on an edge of its gated clock, which we call edge
``t``. At that edge it also registers the update on the ungated clock, with the ODU
number and the new value, so the event is valid in cycle ``t`` only. The selector
writes its copy at edge ``t + 1``. In cycle ``t`` the guard takes the event's value for
the ODU that the event names and the copy for every other ODU. That is exactly the
source's state in that cycle, so every guard decision is taken from the same values in
the same cycle as when the selector read the source flops directly, and the egress
latency stays at 7.

A source writes a field of at most one ODU per channel on each edge. The ingress
unit's word number changes for the word in I1 and for a seed, and the two can name
different ODUs on one edge. Its flags change for the tracker's result and for a seed,
and these can also differ. Each ingress unit therefore has three channels. When two
channels name one ODU they carry the same new value (an assertion in the selector
checks it), because each carries the flop's next value, not its own contribution. The
arbiter writes ``sel_q`` and ``pending_q`` only in its visit write-back, one ODU per
edge, so it needs one channel.

The other change is the clear of a disabled ODU, which the ingress units and the
arbiter make on every gated edge and which can reach several ODUs at once. It is not
sent as an event. The selector keeps its own copy of the ODU enables, written at the
same edge as the units' copies, and takes each source's gate enable (``*_pos_tick``),
which is high in the cycle before every gated edge of that source. On an edge that the
tick announces, the selector clears its copy of every disabled ODU, at the same edge as
the source does. The arbiter clears a row only when its ODU had been enabled at its
last gated edge, but a row that was not is already clear, so clearing every disabled
ODU gives the same copy (an arbiter assertion checks that no selection or pending flag
is set in a row not seen enabled). A disabled ODU is never written, so an event never
names an ODU that the same edge clears. An ODU that is disabled at the edge of its
event is cleared by the source at its next gated edge, which can be the edge at which
the selector writes the event into its copy, so the clear is written last and wins.
Reset clears the copies at every edge, as it
clears the sources, and every gate is open in reset.

.. list-table:: Update events (each valid in the cycle after the source edge)
   :header-rows: 1
   :widths: 28 8 64

   * - Signal
     - Bits
     - Meaning
   * - ``*_pos_word_valid``
     - 1
     - the word in I1 numbered an enabled ODU
   * - ``*_pos_word_odu``, ``*_pos_word_n``
     - 7, 16
     - its ODU and new ``n_q`` (including a seed of the same ODU)
   * - ``*_pos_seed_valid``
     - 1
     - a seed was applied to an enabled ODU
   * - ``*_pos_seed_odu``, ``*_pos_seed_n``, ``*_pos_seed_seeded``
     - 7, 16, 1
     - its ODU, new ``n_q`` and new ``seeded_q``
   * - ``*_pos_trk_valid``
     - 1
     - the tracker wrote the flags of an enabled ODU
   * - ``*_pos_trk_odu``, ``*_pos_trk_aligned``, ``*_pos_trk_seeded``
     - 7, 1, 1
     - its ODU, new ``aligned_q`` and new ``seeded_q``
   * - ``*_pos_tick``
     - 1
     - the ingress gate enable, high in the cycle before a gated edge (not a register)
   * - ``*_pos_tick_req``
     - 1
     - the ingress ``gate_req``, a cycle ahead of ``*_pos_tick``
   * - ``arb_pos_valid``
     - 1
     - the arbiter's visit wrote back an enabled ODU
   * - ``arb_pos_odu``, ``arb_pos_sel_p``, ``arb_pos_pending``
     - 7, 1, 1
     - its ODU, new ``sel_q`` and new ``pending_q``
   * - ``arb_pos_tick``
     - 1
     - the comparator and arbiter gate enable (``cmp_open`` of the clock unit)
   * - ``arb_pos_tick_req``
     - 1
     - the comparator's and arbiter's ``gate_req`` together, a cycle ahead of ``arb_pos_tick``

An event register is on the ungated clock and is loaded only when the gate enable is
high, because the gated flops that feed it (``i1_valid``, ``seed_go``, ``trk_valid``,
``s3_valid``) hold their value while the gate is closed. Each ingress unit asserts that
an event equals the named ODU's flops in its cycle, and the arbiter asserts the same for
its event. No check in the top compares the copies with the sources, because the sources
no longer leave their units.

The copies run on the selector's gated clock, so the selector's gate must pass every
edge at which one of them changes. An event registered at a source edge ``t`` is written
at edge ``t + 1``. The source's gate enable is high in cycle ``t - 1``, so the three ticks
are added to the selector's ``gate_req``. The clear of disabled ODUs falls on edge ``t``
itself, for which the request must be made in cycle ``t - 2``. There the source's own
gate request is the only early signal, so the selector also takes the sources'
requests (``*_pos_tick_req``) and adds them while any ODU is disabled or
``odu_write_valid`` is high. The second term covers an ODU disabled at edge ``t - 1``,
because the selector's copy of the enables changes only at a strobe edge. Assertions
check that the gate is open in every cycle that precedes a write of the copies
(``a_w_copy_clocked``, ``a_p_copy_clocked``, ``a_arb_copy_clocked``).

.. list-table:: Flops of the guard inputs
   :header-rows: 1
   :widths: 60 15

   * - Flops
     - Added
   * - event registers in each ingress unit (2 x 59)
     - 118
   * - event register in the arbiter
     - 10
   * - word number and flag copies in the selector (2 x 48 x 18)
     - 1,728
   * - selection and pending copies in the selector (2 x 48)
     - 96
   * - total
     - 1,952

No flop is removed and no clock gate is added. The copies sit in the selector's
area, so the whole reads that drew the ingress and arbiter state towards the selector
are now 131 wires of events and ticks.

Bank queue depth
----------------

Both streams and the egress requests follow the slice calendar, so two words (or
requests) for slots of one bank are at least 8 cycles apart. A bank therefore receives
at most one write from each stream and one egress read in any 8 cycles.

A write holds the merge engine for three macro cycles (its line read, the free cycle and
its write-back), and an egress read can delay it by one cycle, either ahead of the line
read or in the write-back's cycle. A queue entry is held from the edge that stores it to the
edge that loads its write-back into the macro pins.

Take a write ``A`` stored in the queue of bank ``b`` at the edge that starts cycle ``a``.
Assume that every earlier write left the queue within 7 cycles of being stored. Every
write stored at ``a - 8`` or earlier is then gone, so at most one write ``B`` of the
other stream can be ahead of ``A``. In the worst case ``B`` is stored at the same edge.
``B`` takes cycles ``a`` to ``a + 2`` and ``A`` cycles ``a + 3`` to ``a + 5``, and at
most one egress read falls in these 7 cycles, so ``A`` loads its
write-back by the edge that starts cycle ``a + 7``. The same stream's next word for bank
``b`` is stored at ``a + 8`` at the earliest, so the queue never holds more than one
write of each stream, and the assumption carries on to ``A``. Two entries are enough,
and the controller has exactly two.

Delay limit
-----------

Take ``d`` as the delay between the copies in ring words (words of one slot) and ``f``
as the reader's fill. In the round in which the lag copy writes its word ``L`` of a
slot, the reader is due to deliver word ``L - f``, and its request may come after the
lead copy has already written word ``L + d``. Words ``L - f`` to ``L + d`` must then
all stand in the ring at once::

    d + f + 1 <= 51,   so   d <= 50 - f = 49   for f = 1

A slot of 1.25 Gb/s carries a 128-bit word every 102.4 ns, so 49 ring words are
5,017.6 ns, or 5.02 us. In ODU words the limit is ``49 k``. A longer pair is flagged.
Only the selected copy then writes, and a switch re-centres the reader, which is a hit.


Protection switching
====================

Requests and priorities
-----------------------

Per ODU, the arbiter combines the defect status input, the service state of each copy
and the operator's command into one request, and at each visit decides the selection.
A copy that is not aligned and seeded is out of service and counts as signal fail at
once, without debounce or hold-off, because it has stopped writing. The defects from
the status input pass through debounce and, where they would cause a switch, hold-off.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Request
     - Code
     - Condition
     - Selection
   * - LO
     - 6
     - lockout command
     - working
   * - FS
     - 5
     - forced switch command FS-P or FS-W
     - the named copy
   * - SF
     - 4
     - signal fail (filtered, or out of service) on one copy only
     - the other copy (no change if both have failed)
   * - SD
     - 3
     - signal degrade on one copy, the other free of SF and SD
     - the other copy (no change if both have SD)
   * - MS
     - 2
     - manual switch command MS-P or MS-W, the named copy free of SF and SD
     - the named copy
   * - WTR
     - 1
     - revertive ODU on protect after a defect switch, working clear
     - working when the timer expires
   * - NR
     - 0
     - none of the above
     - working for a revertive ODU, otherwise no change

Debounce, hold-off and wait-to-restore
--------------------------------------

A filtered defect takes a new raw value only after the raw value has differed from it
on ``DEBOUNCE`` consecutive visits of the ODU (SF and SD have separate 4-bit counts,
and 0 means at once).

Hold-off and wait-to-restore count ticks of a fixed length in ``clk_core`` cycles,
whatever the number of enabled ODUs. A free-running prescaler divides the clock by 1,024,
and a tick ends after ``TICK + 1`` prescaler periods, so a tick lasts
``P = 1024 (TICK + 1)`` cycles (0.96 us to 63.2 ms at 1.0625 GHz). A 9-bit tick count
``G`` rises at the end of each tick. A timer of ``H`` ticks (1 to 255) is started at a
visit of its ODU by storing the deadline ``G + H + 1`` (modulo 512), and it expires at
the first later visit at which ``signed9(G - deadline) >= 0``. The visit samples ``G`` in
the first stage of the arbiter's pipeline, at a fixed offset from its snapshot. The
start lies somewhere in a tick and the expiry is seen only at a visit, so the time from
the starting visit to the expiring one is more than ``H P`` and at most ``(H + 1) P + V``
cycles, with ``V`` the visit period (see `Visit period`_). The resolution is therefore
one tick plus one visit period. For example, with ``TICK = 0`` and 48 ODUs enabled, a
hold-off of 4 ticks acts between 4,097 and 5,120 + ``V`` cycles after the visit that
started it, which is at most about 5,700 cycles when no visit seeds. A deadline stays valid
while the ODU is visited within 256 ticks of it, and a sweep is far shorter than the
shortest tick.

A new SF or SD that would cause a switch starts the hold-off at the visit that first
sees it filtered, and the switch is acted on at the visit at which the hold-off
expires, if the request still stands (a hold-off of 0 acts at once).

A revertive ODU that switched to protect because of a defect on working starts its
wait-to-restore timer when working is clear again. After ``WTR`` ticks it selects
working. A new defect on working stops the timer. A non-revertive ODU stays on protect.

Commands
--------

``ODU_CMD`` holds one command per ODU. Lockout and forced switch hold until cleared or
replaced. A manual switch is cleared when an SF or SD request takes over. A command is
stored when written, and the arbiter evaluates it at the ODU's next visit. While a switch
is pending, no new decision is taken for that ODU, and commands and defects are
re-evaluated at the first visit after the switch completes.

Hitless switch
--------------

A switch is hitless when the comparator reports the pair hitless and both copies are
aligned. The arbiter then chooses the boundary frame ``B``, the smallest multiple of
``2^bpow`` not below the lead copy's last marker MFAS plus 2 (mod 256). The extra frame
gives the decision time to reach both ingress units before the lead copy's marker of
``B`` arrives. It sets ``pending`` and the new side. The boundary word ``n_M`` is the
marker word of frame ``B``, which has the same word number on both copies once they are
seeded.

Each ingress unit reports ``passed`` when its I2 sees a marker with
``signed8(mfas - B) >= 0``. That test needs ``B`` less than 128 frames ahead of either
copy's MFAS when the switch is decided, so ``bpow`` is at most 6: ``B`` then lies at
most 65 frames ahead of the lead copy, and the lag copy trails it by a few frames at
most. With ``bpow`` at 8 every boundary is MFAS 0, and a copy between MFAS 0 and 127
would pass at once, at the wrong frame. That marker word and all later words of that
side take the new role. The ingress tells the arbiter two cycles later, once the tracker
has handled the marker, and only if the copy is still in multiframe after it. A marker
that passes the boundary and breaks multiframe is therefore never counted as passed,
and the switch ends with a hit at the next visit, which finds that copy out of service.
A copy that lost whole frames comes back with a wrong MFAS at its next marker, which
ends its multiframe (see `Frame tracking`_), so it never passes on a count that is short
by those frames. A copy that falls silent stays in service and never reaches ``B``. The
distance then grows until the pair reads long, and the first visit that finds the pair
no longer hitless ends the switch with a hit.
When both sides have passed, the selection changes, ``pending`` clears and the switch
counter rises. The result is that the old copy writes, as the selected copy,
only words before ``n_M``, and the new copy writes every word from ``n_M`` on. Beside
that, either copy writes only as an unselected lead inside the live window.

Both directions work the same way. Take an ODU on 4 slots with working 10 ring words
(40 ODU words) ahead of protect.

* From protect (lag) to working (lead). Working reaches ``B`` first and writes every word
  from ``n_M`` on as the selected copy. Protect keeps writing the 40 words before
  ``n_M`` until it reaches its marker of ``B``, and then, being behind, stops. In the
  slots where word ``n_M - 1`` of protect and word ``n_M`` of working share a line, the
  same-line merge keeps both halves.
* From working (lead) to protect (lag). Working reaches ``B`` first. Its words from
  ``n_M`` on are unselected lead words written inside the live window, as protect's were
  before. When protect reaches ``B`` it writes every word from ``n_M`` on, overwriting
  working's copies before the reader gets to them.

In both cases the reader keeps trailing the later copy, protect, by one word per slot, so
it reads each word once and a switch back is possible at the next boundary.

Immediate switches
------------------

A switch that is not hitless (pair long, far, mismatched, still falling back or not yet
found short, or the selected copy out of service) takes effect at once. Both roles flip,
the reader is stopped and started again from the new copy (see `Reader start`_), and
both the switch and the hit counters rise. A pending switch whose copy leaves service, or whose pair is no
longer hitless, is completed the same way. Counters are 8 bits and saturate.


Egress path
===========

A request is answered 7 cycles after it is on the port (``EG_LATENCY``), with data, or
empty. The port, lookup and response registers are ungated and run on ``clk``, and the
stages between run on the selector's and the banks' gated clocks.

.. list-table:: Egress pipeline (cycle 0 is the request on the port)
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Work in the cycle
     - Register loaded at its end
   * - 0
     - request on the east pins
     - port register (ungated, at the pins)
   * - 1
     - calendar check, slot to ODU and rank, ODU number predecoded
     - lookup register (ungated, selector)
   * - 2
     - ODU to reader state, rank sequence and guard, round of the word
     - bank read request (selector)
   * - 3
     - ring address added, request crosses to the bank
     - bank address register (macro pins)
   * - 4
     - macro pins stable, queue searched for a write of the word
     - macro read (a queued word goes to the capture register)
   * - 5
     - read data valid 240 ps after the edge, half select
     - capture register (beside the bank)
   * - 6
     - capture registers to the east pins, AND-OR of the eight under a one-hot bank pick
     - response register (ungated, at the pins)
   * - 7
     - response on the east pins
     -

The planned latency was 6 cycles, with the lookup driving the bank address register
directly. The lookup is two 80-way selections in series (slot to ODU and rank, then ODU
to reader state) with the rank sequence, the guard and a small addition, too much for one
cycle at SS, so each selection has a cycle of its own. The ODU number is stored
predecoded in the lookup register, so each reader's select in cycle 2 is a single gate.
The ring address is added after the bank read request register, because the path to the
banks in cycle 3 is mostly wire. The bank address registers stand at the middle of each
bank's pin edge, up to about 250 um from the selector, 170 um of it over banks where no
repeater can stand.

On the way back there is no return register. The selector loads a one-hot pick of the
bank at the end of cycle 5, and the response register takes the AND-OR of the eight
capture registers under it, so the long return wires meet one level of logic. The response
register must stay near its pin because the east output leaves 301 ps, and the whole of
cycle 6 is left for the wire from the capture registers. That gives 7 cycles, one under
the mapper's bound of 8.


Register port crossing
======================

The clk_cfg half captures a request and raises ``xreq`` with ``xwe``, ``xaddr`` and
``xwdata`` held. The core half synchronizes ``xreq`` with two flops, performs the access,
and raises ``xack`` with ``xerr`` and ``xrdata`` held until ``xreq`` falls. The clk_cfg
half synchronizes ``xack``, pulses ``cfg_ack`` for one cycle, drops ``xreq`` and waits
for ``xack`` to fall and for the master to drop ``cfg_req`` before it takes another
request. It stops waiting for ``xack`` once the synchronized ready level is low, because
a core half held in reset with its clock stopped keeps an answer that it gave, and it
passes a request to the core half only while ``xack`` is low. Each held word is read only after the synchronized level that qualifies it, and
every path between the two clocks is bounded to one clk_core period (941 ps) with no
hold check. That bound is no longer than the one cycle that a two-flop synchronizer
adds on either side.

The core's readiness crosses the other way through a synchronizer. While the
synchronized ready level is low, the clk_cfg half answers a request itself with
``cfg_err`` and does not raise ``xreq``. It also ends an access that it has passed to the
core half with ``cfg_err`` and zero data once the level falls before ``xack`` has come,
because a core half held in reset cannot answer. The core half answers any request that
it sees while not ready with ``xerr``, so an access in flight when a core reset arrives
is never carried out on the cleared configuration. An answer that the core half has
already raised is kept through a core reset, ``xack`` included, until ``xreq`` falls.
``xerr`` and ``xrdata`` have no reset and change only while ``xack`` is low, so the
clk_cfg half, which takes them two edges after it sees ``xack``, always takes the
access's own answer.


Clocks, resets and modes
========================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Pin
     - Period
     - Clocks
   * - clk_core
     - north
     - 941 ps
     - everything but the register port's clk_cfg half, through root mux
       ``u_clocks.u_core_mux``
   * - clk_cfg
     - south
     - 4 ns
     - the register port's clk_cfg half, through root mux ``u_clocks.u_cfg_mux``
   * - scan_clk
     - north
     - 10 ns
     - every scan flop in shift, taken by both root muxes when ``test_mode`` is high

``func`` holds ``test_mode`` and ``scan_en`` low. ``shift`` holds both high, so both
roots take scan_clk and all clock gates are held open through its test enable.

Core reset alone
----------------

``rst_core_n`` asserts asynchronously and is released through a two-flop synchronizer on
the core clock. The reset then stays asserted for 8 more cycles, because a synchronous
reset needs clock edges and the clock may have been stopped while ``rst_core_n`` was low.

No single flop drives the reset into the whole core. Each region takes the core reset
from a registered copy of its own, which runs on the ungated clock and is placed beside
the region. With a single reset flop, the layout at 80 ODUs spent 470 ps of the worst
path to the response registers in that flop's buffer tree.

.. list-table:: Regional reset copies
   :header-rows: 1
   :widths: 45 55

   * - Region
     - Copy
   * - bank ``b`` (controller and macro pins)
     - ``u_clocks.rst_bank_q[b]``
   * - working ingress and its context pipeline
     - ``u_clocks.rst_ing_w_q``
   * - protect ingress and its context pipeline
     - ``u_clocks.rst_ing_p_q``
   * - comparator and arbiter
     - ``u_clocks.rst_cmp_q``
   * - selector
     - ``u_clocks.rst_sel_q``
   * - register file
     - ``u_clocks.rst_regs_q``
   * - top level (core ready)
     - ``u_clocks.rst_top_q``

Every copy loads the same value at the same edge, so all regions enter and leave reset
together. Each regional gate is held open by its own region's copy, which is ORed into
the gate enable, and the enable flop is set while the copy is asserted. Each flop behind
a gate therefore sees the reset, the edge at which the copy falls and the first edge
after it, when the unit's own ``gate_req`` takes over. The register file's row gates
open on the register file's copy in the same way.

A core reset clears the whole core, configuration included. After the reset falls the two
context SRAMs are swept clear in 128 cycles, and the core becomes ready in the cycle
after the sweep. Until then no ingress word is taken (and none is counted), no egress
request is answered, and every register access completes with ``cfg_err``. The clk_cfg
half is not reset, so the register port keeps answering.

Cfg reset alone
---------------

``rst_cfg_n`` also asserts asynchronously and is released through a second synchronizer.
It clears only the clk_cfg half of the register port. ``cfg_ack`` is held low while the
reset is asserted and until its synchronized release. An access that was in flight may
still be carried out by the core half, which then withholds its acknowledge so that it
is not taken for a later request's. After the release, the clk_cfg half waits until
``xack`` has been low for three cycles before it takes a request. Traffic and
configuration are untouched.


Floorplan
=========

Outline
-------

The core is sized at 53% utilization (macros and cells over the core area) with an
aspect of 1.4:1, long side north to south::

    A_core = (A_macro + A_cell) / 0.53
    W = sqrt(A_core / 1.4),   H = A_core / W

The flow rounded ``W`` up to whole sites (0.432 um) and ``H`` up to whole rows
(2.16 um). At the RTL freeze this gave a core of 227.664 x 319.680 um (1.40:1) inside a
die of 231.984 x 324.000 um, or 75,163 um2. The outline is now fixed at those figures,
so later netlists fill the same core, and the die area is held to that figure.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Note
   * - eight banks, 33.25 x 84 um
     - 22,344
     -
   * - two context SRAMs, 21.0 x 23.2 um
     - 976
     -
   * - macros, ``A_macro``
     - 23,320
     -
   * - cells at the first estimate
     - 8,000
     - W x H = 205 x 288 um
   * - cells at 80 ODUs, first synthesis
     - about 18,600
     - W x H = 238 x 333 um
   * - cells at 48 ODUs, ``A_cell``, from synthesis (run place-48r4)
     - about 14,800
     - W x H = 226.8 x 317.5 um

The bank band sets a floor on the width. Four bank columns, two pin channels of 24 um and
the east strip take ``4 x 33.25 + 2 x 24 + 20 = 201`` um, which the first estimate just
cleared. The flow keeps the aspect ratio, so the cell area of the synthesis, almost twice
the estimate, widens the core as well as deepening it. The bank band fixes the layout
across the core, and the flow gives the channels whatever width is left after the four
columns and the east strip::

    channel = (W - 4 x 33.25 - 20) / 2 = (226.8 - 153) / 2 = 36.9 um

The channels therefore come out 35 to 37 um wide over the runs at 48 ODUs, rather than
the planned 24 um. The 1.4:1 rectangle is the specification's, and the wider channels
only lower their density.

Bank band and channels
----------------------

The eight banks form two rows of four across the middle of the core, a band
``2 x 84 = 168`` um tall (about 170 um with spacing) that splits the core into a north
and a south band, each about 75 um deep at 317.5 um. From west to east the columns are
placed MY, R0, MY, R0. The macros' pins are on one long edge on M4, so the first two
columns face a pin channel A between them and the last two a channel B. The first column
stands at the west edge of the core, with no strip beside it.

Each channel holds the controllers and gates of the four banks that face it. A
controller has about 670 flops (266 macro pin registers, 128 capture, two queue entries
of 137), about 350 um2 with its logic, so four of them take about 1,400 um2. We planned
24 um, which is 4,032 um2 over the band, or about 3,500 um2 once pin access along both
macro edges is kept free, so that the controllers fill about 40% of it before the tree,
hold buffers, scan and repair. The channel also carries the 2,092 macro pins of its four
banks on M4. At the 36.9 um that the outline gives, placement fills 28 to 32% of each
channel, and the placed design routes in the trial route.

East strip
----------

A strip of about 20 um east of the last column carries the eight-way read return and
the east port registers. Write data reaches channel A over the first
column on M6 and M7.

North and south bands
---------------------

The north band holds the clock pin and root mux at its centre, the working ingress and
its context SRAM at its west end, and the arbiter. The south band holds the protect
ingress and its context SRAM at its west end, the register port and register file under
their pins, and the comparator toward the east. The selector takes the east strip.

Unit areas
----------

The areas below are the plan for a floorplan along the data flow. The flow does not use
them at present (``flow/unit_areas.tcl`` is not among the scripts before global
placement). With the narrowed reads between units, every read between two areas is a
one-cycle path that ends in the reader's logic, and with the areas as planned the placed
design missed setup by 147 ps (guard updates from the ingress units to the selector over
943 um, the window answer into the bank gate enables over 930 um) and would not route
(the register file's strip in channel A asked for 315% of its tracks). Areas for the
register file and the bank controllers alone placed with 26 ps to spare, but the tree
stage read 521.8 ps of insertion. The review entries V1 to V9 and the run record "Unit
areas on the narrowed RTL" give the figures. Without areas the units still spread (8 of
142 gates have a sink box over 200 um on place-50h, the comparator and arbiter gate's
458 um), so this plan stays the next step once the reads between areas can take a
register at each end.

Each unit is held to an area of its own during global placement, so that the flops below
one clock gate lie close together and its tree keeps to the reach given in `Gating`_:
every sink within 100 um of its gate on the routed layout, and a sink box of at most
200 um in width and height together on the placed design. The areas follow the data flow.
The ingress units take the west ends of their bands beside their pins and context SRAMs.
The arbiter takes the rest of the north band, between the working ingress and the root
mux, which is held below the ``clk_core`` pin. The register port and register file stand
under their pins in the south band, with the comparator east of them. The selector takes
the east strip beside the egress pins and reaches 24 um into the north band. Each bank
controller takes the half of its pin channel on its bank's side, as tall as the bank.

Every standard cell is given a unit. A register or clock gate belongs to the unit that its
name starts with (``u_ingress_w``, ``u_bank3`` and so on). Every other cell takes the unit
that most of its neighbours have on nets of up to 40 pins, round by round until no cell
changes. On the 48-ODU netlist this takes 12 rounds and leaves 20 of 112,161 cells in no
unit. Those 20, the clock unit's 216 cells (gate enables, reset copies), the pin registers
and both root muxes stay out of the areas.

The areas are regions of global placement alone. The placer keeps every other cell out of
a region, so the free cells go to the gaps of about a row left between areas. Repair and
detailed placement run with the regions removed, so that their buffers can use the gaps.
The bank areas fill the pin channels to about a third, below the placer's density target,
so the channels' partial keep-outs go before global placement rather than after it.

The areas are sized for 80 ODUs. A unit's flops are either per-ODU or fixed: a register
array is per-ODU when it has one entry for each ODU, as the register file's ODU rows do.
Pipelines, the 80 slot rows of the register file and the bank queues are fixed. A unit's
logic is taken to grow in the share ``s`` of its flops that are per-ODU, so a unit of cell
area ``A`` at 48 ODUs takes about::

    A_80 = A x (1 - s + s x 80 / 48)

Utilization is the unit's cell area over its area's room, the box less the macros with
their halos and the cells held before placement. The cells at 80 ODUs follow the same
scale. The gate stands at the centre of its sinks, as placed at 48 ODUs.

.. list-table:: Unit areas
   :header-rows: 1
   :widths: 15 22 7 9 9 9 9 20

   * - Unit
     - Area (um), x0 y0 x1 y1
     - ``s``
     - Cells at 48
     - Cells at 80
     - Utilization at 48 (%)
     - Utilization at 80 (%)
     - Gate (um)
   * - ``u_ingress_w``
     - 2.2 247.8 87.3 321.8
     - 0.56
     - 15,754
     - 21,600
     - 42.8
     - 58.6
     - 42.0 284.3, beside the context SRAM at 36.8 284.7
   * - ``u_arb``
     - 89.3 247.8 208.8 321.8
     - 0.90
     - 17,932
     - 28,700
     - 32.4
     - 52.0
     - 146.9 282.8
   * - ``u_sel``
     - 210.8 89.6 229.8 271.8
     - 0.82
     - 11,778
     - 18,200
     - 51.9
     - 80.1
     - 220.9 187.1
   * - ``u_ingress_p``
     - 2.2 2.2 85.3 73.6
     - 0.56
     - 15,659
     - 21,500
     - 45.6
     - 62.5
     - 38.1 36.0, beside the context SRAM at 36.0 36.0
   * - ``u_regs`` and ``u_cfg_port``
     - 87.3 2.2 141.7 73.6
     - 0.49 and 0
     - 8,948
     - 11,800
     - 46.5
     - 61.6
     - row gates among their rows
   * - ``u_cmp``
     - 143.7 2.2 229.8 73.6
     - 0.78
     - 17,469
     - 26,600
     - 42.9
     - 65.3
     - 179.0 40.7 (copy of the arbiter's gate)
   * - ``u_bank0``, ``u_bank1``
     - 35.4 161.8 53.4 245.8, 35.4 75.6 53.4 159.6
     - 0
     - 2,940, 3,255
     - the same
     - 33.8, 36.2
     - the same
     - middle of the bank's pin edge
   * - ``u_bank2``, ``u_bank3``
     - 54.4 161.8 72.3 245.8, 54.4 75.6 72.3 159.6
     - 0
     - 2,676, 3,007
     - the same
     - 31.3, 34.1
     - the same
     - middle of the bank's pin edge
   * - ``u_bank4``, ``u_bank5``
     - 139.7 161.8 157.6 245.8, 139.7 75.6 157.6 159.6
     - 0
     - 2,727, 2,931
     - the same
     - 31.8, 32.7
     - the same
     - middle of the bank's pin edge
   * - ``u_bank6``, ``u_bank7``
     - 158.6 161.8 176.6 245.8, 158.6 75.6 176.6 159.6
     - 0
     - 3,298, 3,038
     - the same
     - 36.3, 33.8
     - the same
     - middle of the bank's pin edge

The comparator and the arbiter share one gate but stand in two areas, one in each band, so
the gate gets a copy for the comparator on the same enable and each area has its own
(``SNCP_GATE_COPY_FLOPS``, which without areas copies a gate into each region of the core
that holds enough of its flops).

At 48 ODUs every area stays under the placer's density target of 55%. At 80 ODUs the cells
take about 24,100 um2 against 17,700 um2, and the core with its macros would be about 63%
full, so the areas run at 52 to 80% against the 53% target. The outline was frozen at the
48-ODU netlist, and holding 53% at 80 ODUs needs a core about 19% larger, or a higher
density target for that build. The selector is the tightest, because its strip is 20 um
wide and a taller area would break the 200 um sink box. At 80 ODUs it needs a second area
and a gate copy of its own, in the north band's east end.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 40 10 35

   * - Edge
     - Groups
     - Pins
     - Placement
   * - west
     - working stream, defect status
     - 149
     - west end of the north band, M4 (M6 allowed)
   * - west
     - protect stream
     - 137
     - west end of the south band, M4 (M6 allowed)
   * - east
     - egress requests and responses
     - 138
     - centred on the bank band, M4 (M6 allowed)
   * - south
     - register port, clk_cfg, rst_cfg_n
     - 86
     - under the register port, M5 (M7 allowed)
   * - north
     - clocks, reset, test and scan
     - 37
     - at the centre, M5 (M7 allowed)

West pins sit on the ends of the bands because the bank band reaches the west edge. At
four M4 tracks a pin, a band end of about 75 um holds over 300 pins on M4 alone. Only R0 and MY
are used, so all macro pins stay on M4 facing a channel. Signals and clocks stay on M1
to M7.


Timing budgets
==============

Port budgets count from the mean clock arrival at the port registers, which must lie
within 30 ps of the mean.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 20 25

   * - Edge
     - Clock
     - Outside
     - Inside
     - Consequence
   * - west inputs
     - clk_core
     - 425 ps
     - 941 - 425 - 28 = 488 ps
     - register near the edge, no logic ahead of it
   * - east inputs and outputs
     - clk_core
     - 612 ps each
     - 941 - 612 - 28 = 301 ps
     - register within about 10 um of its pin, a buffer at most
   * - south inputs and outputs
     - clk_cfg
     - 1.6 ns each
     - 4000 - 1600 - 28 = 2,372 ps
     - registers under the pins
   * - scan in and out (shift)
     - scan_clk
     - 3 ns each
     - 10000 - 3000 - 28 = 6,972 ps
     - none

On the east edge the 301 ps must hold an RVT clock-to-output of about 90 ps at SS, a
buffer, up to 30 ps of arrival off the mean, 5% OCV and setup. About 120 ps is left for
wire, so the registers stay next to the pins and take no logic. The mapper's schedule
allows no repeater flop, so the 612 ps outside cannot be moved.

The SRAM read takes 218 ps typical, or 240 ps derated, and is captured in the channel
beside the bank.

Early SRAM clock
----------------

The clock pins of all ten SRAMs are tapped ahead of the registers that drive them, so
that the macros' 50 ps of input hold comes from the tree instead of from buffers in the
channels. The lead is the SRAM clock's arrival subtracted from the earliest clock
arrival among the registers that drive the macro's inputs. It must be at least 20 ps at
FF. Both macro views are typical
only, with 50 ps of setup and of hold on every input and a 218 ps read (240 ps derated),
so the figures below are estimates.

Hold at FF sets the floor. Every input is driven by an RVT pin register (``SDFHx1``,
output ``QN``) through at most an inverter and a short wire, and the data reaches the
pin 57 to 71 ps after the register's clock. The check needs 50 ps of hold, 8 ps of
uncertainty and about 7 ps of OCV on the unshared branches, so the shortest path needs
about 8 ps of lead, and a register that drives a pin with no inverter about 13 ps. We
keep 20 ps, 7 ps above the largest need, for the typical-only views. At SS the same
paths take 117 to 143 ps and need no lead. Input setup never limits (353 ps of slack at
SS at worst). The read path gains from the lead, since the macro launches early and its
capture register is on the later register tree. Bank reads keep 277 ps of slack at SS
without it. The context reads into the context pipeline (``c2_data``) are the tightest:
on route-48r the protect read needed about 34 ps of lead at SS. On route-56r the context
SRAMs lead by 46.5 ps (working) and 46.8 ps (protect) at SS, and no context read is among
the tightest paths: the worst setup slack at SS there is +18.6 ps, inside the comparator
(signoff-56r).

Skew sets the ceiling. The SRAM clock pins count in the 80 ps skew, so an SRAM may lead
its own registers by at most 80 ps less the distance from them to the latest register,
at each corner. The lead at FF is 0.63 to 0.75 of the lead at SS, because the wire keeps
its pace while the cells speed up. The tree step therefore trims each bank's lead to
about 33 ps at SS and each context SRAM's to about 37 ps, which keeps 20 ps at FF, and
keeps no more. An SRAM's clock buffer hangs on its gate's own output, ahead of any delay
cells that balancing puts behind the gate, so that the trim starts from a lead that the
whole delay adds to.

.. list-table:: SRAM lead and the checks that depend on it, route-48r on signoff-48r's extraction (ps)
   :header-rows: 1

   * - SRAM
     - Lead, SS / FF
     - Input hold slack, FF
     - Lead that hold needs, FF
     - Read setup slack, SS
     - Lead that the read needs, SS
   * - banks 0 to 7
     - 47.8 to 55.2 / 31.1 to 39.7
     - 26.3 to 40.9
     - 11 at most
     - 276.7 to 460.7
     - none
   * - protect context
     - 73.5 / 55.1
     - 46.8
     - 10.5
     - 41.6
     - 33.9
   * - working context
     - 63.9 / 40.4
     - 28.8
     - 13.0
     - 64.6
     - 2.4

On route-48r the registers alone spread over 44.7 ps at SS and 58.0 ps at FF, so the
skew misses of that layout (92.6 and 85.4 ps) came from SRAM pins that led by more than
this window allows. Intended skew of this kind is set per sink, as in *The clock tree
came out skewed after CTS: configuring and debugging complex clock networks in CCOpt*
(in Chinese), section 4.2.


Clock trunk and gating
======================

Trunk
-----

The trunk runs from the root mux beside the ``clk_core`` pin to twelve regional gates
and a few ungated taps. We build and place it with our own script on M6 and M7 with a
non-default rule, and the tree builder works below each gate only. Each bank has a gate
at the middle of its pin edge, which clocks the macro and its controller. Each ingress
stream has one, and the comparator and arbiter share one, as does the selector. The
ungated taps carry the port registers, the gate enable registers, the reset
synchronizers and copies, the calendar counters, the selector's port and lookup
registers and the register file, whose rows have gates of
their own. The gates are non-leaf sinks
of the trunk with their own skew target, and the leaves under them form one skew group,
as in *Digital IC back-end CTS in practice: skew group partitioning and engine tuning*
(in Chinese), sections 2.2 and 3.4.

Insertion is budgeted stage by stage from the ``clk_core`` pin to the latest register, at
both corners. Each stage is held to its figure on sign-off's extraction of the routed
layout. The measured columns follow bank 1's latest register on route-48j, a branch of
the trunk with a compact gate.

.. list-table:: Insertion budget (ps)
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Stage
     - SS
     - FF
     - route-48j, SS
     - route-48j, FF
   * - pin, port buffer and root mux
     - 65
     - 42
     - 66.8
     - 41.4
   * - trunk buffers, three stages (SLVT BUFx24)
     - 90
     - 60
     - 96.1
     - 61.8
   * - trunk wire on M6 and M7, root mux to gate
     - 45
     - 45
     - 48.0
     - 48.9
   * - regional gate, CLK to GCLK (ICGx5, SLVT)
     - 20
     - 12
     - 20.5
     - 13.1
   * - tree buffers below the gate, three levels
     - 80
     - 50
     - 105.3 (four)
     - 61.7 (four)
   * - tree wire below the gate
     - 25
     - 25
     - 24.4
     - 25.0
   * - margin for the spread of the latest trees
     - 25
     - 6
     - 46.5 (delay cells)
     - 23.5 (delay cells)
   * - total
     - 350
     - 240
     - 407.6
     - 275.4

Wire delay is the same at both corners, because the wire does not speed up and the
driver's share is small, so the FF column keeps the SS wire figures. The margin at SS
covers trees that end apart, because the balance after the tree delays every early tree
up to the latest one. The skew limit sets how far apart that can be. With the SRAM clock
pins about 32 ps early at SS, the registers must all land within about 48 ps.

The pin, root mux and trunk take 210.9 ps at SS against their 200, and 152.1 ps at FF
against 147. The tree builder puts
four levels below a bank gate where three should serve, and five below an ingress gate,
whose flops lie across the core: the latest register of route-48j, ``u_ingress_w.n_q``
in the east strip, is 188 ps behind its gate. Every other tree is then delayed up to that
one, which is the delay cells' 46.5 ps in bank 1's branch (run record "Spread of the gated
units and copies of their gates").

The first stage depends on what drives the ``clk_core`` pin. The constraints give it the
specification's driver of every port, a ``BUFx2_ASAP7_75t_R``, whose edge into the pin's
3 fF is 25.0 ps at SS. A chip's clock tree ends in a stronger clock buffer, so this model
is pessimistic. Timed on route-48r with signoff-48r's extraction, the pin to the root mux
output took 66.6 ps at SS and 40.9 ps at FF with the ``BUFx2``, and 56.1 and 36.2 ps with
a ``BUFx8_ASAP7_75t_SL``, which lowered insertion from 483.5 to 472.9 ps at SS. Sign-off
holds the constraints to the specification's driver, so every figure in this document
is taken with the ``BUFx2``.

The root mux stands a few microns below the pin, so the pin drives it with no port buffer
between them. Synthesis builds the mux as an OA222 with a consensus term, which took 39 ps
at SS. ``test_mode`` is static, so the tree stage rebuilds it as an AO22
(``clk_root_mux``) on the same nets. Together the two took about 40 ps off every clock
arrival at the tree stage (run record "Root mux, copies and balancing on the narrowed
RTL").

The trunk nets are routed at the minimum width with four times the minimum spacing. The
router keeps wide wires on M6 and M7 only at the least width and then drops their spacing
as well, so a rule of twice the width left signal wires on the tracks beside the trunk,
and the east half of route-48f saw the edge 17 to 19 ps after the west (run record "Clock
estimate against sign-off's extraction"). With the spacing alone the gates of route-48i
see the edge within 11.6 ps at SS and 11.0 ps at FF.

The farthest gate, for the protect ingress in the south-west, is about 335 um from the
root, about 85 um west and 250 um south, and 170 um of that is over banks where no
buffer can stand. The trunk buffers and the twelve gates are therefore SLVT, and the
trunk crosses the banks on M7. With RVT buffers each stage takes about 50 ps.

The twelve gate clock inputs must fall within 25 ps of each other, and all clk_core
sinks, macro clock pins included, within 80 ps. Cell delays shrink by about 40% from SS
to FF while wire delay stays, so a branch balanced by extra buffers at SS is off at FF.
We give all branches the same number of stages and lengthen the short ones with wire,
so the window holds at both corners.

The trunk has three stages. A root buffer beside the root mux drives a repeater halfway
along the 200 um run to each pin channel, and the repeater drives two group buffers on
the channel's run, one for the gates in each half of the channel, at the height of the
middle of those gates. A group buffer clocks its gates and their taps. Every gate stands
in a channel: a bank gate at the middle of its bank's pin edge, and a unit gate in the
channel nearest the centre of its flops, so that the long wire to a unit's flops belongs
to its tree. Each gate that the trunk reaches more than 8 ps before the latest one gets
SLVT buffers (``BUFx4f``) in front of its clock pin, one at a time and timed again, as
long as the next one would not take it more than 4 ps past the latest. A buffer takes 12
to 20 ps at SS, so a buffer that does take its gate further comes out again. The latest
is taken again after each round, because a buffer also moves the gates that share its
net, and a gate whose buffer came out tries again once the latest has moved on by that
buffer's step. Cell delay
shrinks at FF where wire delay does not, so the window is checked at both corners. Gates at the centres of their flops out in the bands, as the
unit areas place them, were reached at 252.5 to 267.3 ps at SS, against about 208 ps that
the budget leaves for the pin, root mux and trunk (review entry V1), so the gates stay in
the channels. The register file's row gates hang on taps of their
own, which stand beside the group buffers. Each row gate stands at the centre of its
flops. An ODU row's 29 flops are moved together there before the tree is built, because
the placer spreads them among their readers over up to 150 um, where they have over
380 ps of slack. ODU row gates are ``ICGx5`` cells that drive their own leaf buffers
directly. The registers of a bank or a context pipeline that launch into its SRAM from
more than 100 um away are moved beside it, since they go on the SRAM's gate or copy.
After the tree
builder, delay cells bring every early tree up to about 8 ps short of the latest one,
and SRAM clocks with spare lead give it back. A delay cell behind a slow edge can add half
as much again as expected, so a cell that takes its tree past the latest one comes out in
the same round and the tree gets a smaller one. Once routed, the trees that balancing
padded still end up to 10 ps after the latest unpadded tree. The latest trees are the two ingress
units' and the register file's rows, whose flops lie across the core. On route-48k the
gates see the edge within 20.4 ps at SS and 17.6 ps at FF, insertion is 434.3 ps at SS
and 300.5 ps at FF, and skew is 89.5 ps and 68.9 ps. A gate that stands more than 60 um
from the driver of its test enable gets a buffer halfway, because the scan enable tree
is built for where the placer left the gates.

A unit gate can be copied into each region of the core that holds enough of its flops, on
the same enable (``SNCP_GATE_COPY_FLOPS`` in the flow settings). The regions are the thirds
of the north and south bands, the two pin channels and the east strip. Each copy counts in
the gate window, and a copy stands in the channel nearest its flops like any unit gate.
Copies at 400 flops shortened the ingress trees of release 1.0, but the register file's
rows then ended last and insertion rose by 7 ps (run cts-48c8). On the narrowed RTL, whose
units spread without areas, copies at 300 flops took 33 ps off insertion at the tree stage
(cts-50f), and the padding keeps their gates in the window, so they are on. They now
stand at 200 flops. A unit or bank gate also gets a copy in a region with any of its flops
more than 100 um from its other copies (``SNCP_GATE_COPY_FAR``), as a bank's read
registers beside the selector are. The registers that drive an SRAM's inputs go with that
SRAM to its gate or copy, because the SRAM's clock is set to lead that tree's registers.
On route-51r these copies, the root mux and the pin took insertion to 374.1 ps at SS
(run record "Root mux, copies and balancing on the narrowed RTL").

Gating
------

A gate is open while its region has work in any pipeline stage. A bank gate opens for an
enqueue, an access or a capture, an ingress gate for a valid word of a provisioned slot
until it leaves the pipeline, the selector gate for a request until its response leaves,
and the comparator and arbiter gate in the time slices of enabled ODUs and while work is
in flight. Each gate is also held open while its region's reset copy is asserted.

A unit drives ``gate_req`` combinationally in cycle ``c``. It is registered at edge
``c + 1`` into the enable flop, and the gate passes edge ``c + 2``. So ``gate_req`` must
be high whenever the unit needs the edge after next. Bank gates take early notices from
the ingress I2 write decisions and from the selector's lookup register, a cycle ahead
of the bank read request, for that reason.

A unit's copies of other units' state (see `Configuration reads`_ and `Guard inputs`_)
are clocked by the unit's own gate, and the terms below keep it open for every write.

.. list-table:: Gate request terms for the copies
   :header-rows: 1
   :widths: 22 34 44

   * - Gate
     - Term in ``gate_req``
     - High in cycle ``e - 2`` for a copy written at edge ``e``
   * - each ingress gate
     - ``slot_write_next``, ``odu_write_next``
     - the register file sets the strobe at ``e - 1``
   * - comparator and arbiter
     - ``odu_write_next`` (from each unit)
     - as above
   * - selector
     - ``odu_write_next``
     - as above
   * - selector
     - ``w_pos_tick``, ``p_pos_tick``, ``arb_pos_tick``
     - the source's gate enable for its edge ``e - 1``, whose event the copy takes at ``e``
   * - selector
     - the sources' ``gate_req`` while an ODU is disabled or ``odu_write_valid`` is high
     - the source clears a disabled ODU at its edge ``e``, and so does the copy

These edges can fall where the unit has no work, and there the stage registers
reload their idle values. The ingress context pipeline, however, takes a seed or an
operation in any cycle before an open edge, which would move them earlier. It is
therefore offered entries only when a second enable register, ``work_open_q``, shows
that the unit's own work asked for the edge, so seeds and operations are taken in the
same cycles as when the copies had gates of their own.

Each gate's domain must be compact, because the tree below the gate has 105 ps of the
insertion budget at SS. A tree stage costs 25 to 35 ps at SS and 100 um of clock wire
about 15 ps, so three levels reach about 100 um. Every sink must therefore lie within
100 um (Manhattan) of its gate on the routed layout. On the placed design, where the
gates are not yet where the trunk puts them, the sinks' box may be at most 200 um wide
and high together, which a gate at its centre serves. ``scripts/gate_spread.tcl`` lists
each gate's sinks, their box and the farthest sink, and the floorplan check holds the
limit.

The clock report prints a line for each unit and bank gate (and each copy) with the delay
from the gate's output to its latest sink and the buffers and delay cells on the way, and
one line for the worst of the other gates. On route-51r at SS the latest tree, bank 4's,
took 155.7 ps after four buffers and a delay cell, against three levels and 105 ps in the
budget (route-49s: the selector's 216.0 ps after six buffers and a delay cell).

Bank-gate enable timing
-----------------------

The enable of a bank gate leaves a flop on an ungated tap, passes at most four gates
(the OR with the bank's reset copy among them) and closes against the gate's propagated clock, with no
exception. A bank gate sits high in the tree, so its clock arrives about 145 ps (the
gate and the leaf tree) before the enable flop's clock, and that difference comes
straight out of the enable path.

.. list-table:: Enable path to the farthest bank gate at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -28
   * - gate clock earlier than the enable flop's clock
     - -145
   * - clock-to-output of the enable flop
     - -90
   * - OCV on the clock paths that are not shared
     - -20
   * - ICG enable setup
     - -30
   * - four gates
     - -160
   * - left for wire
     - about 470

The enable flops are placed beside their gates in the channels, so the wire takes a
small part of what is left.

Gated share and SLVT share
--------------------------

At least 85% of clk_core flops must sit behind a gate, counting the register file's
row gates. The estimate at 80 ODUs is about 30,000 flops, of which about 600 are on
ungated taps (about 420 port registers, the calendar counters, the gate enables, the
reset flops and the register file's crossing). That is about 98%. Without the register
file's row gates, whose rows hold about 3,800 flops, it would be about 85%, at the limit.

At most 35% of cells may be SLVT. Synthesis maps to RVT and LVT, and SLVT is used for
the trunk buffers, the twelve gates and where repair needs it. Our scripts report each
gate's arrival at SS and FF, the gate window, insertion, skew, the gated-flop share and
the SLVT share from the routed database.


Measured arrivals
-----------------

The tables below give the trunk and gates as built in route-56r, timed on sign-off's
extraction of each corner (signoff-56r) in the functional mode.
``scripts/clock_table.py`` writes them from the clock report of that layout and from
sign-off's setup paths at SS, so they are replaced as a whole when the layout changes.

The gates and their copies see the edge within the window at both corners, skew meets its
limit at both and every SRAM clock leads its registers by at least 20.6 ps at FF.
Insertion still misses at SS, 354.2 ps against 350. The trunk brings the edge to the
gates at 196.5 to 207.0 ps at SS, and the latest trees below them take up to 134.9 ps
over up to five buffers, because the gates' flops still lie over large parts of the core
without unit areas (11 of 162 gates and copies have sinks too far apart on the routed
layout). Balancing then holds every tree to the latest one. The run records "Root mux,
copies and balancing on the narrowed RTL", "Clock tree of the mended RTL", "Register
file row slots" and "Reader start window" give the attempts and figures.

.. Generated by scripts/clock_table.py from the clock report of route-56r.

.. list-table:: Regional gates' clock arrival at CLK, route-56r (ps)
   :header-rows: 1
   :widths: 20 40 20 20

   * - Gate
     - Unit
     - SS
     - FF
   * - ``bank0``
     - bank 0
     - 198.7
     - 138.1
   * - ``bank1``
     - bank 1
     - 207.0
     - 152.4
   * - ``bank1_north_west``
     - bank 1, copy north west
     - 198.9
     - 138.4
   * - ``bank2``
     - bank 2
     - 198.6
     - 138.1
   * - ``bank3``
     - bank 3
     - 206.4
     - 151.8
   * - ``bank3_channel_b``
     - bank 3, copy channel b
     - 204.9
     - 142.9
   * - ``bank3_north_west``
     - bank 3, copy north west
     - 199.2
     - 138.6
   * - ``bank4``
     - bank 4
     - 198.0
     - 136.4
   * - ``bank5``
     - bank 5
     - 197.5
     - 142.9
   * - ``bank5_north_middle``
     - bank 5, copy north middle
     - 202.1
     - 140.4
   * - ``bank6``
     - bank 6
     - 199.2
     - 137.5
   * - ``bank7``
     - bank 7
     - 196.6
     - 142.1
   * - ``bank7_north_east``
     - bank 7, copy north east
     - 202.1
     - 140.4
   * - ``ing_w``
     - working ingress
     - 202.6
     - 140.7
   * - ``ing_w_north_east``
     - working ingress, copy north east
     - 201.2
     - 139.4
   * - ``ing_w_north_west``
     - working ingress, copy north west
     - 199.2
     - 138.6
   * - ``ing_p``
     - protect ingress
     - 201.6
     - 139.8
   * - ``ing_p_channel_b``
     - protect ingress, copy channel b
     - 204.4
     - 142.4
   * - ``ing_p_north_west``
     - protect ingress, copy north west
     - 198.4
     - 137.9
   * - ``ing_p_south_middle``
     - protect ingress, copy south middle
     - 199.6
     - 145.0
   * - ``ing_p_south_west``
     - protect ingress, copy south west
     - 205.4
     - 150.8
   * - ``cmp``
     - comparator and arbiter
     - 205.1
     - 150.5
   * - ``cmp_channel_b``
     - comparator and arbiter, copy channel b
     - 200.2
     - 145.4
   * - ``cmp_east``
     - comparator and arbiter, copy east
     - 201.1
     - 139.2
   * - ``cmp_north_east``
     - comparator and arbiter, copy north east
     - 201.8
     - 140.1
   * - ``cmp_north_middle``
     - comparator and arbiter, copy north middle
     - 198.9
     - 138.3
   * - ``cmp_north_west``
     - comparator and arbiter, copy north west
     - 198.6
     - 138.2
   * - ``cmp_south_middle``
     - comparator and arbiter, copy south middle
     - 204.6
     - 150.0
   * - ``sel``
     - selector
     - 198.8
     - 144.2
   * - ``sel_east``
     - selector, copy east
     - 196.5
     - 142.0
   * - ``sel_north_middle``
     - selector, copy north middle
     - 202.3
     - 140.5
   * - ``sel_south_middle``
     - selector, copy south middle
     - 199.6
     - 145.0


.. list-table:: Window, insertion and skew, route-56r (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - SS
     - FF
   * - gate window
     - at most 25
     - 10.5 (pass)
     - 16.0 (pass)
   * - insertion
     - at most 350
     - 354.2 (fail)
     - 248.8 (pass)
   * - skew, SRAM clock pins included
     - at most 80
     - 71.2 (pass)
     - 58.5 (pass)


.. list-table:: SRAM clock lead over the registers that drive the SRAM, route-56r (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - SRAM
     - SS
     - FF (at least 20)
   * - ``u_bank0.u_ram.u_macro``
     - 40.5
     - 29.3 (pass)
   * - ``u_bank1.u_ram.u_macro``
     - 32.3
     - 26.9 (pass)
   * - ``u_bank2.u_ram.u_macro``
     - 34.0
     - 20.6 (pass)
   * - ``u_bank3.u_ram.u_macro``
     - 29.4
     - 25.1 (pass)
   * - ``u_bank4.u_ram.u_macro``
     - 39.9
     - 29.9 (pass)
   * - ``u_bank5.u_ram.u_macro``
     - 33.0
     - 26.2 (pass)
   * - ``u_bank6.u_ram.u_macro``
     - 32.8
     - 30.9 (pass)
   * - ``u_bank7.u_ram.u_macro``
     - 39.4
     - 29.4 (pass)
   * - ``u_ingress_p.u_ctx.u_ram.u_macro``
     - 46.8
     - 35.7 (pass)
   * - ``u_ingress_w.u_ctx.u_ram.u_macro``
     - 46.5
     - 31.8 (pass)


.. list-table:: Shares, route-56r
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - gated clk_core flops (%)
     - at least 85
     - 87.9
   * - SLVT cells (%)
     - at most 35
     - 11.9
   * - utilization (%)
     - none
     - 64.1


.. list-table:: Bank gates' enable against the gate's clock, functional mode at SS, route-56r
   :header-rows: 1
   :widths: 30 35 35

   * - Gate
     - clock arrival at SS (ps)
     - enable setup slack (ps)
   * - ``bank0``
     - 198.7
     - 481.7
   * - ``bank1``
     - 207.0
     - 470.3
   * - ``bank2``
     - 198.6
     - 494.8
   * - ``bank3``
     - 206.4
     - 347.6
   * - ``bank4``
     - 198.0
     - 475.4
   * - ``bank5``
     - 197.5
     - 281.3
   * - ``bank6``
     - 199.2
     - 457.3
   * - ``bank7``
     - 196.6
     - 297.6

Every bank gate's enable has at least 200 ps of setup slack against its gate's clock at
SS, so the enable path of the section "Bank-gate enable timing" holds with room.


Power grid and IR drop
======================

The limit is 3% static drop per rail, 21 mV at the nominal 0.7 V, with 4 mW for each bank
and 1.5 mW for each context SRAM. The macros draw ``(8 x 4 + 2 x 1.5) mW / 0.7 V``,
about 50 mA in all, and each bank 5.7 mA through its M4 supply pins. The cells' share
comes from the workload's activity.

The grid has M1 and M2 rails and M5 and M6 straps, and joins the banks' M4 supply pins
from M5 straps that cross each macro. A bank draws its current in 2,793 um2, which is
denser than the cells around it, so the straps over the bank band set the pitch. We give
half of the 21 mV to the straps and their vias and half to the rails and the vias down to
them, and check the whole from the block's feed points in sign-off. The chip's grid
adds its own drop to the block's, so the block's measured drop is given to the chip team
with the share of 3% that it leaves.


Scan
====

Sixteen chains are stitched by placement after a first global placement. Flops are
swapped for ``SDFHx*`` after the floorplan by our own script. The scan flop has only
``QN``, so chains invert. Reset synchronizer flops stay off the chains, and no chain ends
on a synchronizer's first stage. The 83 clk_cfg flops make chain 15 on their own and
the clk_core flops the other 15, so no chain passes from one tree to the other and none
needs a lockup latch. Each gate's test enable is driven by
``scan_en``. The scan ports stand in the RTL with the outputs tied low.


Memories and their views
========================

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 12 36

   * - Instances
     - Macro
     - Words x bits
     - Ports
     - Use
   * - eight
     - ``fakeram7_256x256`` (kit)
     - 256 x 256
     - 1RW
     - slot buffer
   * - two
     - ``ram_1r1w_128x64`` (own views)
     - 128 x 64
     - 1R1W
     - context words of one side

The kit has no 128 x 64 memory with separate read and write ports, so we generate
abstract views (LEF, typical Liberty and a behavioural model) with a committed
generator, sized and pinned like the kit's 128 x 64 with a second address port. Read data
of both macros is valid after the edge that samples a read and undefined after an edge
without one. A read and a write of one context address in one cycle return the old word.

Both memories have typical timing only (218 ps access, 50 ps setup and hold), derated by
10% in all corners, so their access is 240 ps. Each figure in this document that rests
on them, the egress pipeline and the early SRAM clock included, is an estimate. The
flow's empty-GDS allowance names ``ram_1r1w_128x64`` as well as the kit's fakerams.


Sizing parameter NUM_ODU
========================

``NUM_ODU`` is the number of ODU contexts, planned at 80 and accepted from 48 to 80.
Per-ODU state in the ingress units, comparator, arbiter, selector and register file
scales with it. The slot count stays 80 and the context SRAMs stay 128 deep. A slot-map
write naming an ODU at or above ``NUM_ODU`` completes with ``cfg_err``.

We build the block with ``NUM_ODU = 48``, the smallest accepted value and the one
nearest the planned size. The first synthesis at 80 gave 124,111 cells and 29,859 flops,
where the plan had assumed about 48,000 cells. Most of that is per-ODU state and the
selections over it, which scale with ``NUM_ODU``, while the banks, the port registers
and the slot map do not. At 48 the RTL gave 91,632 cells (commit 9fd7c4c), and with the
fixes that came out of model checking it gave 103,656 cells. The changes after RTL
freeze bring it to 112,187 cells (commit 24a5d40). The outline at 48 is derived under
`Outline`_, and the core was frozen from it at 227.664 x 319.680 um. The synthesis puts
the cell area of 24a5d40 2.7% above that of 3562650 (39,109 against 38,095 in its
units). Scaled the same way, the outline's cell area of about 14,800 um2 grows by about
390 um2 and its utilization by about half a point. That is an estimate from synthesis,
and no layout of 24a5d40 has been run.

The table below splits the synthesized netlist by unit. A flop counts in the unit that
its name starts with. The netlist is flat and its combinational cells are unnamed, so a
combinational cell counts in the unit whose flops and macros its output reaches most
often through other combinational cells. Cells that reach only ports, such as the port
buffers, count under the top level. The first two columns come from the synthesis of
commit 3562650 (the frozen RTL), and the last two from the synthesis of commit 24a5d40,
which adds the far check on arriving markers, the per-ODU excess of the long rule, the
timers in cycles and the later report of a passed boundary. Both runs used the project's
synthesis script at 4 threads with ``NUM_ODU = 48``, and their totals are the synthesis
log's own counts.

.. list-table:: Cells and flops by unit at ``NUM_ODU = 48``
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells, 3562650
     - Flops, 3562650
     - Cells, 24a5d40
     - Flops, 24a5d40
   * - selector
     - 19,815
     - 2,087
     - 19,731
     - 2,087
   * - arbiter
     - 16,017
     - 4,216
     - 16,387
     - 4,303
   * - ingress, working
     - 13,144
     - 2,978
     - 13,494
     - 2,995
   * - ingress, protect
     - 13,622
     - 2,978
     - 13,452
     - 2,995
   * - comparator
     - 10,191
     - 2,255
     - 17,672
     - 3,313
   * - register file
     - 6,582
     - 2,800
     - 6,632
     - 2,800
   * - bank controllers (eight)
     - 22,008
     - 5,424
     - 21,743
     - 5,424
   * - register port
     - 326
     - 85
     - 322
     - 85
   * - clocking and reset
     - 670
     - 34
     - 672
     - 34
   * - top level (port buffers, ties)
     - 1,816
     - 1
     - 2,082
     - 1
   * - total
     - 104,191
     - 22,858
     - 112,187
     - 24,037

Per-ODU state and the 48-way selections over it make up most of the selector, arbiter,
ingress, comparator and register file, about 80,000 cells at commit 3562650, which is
why the plan's 48,000 was far short. The selector's reader state (``Nr``, round, rank
and guard inputs for every ODU) and its two 80-way lookups are the largest single part.
The eight bank controllers hold 678 flops each (macro pins, capture register and two
queue entries), which does not scale with ``NUM_ODU``. The changes up to 24a5d40 add
1,179 flops. Of these, 1,058 are in the comparator: per ODU 16 for the held marker, 7
for the excess and 1 for the watch bit, less the 3 far-check flags they replace, then 40
report registers and a few visit registers. The ingress units add 17 each: 12 for the
MFAS and signature of the marker report, less the 4 of the signature that the
comparator's snapshot no longer carries, 8 for the delayed report of a passed boundary
and 1 for the gate's edge flop. The arbiter adds 87 for the tick counters and the ninth
timer bit. The 7,996 added cells are mostly the per-ODU update of the held markers and
the excess, and the two 48-way reads of the held markers. With the excess and the held
markers on the free-running clock, 88.5% of the flops stay behind clock gates (93.0%
before), above the 85% target.

At 48 contexts every slot can still be mapped, but at most 48 ODUs are enabled at once.
``CONFIG`` reads 48 in its ``NUM_ODU`` field.


Verification
============

The testbench ``sncp_tb`` is written from this specification and the interface
specification, and checks the design at its ports only. It holds the one design instance,
a reference model (``tb/sncp_ref.sv``) that predicts every egress word, status and count,
and three agents that drive the design in turn: the bench's own tasks, the model
counterexamples (``sncp_cases``) and the port-level edge cases (``sncp_narrow``). A run
names its tests in ``+test=``. The bench's own tests come first and follow each other
after a core reset, and each agent's test starts from a power-on reset of both domains,
so one run can carry tests of all three. The sign-off command counts only this bench
at a release, so every case that the design is held to is one of its tests.

Each response checker keeps the last 16 egress requests with the cycle of each, and
judges a response against the request exactly ``EG_LATENCY`` (7) cycles before it, as
the interface states. A latency over the mapper's 8 cycles is an error. With
``+response_delay=N`` the bench holds the design's responses back by ``N`` more cycles.
``tests/run_bench.sh`` runs that as a self-test, which is not one of the design's runs: at
a latency of 8 every checker passes (``test=align,first,reader_catch``), and at 9 each of
the three fails. The align test at a latency of 8 gives the same egress, jumps and counts
as at 7.

The align test's last outage of the selected copy starts at a round boundary of ODU 1, so
that the silent copy stops after the last slot of a round and returns in slot 0 as the
interface's order rule asks. It comes back with whole frames lost, its MFAS ahead, and
``+outage_at=N`` moves the outage to ``N`` cycles into ODU 1's two-round frame period.

The case ``pair_49_late`` starts the pairs of ``pair_49``, wants each reader exactly one
word a slot behind protect once its pair reads hitless, and then moves ODU 17's requests
8 cycles after its words. It holds every check of ``pair_49``, which is no longer one of
the runs. The case ``start_window`` starts twelve pairs exactly 49 rounds apart, six
from working, the lead copy, with a 49-round fall-back, and six from protect, the later
copy, which aligns first and takes the selection while working joins before the start,
with the request that each start pairs with the reader placed in every cycle around the
start in which it is answered empty and in one cycle on either side. It then moves the
requests 16 and later 24 cycles after their words and wants each answer exactly one word a
slot behind the start copy and, after the fall-back, behind protect. No port shows when
a start takes effect, so the slots are placed against the comparator's sweep of this RTL,
as a copy of the design that prints its starts showed. A change of the sweep's timing
moves the phases that the case covers.

.. list-table:: Runs of the testbench
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it reaches
   * - ``test=workload``
     - every slot of 80 ODU0s at one word a stream a cycle, throughput, latency and the
       activity for power
   * - ``test=switch,timers``
     - hitless switches and switches with a hit under SF, SD, hold-off, wait-to-restore
       and every command, then the timers with one ODU and with 48
   * - ``test=delay,long,lead_flip``
     - pairs at 49 ring words (hitless) and 50 (long), pairs 49 rounds and a cycle apart
       on every other ODU, the long rule on 3, 8 and 20 slots, then pairs 49 rounds apart
       whose seeding visit turns the lead
   * - ``test=align,first,forced,seed,outage_guard``
     - loss and regain of multiframe, realignment after a long outage, whole frames lost
       by the selected copy, then model faults 1 (both copies aligned before a visit, also
       under a forced switch) and 2 (a seed for a copy that lost multiframe), then a
       selected copy out of service alone, under a forced switch and with SF on the other
   * - ``test=calendar,epoch,long_pair,window``
     - words and requests off the calendar and requests for unmapped slots, then model
       faults 3 (a seed from an earlier alignment), 4 (a pair 50 words apart read as 49)
       and 5 (an expired permit)
   * - ``test=reset,gap,stall,load,load_written,cfg_clock_stop``
     - each reset alone in mid-traffic and an access in the first cycle after it, then
       model faults 6 (a reader that overruns a gap), 7 (stall grants and a rejoining
       copy) and 8 (a reader load in a round of several slots), then first starts and
       forced switches onto copies that have not written yet, then accesses that meet
       a core reset after which ``clk_core`` stops, also with a ``clk_cfg`` reset
   * - ``test=regs,cfg_core_reset,idle_empty``
     - the register map, every field, error answers and the counters, then register
       accesses that meet a core reset, and the response outputs in idle cycles
   * - ``test=split,bpow,reader_catch,seed_guard,slot_clear,pair_49_late,start_window``
     - line splits at the bank boundary and markers beside updates, switches at boundary
       powers 3 to 6, a reader that catches its writer, the guard's seed channel,
       ``SLOT_MAP`` writes that clear or rename a slot while its words arrive, at every
       phase of a 16-cycle round, five pairs exactly 49 rounds apart (1 to 8 slots, one
       mapper 8 cycles late) through the fall-back, each reader exactly one word a slot
       behind protect once its pair reads hitless and then a second mapper 8 cycles late,
       and twelve such pairs whose readers start with the paired request in each cycle
       around the start, with the mapper 16 and 24 cycles late afterwards
   * - ``test=phase,switch_edge,frames_lost``
     - slot phase mismatch and copies 0 to 100 cycles apart with the unselected copy
       corrupted, then switches started one cycle later each time against the markers,
       then a selected copy that loses whole frames during a switch, both directions
   * - ``test=join,cfg_while_visited,realign_two_slots``
     - a later copy joining behind a live reader on every ODU and slot maps of a live
       ODU, slot-map and threshold writes while the ODU carries words, and realignment of
       a two-slot ODU
   * - ``test=dropout,count_guard,lag_latest,silent_pending,stop_request``
     - dropouts of the standby leading copy and a gap on the selected copy, the guard's
       count past word 8,192, a one-slot pair 49 words apart at the seeding visit, then a
       selected copy that falls silent before SF, also with a switch pending, then
       stops of the reader by a pending switch ended with a hit and by immediate
       switches, met by a request of the ODU at every phase of an 8-cycle round
   * - ``test=far,reach,twins,far_trust``
     - pairs a multiple of 256 frames apart, every ODU index and ODUs of 20 and 80
       slots, ODUs whose numbers differ only in bit 5, then pairs 256 - j frames apart
       commanded before the signature check has judged them

Gate activity
-------------

No port shows a clock gate's enable, and the sign-off command fails a testbench that
reaches inside the design, so requirement 4 is checked by a bench of its own,
``sncp_gate_tb`` (``make gates``). It runs ``sncp_tb`` with the scenarios
``gates_idle`` (nothing enabled, both streams carrying words of unmapped slots) and
``gates_one`` (one ODU on slots of four banks, register writes and a core reset), and a
probe bound into each of the kit's clock gate cells finds all 142 gates by name and
follows its enable. Each gate must be open when its region has work and closed
otherwise, counted from the word or request at its port in cycle 0.

.. list-table:: Rules of the gate activity run
   :header-rows: 1
   :widths: 22 40 38

   * - Gate
     - Open
     - Closed unless
   * - each ingress
     - cycles 2 and 3 for a word of a mapped slot, through cycle 5 if its ODU is
       enabled and through cycle 6 for a marker, and for every row write that reaches
       its copies
     - a word of a mapped slot arrived 2 to 6 cycles before, the comparator gate was
       open in the last 6 cycles, or a slot-map or ODU write is in flight
   * - each bank
     - cycles 3 to 5 of a read answered with data, and cycle 5 of a word of the
       selected copy of a settled ODU
     - a word of an enabled ODU's slot in that bank arrived 5 to 13 cycles before, or a
       request for a mapped slot of that bank 3 to 5 cycles before
   * - comparator and arbiter
     - every ODU row write and every command or count write
     - with no ODU enabled, a row, command or count write or a defect input is in flight;
       with ``n`` enabled, it closes for 44 - ``n`` to 48 - ``n`` cycles between visits
   * - selector
     - cycles 2 to 6 of every request, every ODU row write, and any cycle in which an
       ingress or comparator gate is open then or one cycle before
     - a request arrived 2 to 6 cycles before, a source gate was open in the last 3
       cycles, or an ODU write is in flight
   * - register-file rows
     - once for each write to the row, and for each mapped slot of an ODU that an ODU
       write walks
     - a write to the row is in flight; a write answered with ``cfg_err`` opens none
   * - every gate
     - from 2 cycles after ``rst_core_n`` falls to 10 cycles after it rises
     - no exception

The tick and debounce gates have no rule of their own and are held to the row rule. The
run fails on a comparator gate that is always open, and on survivors 9 and 100 of the
mutant check: a protect ingress gate that is always open, and a protect ingress that
asks for its gate for stale state of a disabled ODU (``tests/cases/``, and the mutant
check's own design with each mutant on).

Sign-off of the function
------------------------

The sign-off command runs every run of the testbench on the RTL and on both netlists,
and counts coverage and mutants. At a release it counts only this testbench. The figures
below are those of the release bars on commit f3b1706 (signoff-52r), unless another run
is named.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - runs on the RTL
     - 12 of 12 pass, 41.1 s of CPU on a quiet machine (signoff-52d), over the 40 s that
       the sign-off command asks for
   * - runs on the synthesized and the final netlist
     - 24 of 24 pass
   * - coverage
     - 100% of lines and 99.9% of branches
   * - mutants
     - 25 of 30 and 19 of 20 in control logic, against 26 and 14, because the shorter
       ``settle`` of that commit lost mutant 31; with the status read back (d345e1c)
       CI counted 26 of 30 and 19 of 20 by this testbench alone, which meets the bars
   * - mutants with the gate activity bench
     - 27 of 30 and 20 of 20 (signoff-52c)

Survivors 9 and 100 change only a gate enable, which the gate activity bench sees and no
port shows. Survivor 10 is a context bit that the RTL writes and no longer reads, 27 a
compare that aliases only an ODU that the slot map cannot name at ``NUM_ODU = 48``, and
22 an answer of the arbiter that the protect ingress reads only while its own passed
flag already decides the same way. Each is traced in the pending list.


Model checking results
======================

The order of words through the slot buffer is the block's main job, so we checked its
protocol and the context pipeline with two Murphi models before the RTL settled. Rumur
builds a verifier from each, and ``make model`` compiles and runs them outside CI. A run
passes only when the verifier finds no error, and a run longer than 300 s fails. Both
models are cut down to the smallest size at which requests collide.

Slot buffer model
-----------------

The buffer model follows one ODU through the slot buffer. It contains both ingress sides
with their positions, multiframe alignment, seeding and the window check of the
unselected copy, the egress reader and a bank controller. The controller has a write
queue of four entries, does read-merge-write of two-word lines with up to two line reads
outstanding, and serves egress reads from queued writes. A neighbouring ring writes into
the shared line. A comparator visit reads both sides, seeds, sets lead, long and
hitless, grants permits and supervises the reader, and the arbiter decides on the same
data. Either stream may fall out of multiframe, lose a round of words (a slip, found at
its next marker), miss a round of its slots without losing a word (a gap) and realign,
and the arbiter may be asked to switch.

The ring is cut to 5 words a slot, the fill stays at one round and the hitless limit
becomes 3 rounds, which keeps the design's rule that delay plus fill is at most the ring
less one. The ODU has one slot in most runs and two in one, so that a calendar round
holds more than one rank. Words are packed two to a line, and because the ring length is
odd one line is shared with the neighbouring ring, as in the banks. In every slot time
the working word, the protect word and the egress request come in a fixed order, and the
model starts in each of the six orders and at every delay from -4 to +4 rounds. Bank and
comparator steps interleave freely with these.

Every word answered at egress must be the next word of the ODU, from the copy selected
for it. The reader may move only at a counted hit, its word count must match its ring
position, and the neighbour's half of a shared line must survive every write-back. A
seeded copy must be numbered like the copy it was seeded from. A message that the
receiving state does not expect is an error (a seed for a copy that is not aligned and
unseeded, a stall granted while the last one is unused, a write to a full queue), and so
are deadlock and a state in which both copies are aligned and neither can ever be
seeded. The egress check excuses only what the inputs cause, such as the words of a copy
out of service or of one that has slipped and not yet met its next marker. It re-arms
when the reader is loaded from the selected copy.

Context pipeline model
----------------------

The pipeline model runs the context pipeline of one side cycle by cycle for two ODUs.
The SRAM is 1R1W, and a read of the address written in the same cycle returns the old
word. C0 reads, C1 takes the newest context and updates it, and C2 writes it back. C1
bypasses from the op one cycle ahead, and C0 captures the write of the op two cycles
ahead, because that write meets its read. In every cycle the word in I2 is none, a word
or a marker of either ODU, with at most two marker ops in a row. The comparator's next op
is a read or a merge of either ODU and waits for a cycle without a marker op. The context
holds a frame count, the word number of the last marker and the comparator's flags, and
a reference context of each ODU is updated when an op is accepted.

Every write at C2 must equal the reference, which is the lost update of finding R6 in
the design review. Every response must carry the context as it stood ahead of its op
and a position snapshot that agrees with it. Responses come one per op and in order, a
comparator op waits at most two cycles, and there is no deadlock.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 17 41 16 11 15

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - slot buffer
     - 1 slot, start-up and joins, 2 requested switches
     - 18,550,811
     - 36 s
     - no error
   * - slot buffer
     - 1 slot, a gap of one round, 2 requested switches
     - 64,044,242
     - 117 s
     - no error
   * - slot buffer
     - 1 slot, a loss of multiframe, 1 requested switch
     - 121,973,204
     - 179 s
     - no error
   * - slot buffer
     - 1 slot, a slip of one round
     - 66,458,268
     - 79 s
     - no error
   * - slot buffer
     - 2 slots, start-up and joins, 1 requested switch
     - 62,821,615
     - 86 s
     - no error
   * - context pipeline
     - 2 ODUs, at most 2 marker ops in a row
     - 3,224,576
     - 38 s
     - no error

Each buffer run has one kind of disturbance, because the combinations take longer than
300 s. Requested switches are bounded as shown, and forced switches away from a copy out
of service are not. The times are wall-clock on 15 threads of a shared machine, with the
verifier compiled at ``-O2 -mcx16``.

Runs with the RTL's guard
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL leaves the unselected copy of a hitless pair out of the reader's guard, and the
runs above were made with the model's guard, which includes it. ``make model`` therefore
repeats the buffer runs with ``GUARD_RULE = 0``. They were run on 4 threads, and the
three largest were cut down to finish within 300 s. They start only from delays of -3
to +3 rounds (``DSTART = 3``), which leaves out pairs that start at 4 rounds. Such a
pair is long from the start (the limit is 3 rounds), so the guard of a hitless pair
does not apply to it until a gap brings it within the limit, and that case is not
checked with the RTL's guard. The run with a loss of multiframe also has no requested
switch, since with one it ran past 300 s, so a requested switch around a loss of
multiframe is not checked with the RTL's guard either. Forced switches away from a
copy out of service stay in it.

Every run passed, so the narrower guard of the RTL keeps the model's properties (every
word at egress is the next word of the ODU from the selected copy, the reader moves only
at a counted hit, and no deadlock) within the cases above. The runs in the table below
are those of ``make model`` with ``RUMUR="rumur --threads 4"``, and the times are
wall-clock on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 17 41 16 11 15

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - slot buffer, RTL guard
     - 1 slot, start-up and joins, 2 requested switches
     - 17,763,283
     - 58 s
     - no error
   * - slot buffer, RTL guard
     - 1 slot, a gap of one round, 2 requested switches, starts at -3 to +3 rounds
     - 57,153,938
     - 245 s
     - no error
   * - slot buffer, RTL guard
     - 1 slot, a loss of multiframe, no requested switch, starts at -3 to +3 rounds
     - 23,053,491
     - 83 s
     - no error
   * - slot buffer, RTL guard
     - 1 slot, a slip of one round
     - 60,516,190
     - 284 s
     - no error
   * - slot buffer, RTL guard
     - 2 slots, start-up and joins, 1 requested switch, starts at -3 to +3 rounds
     - 55,336,201
     - 275 s
     - no error

Every check was seen to fail. ``make model`` also runs five broken variants and expects
each to fail: the unselected lead writing with no window check, a line read that ignores
a write waiting for its write-back, the pipeline with each of its two bypass paths
removed in turn, and a position snapshot that misses the word in I2.

Faults found
------------

The models found eight faults in the protocol as first written. Each of those rules is
kept behind a constant, and the ``counterexamples`` target of the model Makefile runs
every one of them to its expected failure. Every counterexample is repeated at full size
as a test of the testbench (see `Verification`_).

1. **Both copies aligned, neither seeded.** A first copy was seeded only when exactly one
   copy was aligned. When both reached multiframe before the comparator's first visit,
   no visit seeded either and the ODU never came into service. The comparator then seeds
   the selected copy, and the other joins as the later copy. A second form of the case
   writes a forced switch to protect at enable while working aligns first and alone.
   The comparator started the reader only from a selected first copy and seeded a later
   copy only once the reader ran, so neither happened. Fixed in the RTL. When the copy
   in service is not the selected one, the comparator seeds the later copy at once and
   starts the reader from it two rounds later.

2. **A seed for a copy that has lost multiframe.** The copy fell out of multiframe
   between the comparator's read of its context and the seed, and the seed marked it
   seeded anyway. A later copy then moves all its words by the stale offset once it
   realigns. The ingress takes a seed only while the copy is aligned.

3. **A seed from an earlier alignment.** When the copy falls out of multiframe and
   realigns between the read and the seed, the check of fault 2 passes. The offset
   measured in the old alignment is then applied to the new one, and the copy comes into
   service with every word at the wrong address. The fix is an epoch bit per ODU in each
   ingress, toggled at every loss of multiframe, carried in the response and returned
   with the seed. A seed whose epoch differs is dropped, and the ODU is seeded at the
   next visit. Fixed in the RTL as the models propose. Each ingress keeps the bit per
   ODU, toggles it when the ODU leaves multiframe, returns it in the comparator's
   response, and sets ``seeded`` only for a seed that carries the current bit.

4. **The delay is known to within one word.** Positions taken in one cycle differ from
   the true delay by up to one word, because one copy may have taken its word of the
   current slot and the other not yet. At ``k = 1`` that word is a whole round, so a pair
   one round past the limit can read as within it, and after a switch to the lead, the
   lead overwrites words that the reader has not read. The comparator takes both
   positions in one cycle but still calls a pair long only above ``49 k``. Long at
   ``|d| >= 49 k`` is safe for every ``k``, but then a pair is hitless at every calendar
   phase only up to 48 rounds (4.92 us), which is short of the required 5 us. For
   ``k >= 3``, long above ``49 k + 1`` separates 49 and 50 rounds exactly, though only by
   this argument, because the model stops at two slots. At ``k = 1`` and 2 the readings
   of 49 and 50 rounds overlap (48 to 50 words against 49 to 51 at ``k = 1``). Fixed in
   the RTL with a rule that does not depend on the calendar phase of the visit. The
   comparator keeps per ODU the side that took the latest word, and when the lag copy
   took it, a reading of exactly ``49 k`` counts as long, because the reading right
   after the lead's latest word was one more. A pair that has read long stays long
   until a copy leaves service. At ``k = 1`` this gives the limit of 49 words exactly,
   so the hitless range stays 5.02 us. For larger ``k`` a single snapshot can still read
   a long pair short, so the comparator also keeps the excess of the largest distance
   since the last snapshot, which makes the rule exact for every ``k``. The rule is
   described under `Comparator`_.

5. **The window check is taken modulo the ring.** The window test of the unselected copy
   compares ring indices, so a copy 2 or more rounds behind looks up to 49 rounds ahead.
   Only the comparator's permit tells the two apart, and it is only as fresh as the last
   visit. In the model a permitted lead that missed two rounds overwrote words that the
   selected copy had written and egress had not yet read. The fix also requires the
   writer's word number to be ahead of the other copy's (a signed 16-bit compare of
   ``N``), so each ingress needs the other side's ``N`` beside its ``R`` and ``last_p``.
   Fixed in the RTL as the models propose. The ingress reads the other side's ``N``
   with its other positions in I1 and registers the sign of the difference, so the
   write decision in I2 takes one more input and no adder.

6. **The reader overruns a copy that misses a round.** With a fill of one round, a copy
   that carries no word for one round, though it loses none, falls behind the reader,
   which then answers the ring word of the previous lap. The plan's fixed calendar has no
   such gap, but a stream whose ODU is slower than its slots has them. Fixed in the RTL
   by the rank sequence and the copy guard below.

7. **Stall grants faster than requests.** One stall was granted per visit, but with few
   ODUs enabled a sweep is shorter than the calendar round of an ODU0. A second grant
   then came before the first was used, and the one-bit latch lost it. The rule of adding
   ``d`` to the stall count also counted a fall-back again when the same copy rejoined.
   The comparator keeps the rounds that the reader already trails as credit against
   the next seeding, which fixes the second part. Fixed in the RTL for the first part
   as well. The comparator reads the selector's flag of a grant not yet started and
   grants no further round while it is set, so the selector's one flag per ODU never
   has to hold two grants.

8. **A reader load in a round of several slots.** The reader is loaded with the copy's
   last rank. If its own request for that rank is still to come in the same round, the
   round rule moves it a whole round, so it skips up to ``k - 1`` words and its word
   count stays off its ring position until the next load. The one-request stall at
   ``k > 1`` is the same fault, because an empty answer does not move a multi-slot reader
   back. The whole-round stalls of the RTL remove that form, and the rank sequence of
   the reader rule below, now in the RTL, removes the load case as well.

For faults 6 to 8 the models replace the stall count with a reader rule in two parts.
First, the reader serves only the request whose rank follows its last one and answers
any other request of the ODU empty. It therefore advances one word at a time, falls back
by whole rounds and keeps ``Nr`` exact. Second, it serves a word only once every copy
that guards it has taken that word, and answers empty otherwise. The guards are the
selected copy, the new copy of a pending switch, and both copies while the pair is
hitless. A later copy that joins behind the running reader holds it back by empty
answers, and so does a copy that misses a round. The guard needs, per ODU, the
selector's view of both ``N``, ``aligned``, ``seeded``, ``hitless``, the selection and
``pending``. Positions one or two cycles old only make it stricter. The RTL has both
parts, with one difference. Its guards are the selected copy and both copies of a
pending switch, and the unselected copy of a hitless pair is left out, because a
standby copy that falls silent for longer than a multiframe would otherwise stop the
selected traffic until the pair reads long. The RTL also keeps the whole-round stalls
and the fall-back credit for a later copy that joins behind the reader, so it needs
no ``hitless`` in the selector. The buffer model has the RTL's guard behind the constant
``GUARD_RULE`` (0), and its runs were repeated with it (see `Runs with the RTL's guard`_).

Decisions in the models
-----------------------

Some rules had to be settled to write the models, because the plan left them open.

* Every stream follows the slice calendar with fixed phases. A delay change without loss
  is a gap of whole rounds that keeps each word in its slot, and one with loss is a slip,
  which the tracker finds at the next marker. Gaps that take a pair past the hitless
  limit are left out, because such a pair loses words whatever the protocol does.
* The boundary of a hitless switch lies ahead of both copies when it is committed, and a
  new boundary is committed only after the reader has passed the last one. This holds
  because a boundary is at least a frame ahead and a frame is far longer than the ring.
* A side's ``passed`` flag takes effect from the marker word itself, inside the ingress,
  without waiting for the arbiter's flop. The ingress RTL does the same.
* A pending switch with a copy that falls out of service ends on the copy still in
  service, re-centres the reader on it and counts one hit. Completing it literally would
  select a failed new copy and switch back at the next visit, counting two hits.
* After a reader load, the words up to the load copy's position need not have been
  written, so they belong to the hit. For the first load the RTL avoids this by starting
  the reader only once the first copy has written two rounds.
* A line read merges the data of every write to the other half that still waits for its
  write-back. The bank RTL never overlaps two read-merge-writes, which is one of the
  orders the model allows.
* In the pipeline, a read-only op may write its context back unchanged, and the latency
  of a response does not matter to the checks.

What the models leave out
-------------------------

* Size. The rings have 5 words, the limit is 3 rounds, the ODUs have one or two slots,
  and word numbers run modulo three rings. ODUs with many slots, where a comparator visit
  spans several of their words, are not covered, because a visit in the model ends
  within the slot time of its snapshots.
* Combined disturbances. Each run has one gap, slip or loss of multiframe and at most two
  requested switches.
* The arbiter's priorities, debounce, hold-off, wait-to-restore and commands. They are
  reduced to requests to switch to a copy in service and forced switches away from a
  copy out of service.
* Slot phase mismatch, MFAS, frame lengths, far pairs, the division in seeding, the
  16-bit and 128-frame limits, and the upper frame-count bits.
* Other ODUs in a bank, apart from the neighbouring ring's writes into the shared line.
  The calendar spacing and the bound on the queue depth are not modelled, and the model
  only checks that four entries never overflow.
* The whole-round stalls and the fall-back credit of the RTL.
* Reset, the context sweep, enabling and disabling ODUs, and the register port.
* In the pipeline model, seeds (which the ingress routes through the pipeline) and the
  sweep. It has only two ODUs and contexts of a few bits.

==========================
Alturas-SNCP interface
==========================

Alturas-SNCP takes the working and protect copies of up to ``NUM_ODU`` ODUs on two
128-bit streams at its west edge, answers the egress mapper's slot requests at its east
edge, and is configured and observed through a request and acknowledge register port on
its south edge. This document gives what is seen at the ports and registers. How the
block works inside is in the specification.

All core-domain ports are sampled or driven by registers at the pins on ``clk_core``.
Every input is driven by ``BUFx2_ASAP7_75t_R``, every output is loaded with 4 fF, and
every input delay has a minimum of 0.


Ports
=====

West edge
---------

Input delay 425 ps against ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``w_valid``
     - in
     - 1
     - a working word is present in this cycle
   * - ``w_slot``
     - in
     - 7
     - tributary slot of the word, 0 to 79
   * - ``w_fmark``
     - in
     - 1
     - the word is the first word of an ODU frame
   * - ``w_data``
     - in
     - 128
     - the word
   * - ``p_valid``, ``p_slot``, ``p_fmark``, ``p_data``
     - in
     - 1, 7, 1, 128
     - the same for the protect copy
   * - ``dst_valid``
     - in
     - 1
     - a defect status update is present in this cycle
   * - ``dst_odu``
     - in
     - 7
     - ODU of the update
   * - ``dst_w_sf``, ``dst_w_sd``
     - in
     - 1 each
     - signal fail and signal degrade of the working copy
   * - ``dst_p_sf``, ``dst_p_sd``
     - in
     - 1 each
     - signal fail and signal degrade of the protect copy

East edge
---------

Input and output delay 612 ps each against ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``eg_req_valid``
     - in
     - 1
     - the mapper requests the next word of a slot
   * - ``eg_req_slot``
     - in
     - 7
     - slot of the request
   * - ``eg_rsp_valid``
     - out
     - 1
     - a response is present, 7 cycles after its request
   * - ``eg_rsp_empty``
     - out
     - 1
     - the response carries no word
   * - ``eg_rsp_data``
     - out
     - 128
     - the word, zero in an empty answer

South edge
----------

Input and output delay 1.6 ns each against ``clk_cfg``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_cfg``
     - in
     - 1
     - register port clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - ``cfg_req``
     - in
     - 1
     - access request, held until acknowledged
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``cfg_err``
     - out
     - 1
     - the access had no effect, valid with ``cfg_ack``
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.0625 GHz (941 ps)
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``scan_clk``
     - in
     - 1
     - scan clock, 100 MHz, used in shift only
   * - ``test_mode``
     - in
     - 1
     - both clock roots take ``scan_clk``, static in each mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, holds every clock gate open
   * - ``scan_in``
     - in
     - 16
     - chain inputs, input delay 3 ns against ``scan_clk`` in shift
   * - ``scan_out``
     - out
     - 16
     - chain outputs, output delay 3 ns against ``scan_clk`` in shift

In the functional mode ``test_mode`` and ``scan_en`` are low. In shift both are high, the
scan ports are the only ones in use, and the chains invert.


Streams
=======

Words and frames
----------------

Each stream carries at most one word a cycle, with no back-pressure. Byte 0 of a word is
``data[127:120]`` and byte 15 is ``data[7:0]``. A word with the frame marker set is word
0 of an ODU frame, and its byte 6 (``data[79:72]``) is the MFAS, which rises by one per
frame and wraps from 255 to 0. The block learns the frame length of each copy from the
traffic, as the number of ODU words from one marker to the next. It must be between 16
and 4,095 words and constant, and a real ODU frame of 16-byte words has 956. A copy is in
multiframe after three markers in a row whose MFAS values each rise by one and whose two
frame lengths are equal. It leaves multiframe at the first marker whose MFAS is not the
next one or whose frame has another length, since words or whole frames were lost or
added, and it is then out of service until it is back in multiframe and measured
against the other copy.

Slot rules
----------

The following rules hold for each stream and for the egress requests.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Rule
     - Requirement
     - When broken
   * - calendar
     - two words (or requests) for slots of one bank, ``s mod 8``, are at least 8 cycles
       apart
     - the word is dropped and counted, the request is answered empty and counted
   * - slot range
     - slot numbers are 0 to 79
     - as for the calendar
   * - order
     - within each calendar round every slot of an ODU appears once, in increasing slot
       number, on both streams and at egress
     - not checked, words are misplaced
   * - same slot
     - both copies carry each word of an ODU in the same slot
     - checked at every marker, see below

The spacing of the calendar rule counts from the last word (or request) for that bank
that was not refused. A refused word leaves the spacing as it was.

The same-slot rule means that the two copies of any word of an ODU travel in slots of the
same rank, where the rank is the slot's position among the ODU's slots in increasing
number. The fabric keeps an ODU's slot phase on both paths.
The block checks the rule at each marker. On a mismatch the pair is not hitless, the
later copy stays out of service, ``ODU_STATUS`` shows the mismatch and ``ODU_COUNT``
counts it.

Delay between copies
--------------------

A pair is hitless while the copies are at most ``49 k`` ODU words apart, which is 49
words of each slot, or 5.02 us at 1.25 Gb/s a slot. The distance counts right after a
word of the lead copy, so a pair whose lag copy sends its words of a slot later in the
calendar round than 49 rounds after the lead copy is more than 49 words apart. A longer
pair is flagged as long and switches with a hit. The block follows the distance from
word to word, so a pair is flagged at the first visit of the comparator after the lead
copy's first word that puts it more than ``49 k`` words ahead. A pair that stays more
than ``49 k`` words apart gets there once in every calendar round of the ODU, so it is
flagged at most one calendar round (80 cycles on a full calendar) and one visit period
after the visit that brings the later copy into service. The visit period is a sweep of
the comparator over all ``NUM_ODU`` contexts, 10 to 12 cycles for each enabled ODU and
one for each disabled one, plus up to 66 more for each ODU being seeded and one for each
cycle in which a marker holds the comparator back (480 to 576 cycles with 48 ODUs enabled
and none seeding). The flag stays set until a copy leaves service.

The delay is measured from MFAS, which repeats every 256 frames, so a pair whose true
delay comes within ``49 k`` words of a nonzero multiple of 256 frames is first measured as
short. With real frames of 956 words that multiple is 244,736 words. The block tells
such a pair apart by its marker words. Both copies of a frame must carry the same bytes
7 to 15 (``data[71:0]``) in its marker word, and the check relies on these bytes
changing from frame to frame. The block compares a 4-bit signature of those bytes for
the two copies' markers of one frame, as the markers arrive, in every ``j + 1``-th frame,
where ``j`` is the measured delay in whole frames. When two comparisons in a row differ,
the pair is flagged far. One differing frame, for example a bit error in one copy, does
not flag it. A far pair shows as long in ``ODU_STATUS`` and switches with a hit like any
long pair, and its delay field reads the true delay modulo 256 frames. The flag clears
when either copy leaves service.

The same comparisons show a pair short. Since two different frames share a 4-bit
signature once in 16, a pair reads hitless only after three comparisons in a row have
been equal since both copies came into service, and a switch before that takes effect at
once with a hit. A short pair therefore reads hitless within ``3 j + 4`` frames of the lag
copy and one visit period after both copies are in service. A far pair gets three equal
comparisons in a row before it is flagged in about one case in 2,000, and then reads
hitless until it is flagged.

While the compared signatures differ, a far pair is flagged within ``2 j + 3`` frames of
the lag copy and one visit period after both copies are in service. Each comparison
whose signatures agree by chance (one in 16) disarms the check and adds up to
``2 (j + 1)`` frames.
The bound is 3 frames for a pair 256 frames apart and 11 frames (10,516 cycles on 80
slots) for one 256 plus or minus 4 frames apart. A far pair whose measured delay is above ``49 k`` words, for example one
on a single slot, is flagged long at once. The check covers every pair whose measured
delay is below 127 frames, which with 956-word frames is the whole hitless range of every
ODU size. With short test frames the delay reads correctly only below 128 frames (2,048
words for 16-word frames).

A copy that aligns after the other one and lags it makes the reader fall back behind it
before the pair is hitless (see `Egress requests and responses`_).


Defect status
=============

A cycle with ``dst_valid`` high sets the four raw defects of ODU ``dst_odu`` to
``dst_w_sf``, ``dst_w_sd``, ``dst_p_sf`` and ``dst_p_sd``. They hold until the next
update of that ODU. Updates can come in any cycle, in any order of ODUs. An update for a
disabled ODU, or for an ODU at or above ``NUM_ODU``, is ignored. A core reset clears every
raw defect.

The block filters each raw defect by the ``DEBOUNCE`` counts, counted in visits of the
ODU, and acts on a new defect that would cause a switch after the ODU's hold-off time.
A copy that is out of multiframe or not yet seeded counts as signal fail at once, with
no debounce or hold-off.


Egress requests and responses
=============================

The mapper may request a slot in every cycle, within the slot rules. Each request that is
sampled while the core is ready gets one response, 7 cycles after the request is on the
port, in request order. A data response has ``eg_rsp_empty`` low and carries the next
word of the slot's ODU. Over the words of an ODU, the responses deliver the selected
copy's words in order, each once, through hitless switches, as long as the mapper
requests every slot of an ODU once in each calendar round of the streams, never earlier
in the round than the streams' words of that slot, and never more than one round behind
the later copy. A slower mapper overruns the 51-word ring and
is not served. An immediate switch, a
re-centre of the reader, or an outage of the selected copy skips or repeats words and is
counted as a hit. No answer carries a word that no copy of the ODU has written.

.. list-table:: Example (slots 5 and 6 are in banks 5 and 6)
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 8 8 8 8

   * - Cycle
     - 0
     - 1
     - 2
     - 3 to 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - ``eg_req_valid``
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``eg_req_slot``
     - 5
     - 6
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``eg_rsp_valid``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - ``eg_rsp_empty``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0

Here slot 5 belongs to an ODU in service and slot 6 is unmapped. In a cycle without a
response ``eg_rsp_valid`` and ``eg_rsp_empty`` are low and ``eg_rsp_data`` is not
specified.

A request is answered empty, with zero data, when:

1. it breaks the calendar rule or names a slot of 80 or more (counted in ``EG_DROP``);
2. the slot is unmapped or its ODU is disabled;
3. the ODU's reader is not running: no copy has been in service yet, the selected copy
   or either copy of a pending switch is out of service, or an immediate switch or a
   re-centre has stopped the reader and the new copy has not yet written two rounds
   (about two comparator sweeps and two calendar rounds of the ODU, and longer by the
   delay between the copies when the new copy leads a pair that is neither long, far nor
   mismatched, since the reader then starts from the lag copy);
4. the reader is falling back behind a later copy and holds for a round of the ODU's
   requests;
5. the reader of that ODU is stopped in the cycle of the request, or started in one of the
   four cycles around it in which it cannot yet serve; when the request is for the word
   that the reader would give first, the start counts that word as given, so the reader
   still trails the start copy by one word per slot;
6. the selected copy, or either copy while a switch is pending, had not sent the word
   that the request would carry three or more cycles before the request (a word on the
   west pins in cycle ``c`` counts for a request on the east pins in cycle ``c + 3`` or
   later);
7. an earlier request of the same calendar round was answered empty by case 6, or the
   reader's start took the start copy's word of the request's slot in the same round (the
   reader then begins with the next slot of the ODU).

``EG_EMPTY`` counts every empty answer. Case 4 arises when the second copy of a pair
aligns later than the live one and lags it. The reader then falls back by one round per
comparator sweep (a pass over all ``NUM_ODU`` contexts), one empty answer per slot of
the ODU each, until it trails the later copy by one word per slot. The pair is not
hitless until then. Case 6 arises when a copy carries no word in its slot for a round,
and the reader then waits for the copy rather than answering an old word. Cases 6 and
7 keep the words in order, so the reader always moves back by whole rounds.

While the core is not ready a request gets no response at all, and ``eg_rsp_valid``
stays low 7 cycles later. Of the requests in flight when a core reset asserts, only the
response registered at the first edge after ``rst_core_n`` falls can still come, a right
answer to a request made while the core was ready. None comes after it.


Register port
=============

Protocol
--------

The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds
all four until it sees ``cfg_ack`` high. ``cfg_ack`` is high for one cycle, with
``cfg_err`` and ``cfg_rdata`` valid in that cycle. The master then drops ``cfg_req`` for
at least one cycle. The port takes no new request until it has seen ``cfg_req`` low and
its handshake with the core has finished. Every access completes within 64
``clk_cfg`` cycles while both clocks run. ``clk_cfg`` may stop in the functional mode:
traffic goes on, and an access in flight completes once the clock runs again. ``cfg_rdata`` is zero for a write and for an
access that ends in ``cfg_err``. No register has a field above bit 23, so bits 31 to 24
of ``cfg_wdata`` are ignored.

.. list-table:: A read of ``ID`` (clk_cfg cycles, typical)
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - the master raises ``cfg_req`` with ``cfg_we`` = 0 and ``cfg_addr`` = 0x0000
   * - 1
     - the port holds the request and raises it to the core half
   * - 2 to 4
     - the core half decodes and answers, and its acknowledge crosses back
   * - 5
     - ``cfg_ack`` = 1, ``cfg_err`` = 0, ``cfg_rdata`` = 0x534E4350
   * - 6
     - the master drops ``cfg_req``
   * - 7
     - the master may raise the next request

While the core is not ready the port answers at once, with ``cfg_ack`` and ``cfg_err``
high in cycle 1, or in cycle 2 when ``cfg_req`` was low for only one cycle before. A write to ``ODU_CFG`` takes about 20 cycles longer, because the core
walks the 80 slots before it completes.

Register map
------------

Every register is 32 bits wide at a word address. The upper byte of an address selects a
page, and the lower byte the register or the slot or ODU index within the page. Reset
values are those after a core reset, and a cfg reset leaves every register as it is. Bits
that are not listed read as 0 and ignore writes.

.. list-table:: Access types
   :header-rows: 1
   :widths: 12 88

   * - Access
     - Behaviour
   * - RW
     - Read and write. A read returns the value last written.
   * - RW/H
     - Read and write, and the block can also change the value. A read returns the value
       in force.
   * - RO
     - Read only. A write ends in ``cfg_err``.
   * - R/WC
     - A read returns the count, and a write of any value clears every count of the
       register. A count stops at its largest value (0xFFFF, or 0xFF in ``ODU_COUNT``) and
       never wraps.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 13 9 8 12 48

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - [31:0]
     - RO
     - 0x534E4350
     - block identifier ("SNCP" in ASCII)
   * - 0x0001
     - ``CONFIG``
     - [7:0]
     - RO
     - 0x30
     - ``NUM_ODU``, the number of ODU contexts (48 in this build)
   * -
     -
     - [15:8]
     - RO
     - 0x50
     - slots (80)
   * -
     -
     - [23:16]
     - RO
     - 0x33
     - ring words per slot (51)
   * - 0x0002
     - ``STATUS``
     - [0]
     - RO
     - 1
     - core ready. A read while the core is not ready ends in ``cfg_err``, so a read that
       completes always returns 1.
   * - 0x0003
     - ``TICK``
     - [15:0]
     - RW
     - 0
     - timer tick length in units of 1,024 ``clk_core`` cycles, minus one
   * - 0x0004
     - ``DEBOUNCE``
     - [3:0]
     - RW
     - 0
     - SF debounce in visits of the ODU. A filtered SF takes a new raw value at the visit
       that finds the two different for the N-th time in a row, and 0 and 1 both take it
       at the first such visit.
   * -
     -
     - [7:4]
     - RW
     - 0
     - SD debounce, in the same way
   * - 0x0008
     - ``W_DROP``
     - [15:0]
     - R/WC
     - 0
     - working words refused because they broke the calendar rule or named a slot of 80
       or more
   * -
     -
     - [31:16]
     - R/WC
     - 0
     - working words of unmapped slots or of disabled ODUs
   * - 0x0009
     - ``P_DROP``
     - [15:0], [31:16]
     - R/WC
     - 0
     - the same two counts for protect
   * - 0x000A
     - ``EG_DROP``
     - [15:0]
     - R/WC
     - 0
     - egress requests that broke the calendar rule or named a slot of 80 or more
   * - 0x000B
     - ``EG_EMPTY``
     - [15:0]
     - R/WC
     - 0
     - empty answers, those counted in ``EG_DROP`` included

Words and requests that arrive while the core is not ready are not counted.

.. list-table:: Slot and ODU registers (``s`` < 80, ``o`` < ``NUM_ODU``)
   :header-rows: 1
   :widths: 10 15 9 8 8 50

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0100 + s
     - ``SLOT_MAP[s]``
     - [6:0]
     - RW
     - 0
     - ODU carried in slot ``s``. With [7] clear any value is stored and read back, and
       the entry names no ODU.
   * -
     -
     - [7]
     - RW
     - 0
     - valid. A write with [7] set and [6:0] at or above ``NUM_ODU`` ends in
       ``cfg_err``.
   * - 0x0200 + o
     - ``ODU_CFG[o]``
     - [0]
     - RW
     - 0
     - enable
   * -
     -
     - [1]
     - RW
     - 0
     - revertive
   * -
     -
     - [5:2]
     - RW
     - 0
     - boundary power ``bpow``, 0 to 6. A write of 7 or more ends in ``cfg_err``.
   * -
     -
     - [15:8]
     - RW
     - 0
     - hold-off in ticks
   * -
     -
     - [23:16]
     - RW
     - 0
     - wait-to-restore in ticks
   * - 0x0300 + o
     - ``ODU_CMD[o]``
     - [2:0]
     - RW/H
     - 0
     - command: 0 clear, 1 lockout, 2 forced to protect, 3 forced to working, 4 manual to
       protect, 5 manual to working. A write of 6 or 7 ends in ``cfg_err``. The block
       clears a manual command to 0 at the first visit that finds SF or SD on either
       copy, where a copy out of service counts as SF.
   * - 0x0400 + o
     - ``ODU_STATUS[o]``
     - [0]
     - RO
     - 0
     - protect selected. While a switch is pending this is still the old selection.
   * -
     -
     - [1]
     - RO
     - 0
     - switch pending
   * -
     -
     - [2]
     - RO
     - 0
     - working in service (in multiframe and seeded)
   * -
     -
     - [3]
     - RO
     - 0
     - protect in service
   * -
     -
     - [4]
     - RO
     - 0
     - pair hitless, the comparator's result at its last visit of the ODU, so it can read
       1 for up to a visit period after a copy has left service, while [2] and [3]
       change at once
   * -
     -
     - [5]
     - RO
     - 0
     - pair long or far (see `Delay between copies`_). A later copy too far from the
       other to be measured (32,768 ODU words or more, or last markers whose MFAS values
       are 128 apart) also reads as long, and stays out of service.
   * -
     -
     - [6]
     - RO
     - 0
     - slot phase mismatch
   * -
     -
     - [7]
     - RO
     - 0
     - protect leads
   * -
     -
     - [11:8]
     - RO
     - 0
     - filtered defects {protect SD, protect SF, working SD, working SF}, as reported at
       the defect status port and debounced
   * -
     -
     - [14:12]
     - RO
     - 0
     - request of the ODU's last decision: 0 NR, 1 WTR, 2 MS, 3 SD, 4 SF, 5 FS, 6 LO.
       It holds while a switch is pending. A copy out of service counts as SF, so an
       enabled ODU without traffic reads 4 after its first visit.
   * -
     -
     - [31:16]
     - RO
     - 0
     - delay between the copies in ODU words, without its sign (bit 7 gives the lead).
       It is measured from the visit that seeds the later copy on, and reads 0 once a
       visit finds a copy out of service and while the reader is not running. For a far
       pair it is the delay modulo 256 frames.
   * - 0x0500 + o
     - ``ODU_COUNT[o]``
     - [7:0]
     - R/WC
     - 0
     - switches completed, hitless or not
   * -
     -
     - [15:8]
     - R/WC
     - 0
     - hits: every switch that takes effect at once, every pending switch that ends
       because a copy left service or the pair stopped being hitless, every re-centre of
       the reader, and every restart of a reader that an outage of its copy stopped with
       no switch or re-centre since
   * -
     -
     - [23:16]
     - R/WC
     - 0
     - slot phase mismatches, one for each visit that finds a mismatch after a visit that
       did not

Every register of a disabled ODU other than ``ODU_CFG`` reads 0.

The switch boundary is a frame whose MFAS is a multiple of ``2^bpow``. A timer tick
lasts ``1024 (TICK + 1)`` cycles of ``clk_core`` whatever the number of enabled ODUs,
from 0.96 us to 63.2 ms, so hold-off and wait-to-restore reach 255 ticks or 16.1 s. A
timer of ``H`` ticks is started at a visit of the ODU and acts at the first visit that
comes more than ``H`` ticks later, so it lasts more than ``H`` ticks and at most ``H + 1``
ticks and one visit period. A value of 0 acts at the visit that starts it.

The request priorities, from lockout down to no request, and the
effect of each command are given in the specification's section on protection
switching.

Writing ``ODU_CFG`` walks the 80 slots to find the ODU's slot count and the rank of each
of its slots, and completes after the walk. Ranks and the slot count change only at such
a write, and since only such a write can enable an ODU, an enabled ODU always uses the
slot set that stood at its enabling write. Enabling an ODU starts its positions,
tracking and reader from reset values. Disabling it clears its state in every unit,
counters, raw defects, the command in ``ODU_CMD`` and any pending switch included, and
returns its selection to working. The raw defects and the command stay 0 after the next
enable until they are written again. A
command or defect update for a disabled ODU has no effect, and the write completes
without ``cfg_err``.

Accesses that meet
~~~~~~~~~~~~~~~~~~

The register port takes one access at a time, so accesses never overlap each other. Every
field that one read returns is taken at one core clock edge. An access can still meet the
traffic, the counters and the per-ODU state, with these outcomes. The cases of an access
that meets a pending switch, a reset, or words of an ODU being enabled are in `Where
requests meet`_.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a counter is read as it counts or saturates
     - The read returns the count before or after the event. At its largest value the
       count stays there, and later events are lost until it is cleared.
   * - a counter is read and then cleared
     - There is no read and clear in one access. Events counted between the read and the
       clearing write are lost.
   * - ``W_DROP`` or ``P_DROP`` is cleared in the cycle that it counts
     - The clear wins, and the word is not counted.
   * - ``EG_DROP`` or ``EG_EMPTY`` is cleared in the cycle that it counts
     - The request is counted, and the count reads 1.
   * - ``ODU_COUNT`` is cleared while a visit of that ODU is in the arbiter
     - A clear that reaches the arbiter while the visit's results are being written back
       wins, and they are lost. A clear that arrives earlier in the visit leaves the
       visit's counts (at most one switch, two hits and one mismatch) on top of 0.
   * - ``DEBOUNCE`` or ``TICK`` is written while counts run
     - Running counts go on and are compared with the new value from the next visit (for
       ``DEBOUNCE``) or the next wrap of the 1,024-cycle prescaler (for ``TICK``). A count
       that has already reached the new value acts at that point, and timers keep their
       deadlines in ticks, so only ticks still to come take the new length.
   * - ``ODU_CFG`` changes hold-off or wait-to-restore while the ODU's timer runs
     - The timer goes on from its count, and the new value applies when a timer next
       starts. A hold-off of 0 lets a held switch act at the next visit.
   * - an ``ODU_CFG`` write leaves enable set
     - The other fields change and the ODU keeps its state and traffic. The walk writes
       back the ranks that the slots already hold, because the slot map of an enabled ODU
       cannot change.
   * - ``ODU_CMD`` is written while a visit of that ODU is in the arbiter
     - The visit decides on the command that it read. The new command is stored at once,
       reads back, and is weighed at the next visit. The visit does not clear a manual
       command that was written after it read.
   * - a manual command is written while SF or SD stands on either copy
     - The write completes without ``cfg_err`` and the command reads back until the next
       visit, which clears it to 0.

Errors
------

An access that ends in ``cfg_err`` has no effect.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Example
   * - unmapped address
     - 0x0005, 0x000C, 0x0600
   * - index out of range
     - ``SLOT_MAP`` at 0x0150, ``ODU_CFG`` at 0x0200 + ``NUM_ODU``
   * - write to a read-only register
     - ``ID``, ``CONFIG``, ``STATUS``, ``ODU_STATUS``
   * - ``SLOT_MAP`` write with valid set naming an ODU at or above ``NUM_ODU``
     - 0x0000_00B0 written to slot 3 with ``NUM_ODU`` = 48
   * - ``SLOT_MAP`` write while the slot's old ODU or the new ODU is enabled
     - remapping a slot of a live ODU
   * - ``ODU_CFG`` write with ``bpow`` above 6
     - 0x0000_0024
   * - ``ODU_CMD`` write with code 6 or 7
     - 0x0000_0007
   * - any access while the core is not ready
     - during a core reset and the context sweep after it

Slots are therefore mapped while their ODU is disabled, and one enable write then takes
the complete slot set into use.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - both streams and an egress request reach one bank in one cycle
     - The egress read goes first and keeps its 7-cycle latency. Both writes queue. The
       order of the two writes is free, because the write rules never give both copies
       one address within a round. A read of a word with a write queued or in flight
       returns that write's data.
   * - two writes to one 256-bit line overlap
     - Both halves are kept.
   * - a register write changes ``ODU_CFG`` (revertive, ``bpow``, hold-off, WTR) while a
       switch is pending
     - The pending switch keeps its boundary. The new values apply from the next
       decision.
   * - an ``ODU_CFG`` write disables an ODU with a switch pending
     - The switch is dropped and the ODU returns to reset values, selection working.
   * - a command is written while a switch is pending
     - The write completes normally. The command is taken at the first visit after the
       switch completes.
   * - a command and a defect change reach one ODU together
     - Both are evaluated at the same visit, by priority.
   * - a ``SLOT_MAP`` write while the old or new ODU is enabled
     - ``cfg_err``, no effect.
   * - words of a slot arrive while its ODU's ``ODU_CFG`` enable write is in progress
     - They are dropped as unprovisioned until the write completes.
   * - the reader of an ODU is started or stopped and a request for that ODU arrives in
       the same cycle
     - The start or stop wins. The request is answered empty.
   * - two defect updates for one ODU in consecutive cycles
     - The later one holds.
   * - an access while the core is in reset or sweeping
     - ``cfg_err``, answered at once by the register port.
   * - an access in flight when a core reset asserts
     - It completes with ``cfg_err``, or with an ordinary acknowledge if the core had
       answered first. Either way the reset clears the configuration, and the next
       accesses complete with ``cfg_err`` at once while the core is not ready, also with
       ``clk_core`` stopped.
   * - an access while ``rst_cfg_n`` is low
     - No acknowledge. If the master holds ``cfg_req``, the access is taken once the
       port has settled after the reset.
   * - an access in flight when a cfg reset asserts
     - No acknowledge for it. A write may or may not have taken effect, and the master
       repeats it.
   * - an ingress word, egress request or access as the core becomes ready
     - Ingress words are taken and counted from two cycles before the first egress
       request that gets a response. An access ends in ``cfg_err`` until the register
       port's ready synchronizer has seen the core ready, up to two ``clk_cfg`` cycles
       later. The configuration is at reset values, so words are unprovisioned and
       requests are answered empty.


Reset as seen at the ports
==========================

Core reset
----------

``rst_core_n`` low resets the whole core domain, configuration included. The core is
ready again at most 160 ``clk_core`` cycles after ``rst_core_n`` rises (two synchronizer
cycles, 8 more cycles of reset, a cycle for the regional reset copies, a 128-cycle clear
of the context memories and a cycle to flag it). ``clk_core`` must run during that time.
Until the core is ready:

* no ingress word is taken, and none is counted;
* no egress request gets a response;
* every register access completes with ``cfg_err``.

The register port's clk_cfg half is not reset and keeps answering. ``STATUS`` reads 1
from the first access that completes without error.

Cfg reset
---------

``rst_cfg_n`` low resets only the register port's clk_cfg half. ``cfg_ack`` stays low
while the reset is asserted and until its synchronized release, and the port then waits
until its handshake with the core is idle, a few cycles, before it takes a request.
Traffic, configuration, status and counters are untouched.

At power-up both resets must be applied with their clocks running.

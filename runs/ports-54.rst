Faults at the ports after the port-fault mends
==============================================

The RTL of commit dcac3d1 still broke the interface in three cases driven at the ports of
``sncp``, two of them with wrong data at egress. Commit 48c1b51 mends the RTL and states
the rules in the specification and interface, and commit c759117 adds a test for each to
the design's own bench. Each test fails on dcac3d1 and passes on 48c1b51.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 34 30

   * - No.
     - Cause on dcac3d1
     - Fix
     - Test, first error on dcac3d1
   * - 1
     - A stop of the reader (an immediate switch, a pending switch ended with a hit, a
       re-centre) did not hold back a request of its ODU in the same cycle, so the
       stopped reader served one more word from the ring.
     - The request in the cycle of a stop is answered empty, as in the cycle of a start
       (``sncp_selector``, ``advance_base``).
     - ``stop_request``: cycle 1590, ODU 0 answered empty after its first protect word,
       and in the switch trials a ring word that no copy wrote
   * - 2
     - The ingress took a slot's valid bit at the pin stage and its ODU and rank from the
       register file's row in P0. A ``SLOT_MAP`` write between the two paired the old
       valid bit with the new ODU number, so a live ODU got another slot's word.
     - A word is taken only if its slot is still valid in P0 and is counted as
       unprovisioned otherwise (``sncp_ingress``, both units).
     - ``slot_clear``: cycle 4369, ODU 5 answered empty where a word was due, then words
       lost and repeated on ODUs 0 and 5 with hits counted
   * - 3
     - After an access that completed at a core reset, the core half held ``xack`` until
       it saw ``xreq`` fall, which needs ``clk_core`` edges, and the register port
       waited for ``xack`` to fall before taking a request even with the core not ready.
     - The port stops waiting for ``xack`` once it sees the core not ready, in DRAIN and
       after a ``clk_cfg`` reset, and passes a request on only while ``xack`` is low
       (``sncp_cfg_port``).
     - ``cfg_clock_stop``: cycle 2095, no ``cfg_ack`` 200 ``clk_cfg`` cycles after a read
       of ``ID`` with ``clk_core`` stopped

The three tests ran on the RTL of dcac3d1 with the mends reversed by a patch (bench-54
set-up, 3 runs): 0 passed, 3 failed, with the errors above. On 48c1b51 the bench passed 15
of 15 items (bench-54, 60.2 s of CPU, 4 runs at a time beside a sign-off extraction), and
design and bench alone on a quiet machine took 64 s of CPU (signoff-54d).

What the tests leave out
------------------------

``stop_request`` makes the stop certain to meet a request by running on an 8-cycle
calendar round and moving the mapper's phase one cycle a trial, with the stop cycle the
same in every trial. It covers stops by a pending switch that ends with a hit and by
immediate switches, not the comparator's re-centre. At an immediate switch of a running
reader the extra word that the old RTL served is a valid word of the old copy, which no
port tells apart, so the catch rests on the stalled reader of the pending-switch form.
``slot_clear`` uses a 16-cycle round. ``cfg_clock_stop`` stops ``clk_core`` 10 cycles
after the reset asserts, the stop that gives the widest failing window, and not 11 to 14.

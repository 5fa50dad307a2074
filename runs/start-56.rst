Reader start window
===================

A reader that starts from copy ``X`` is loaded one round behind ``X``'s last word, with
``X``'s last rank, and serves next the request of the rank after it. That request comes
with ``X``'s next word, and a request on the pins in the same cycle as its word reaches the
request stage two cycles before the word is counted. The reader serves from the second
cycle after the load, while the load takes ``X``'s position one cycle before it. So the
request that the start pairs with the reader can reach the reader in four cycles in which
it cannot be served: two before the load, where the reader does not run, the load's own
cycle, where the load wins, and the cycle after it, where the guard is forced low. On the
RTL of d77adf9 it was answered empty there, and the reader waited a whole round for the
next request of that rank, so it trailed ``X`` by two words a slot from its first answer.

Cause
-----

A trace of the selector in ``pair_49_late`` (a scratch copy of the fixed RTL with a print
of each request and load of ODU 30, ``k = 5``; times in ps at a 1 ns period) shows the
start that cost ODU 30 its round on d77adf9, whose load comes in the same cycle. The
request of rank 0 reaches the request stage in cycle 2489, the load takes working's
position (last rank 4, count 75) and applies in cycle 2491, and working's count reaches
76, the word of that rank, in 2491. The fixed RTL takes that word into the load
(``steps=1``, from the request two cycles before, ``e=1``)::

    DBG t=2489000 o=30 req=1 rank=0 loadnamed=0 loadhit=0 ... rv=0 ... | ld_last=4 ld_r=15 ld_n=75 ... w_n=75
    DBG t=2491000 o=30 req=0 rank=0 loadnamed=1 loadhit=1 ... rv=0 ... | ld_last=4 ld_r=15 ld_n=75 steps=1 e=1 l=0 o=0 w_n=76

Without that step the reader serves rank 0 only in cycle 2565, a round later. A first
form of the fix, which took in only the request of the cycle before the load, the load's
cycle and the cycle after it, did just that in this trace, and ``pair_49_late`` still
failed on it as on d77adf9. After the 49-round fall-back it stood 10 words behind protect where 5 are wanted, a ring (255 words) behind
working, and the requests that ``pair_49_late`` moves 8 cycles after their words read
ring places that working had already taken (cycle 15689).

Neither the fall-back nor the hitless rule can tell this reader from one in its place,
since the trail in words swings by up to a round with the mapper's phase. The place is
therefore fixed where it is lost, at the start.

Fix
---

The selector keeps the ODU, rank and validity of the requests of the last two cycles
(``hist1_*``, ``hist2_*``, 54 flops on the ungated clock). At the load, each of the
requests of the two cycles before and of the load's own cycle that names the loaded ODU
and has the rank the reader would serve next moves the loaded position on by one word,
in order, so up to three words. In the cycle after the load, a request of the rank that
follows is answered empty and steps the reader without a read (``skip``), which the word
count and the guard take as a step (``step``). The request is still answered empty, as
before, but the reader's place is that of a reader that served it.

Results
-------

.. list-table:: Bench cases on the RTL before and after the fix
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - RTL of d77adf9
     - Fixed RTL
   * - ``pair_49_late``
     - fails at cycle 15689 (ODU 30 10 words behind protect)
     - passes
   * - ``start_window``
     - fails at cycle 5460 (ODU 5 4 words behind working); all eight pairs whose paired
       request falls in the four cycles fail, and ODU 12 loses 153 words (51 k) once the
       mapper is 16 cycles late
     - passes
   * - runs with ``pair_49``, ``load``, ``load_written``, ``outage_guard``
     - pass
     - pass

In the runs ``split,...,pair_49`` and ``align,...,outage_guard``, 18 of 51 starts took
one to three words into the load and 4 stepped by a skip.

The layout of the fixed RTL with the flow of 14abfab (route-56a) met timing in the flow
(setup +18.6 ps, hold +20.3 ps) and read 355.1 ps of insertion at SS on sign-off's
extraction, but a gate window of 25.0 ps at SS against 25. The trunk's pads for early
gates had been judged against the latest gate before any pad: six pads in the first round
took their gates more than 4 ps past it and came out for good, among them the north
copies of the comparator's, the selector's and banks 5 and 7's gates, while the other
pads moved the latest gate on by 6 ps. The flow now takes the latest again each round and
lets a gate whose pad overshot try again once the latest has moved by its step
(route-56b).

.. list-table:: Routed layouts, clock report on sign-off's extraction, SS / FF (ps)
   :header-rows: 1
   :widths: 14 18 14 14 18 22

   * - Layout
     - Insertion
     - Skew
     - Gate window
     - Least SRAM lead at FF
     - Flow's final setup / hold
   * - route-55r
     - 362.2 / 250.0
     - 69.1 / 54.5
     - 16.5 / 19.6
     - 26.4
     - +16.6 / +20.6
   * - route-56a
     - 355.1 / 248.7
     - 72.8 / 59.0
     - 25.0 / 24.0
     - 22.6 (bank 2)
     - +18.6 / +20.3
   * - route-56b
     - 354.2 / 248.8
     - 71.2 / 58.5
     - 10.5 / 16.0
     - 20.6 (bank 2)
     - +14.6 / +20.2

The record run signoff-56r rebuilt the layout from a clean checkout of ae2b512, whose flow
and RTL are those of route-56b, and its final DEF (route-56r) is byte-identical to
route-56b's. The insertion target of 350 ps stays unmet. Bank 2's lead at FF is 0.6 ps over its limit
on route-56b: its delay cells trim it to 34.0 ps at SS at the tree stage, like the other
banks, but it loses 13 ps from there to the routed fast corner where the others lose 6 to
10.

Not covered
-----------

Mutant 27 of signoff-56r's draw, the load's own-cycle step left out of the round count
(``own_step`` stuck at 0 in ``start_wraps``), survives: no pair of ``start_window`` has
its paired request in the load's cycle at its ODU's rank 0 after the start copy's last
rank. With it the design's own bench catches 25 of 30 mutants, one under the release bar.
No run under the release bars was made on route-56r.

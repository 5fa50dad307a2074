Placement of the RTL with the model-checking fixes
==================================================

This run placed commit d857d5d, the RTL after the fixes that the Murphi models and the
bench of their counterexamples called for (stall grants, forced seeding, the word-number
window, the reader's rank sequence and copy guard, the seed epoch and the long rule). The
fixes added per-ODU guard subtractors in the selector and a wider lookup in each ingress,
so synthesis grew from 91,632 to 103,656 cells. The flow is the one of place-48, through
global placement with the scan chains, repair and detailed placement, both corners
loaded, 8 threads, from ``make place``.

Setup is met at SS with ideal clocks, and the new reader guard does not bind. The worst
paths are the raw-port gate request of the protect ingress (``p_slot`` through the slot
map lookup into ``p0_mapped`` and ``u_clocks.ing_p_en_q``, 358 um of wire with eleven
buffers) and the working ingress's new ahead flag, which reads the protect side's word
numbers across the bank band.

.. code-block:: text

   unit         ends   slack  start                 end                               gates bufs  wire  um
   u_ingress_p    24     9.5  p_slot[1]             u_ingress_p.p0_mapped/D              6   11   11%  361.1
   u_ingress_w    24    10.2  u_ingress_p.n_q[594]  u_ingress_w.i2_ahead/D              17    2   18%  187.9
   u_sel          25    10.9  u_sel.reader_n[288]   u_sel.guard_q[18]/D                 23    0    2%   17.3

.. list-table::
   :header-rows: 1

   * - Figure
     - place-48 (9fd7c4c)
     - place-48-final (d857d5d)
   * - cells from synthesis
     - 91,632
     - 103,656
   * - logic cells placed, buffers and ties aside
     - 103,011 (all cells)
     - 114,713
   * - core
     - 223.3 x 313.2 um
     - 227.7 x 319.7 um
   * - utilization after repair
     - not recorded
     - 57.0%
   * - setup WNS / TNS at SS
     - +51.8 ps / 0
     - +9.5 ps / 0
   * - hold WNS at FF, before the tree
     - -5.2 ps
     - -5.1 ps
   * - channel A / B density
     - 27.8% / 28.9%
     - 28.9% / 28.7%
   * - trial route
     - routes, tightest spot 117%
     - routes, tightest spot 107%

The clock tree was not built on this placement, and nothing was routed. The hold misses
before the tree are expected and are repaired after it.

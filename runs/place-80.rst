Global placement at NUM_ODU = 80
================================

The last layout at the planned 80 contexts stopped after global placement, with no repair.
Synthesis gave 124,111 cells and 29,859 flops, and the outline grew to 238 x 333 um at
53%. Placement filled 58% of the core, and the two pin channels were each 28 to 29% full.

Setup missed by 909 ps at SS with ideal clocks (TNS -309 ns). The worst paths ended in
``u_regs.xerr_q``, ``u_cmp.new_rounds`` and ``u_sel.eg_rsp_data``. Most of their delay was
wire on nets that nothing had buffered yet, up to 9,800 pins on one net, and the worst
path to the response registers spent 470 ps in the tree of the single reset flop
``u_clocks.rst_q``::

  Startpoint: u_clocks.rst_q$_DFF_P_
  Endpoint: u_sel.eg_rsp_data[2]$_DFF_P_
  ...
     1   36.7  468.3  171.5 1240.1 ^ _176062_/Y (NAND2x1_ASAP7_75t_L)
                           1359.7   data arrival time
                           -537.8   slack (VIOLATED)

A trial global route found 61 gcell edges over their adjusted capacity, all with free
tracks left. Two decisions followed: NUM_ODU went to 48, and the core reset now leaves
one flop in each region. Placement repair was added to the flow (see place-48). Timing
of this run means little beyond its cell count, since nothing was buffered.

rsi_top route 01
================

The first routing of the top, on the views of partition sign-off 02 and
the flow of this landing. The database goes through placement, the clock
trees, global routing without repair, detailed routing (31 minutes on 10
threads, 0 router markers after 20 iterations), the ECO stage, fill and
GDS. Global routing overflowed no layer (12.6% of the resources used, M7
2.1%), so the placer's estimate of 33.8% overflowed tiles did not hold.

Clock tree trials
-----------------

The tree builder took most of the time. Each trial ran the clock tree
stage on the same placed database:

=====  ==========================================  ====================================
Trial  Change                                      Result
=====  ==========================================  ====================================
1      stock tree on placed partition views        111 delay buffers ahead of the test
                                                   mux, setup -15.4 ns, because the
                                                   placed view's clk_core pin carried
                                                   2,674 fF
2      routed partition views, muxes kept out      tree builder stopped on the mux's
       of timing repair                            dont-touch (ODB-0370)
3      muxes released, ring tree delayed           28 delay buffers ahead of the
                                                   partitions and division gates,
                                                   clk_core registers' mean late
                                                   arrival 1,204 ps
4      tree builder's delay chain taken out        clk_core 540, clk_div4 541,
                                                   clk_div2 738 to 875 ps (late, SS),
                                                   partition pins 320 to 446 ps
5      clk_core and clk_div4 trees delayed to      output hold at the mapper ports
       clk_div2                                    -378 ps, hold repair stopped on
                                                   ODB-1200
6      trees as built, no hold repair              the routed database below
=====  ==========================================  ====================================

The tree builder splits the test mux's loads into a macro tree (the four
partitions and, through a clone of the mux, the two division gates) and a
register tree, and it moves each division gate to the middle of its own
registers. The clk_div2 tree then spans 6,414 registers over the west half
of the die and ends about 260 ps after the top's clk_core registers. The
plan's 50 ps window at 450 to 500 ps needs a tree placed by hand from the
spine, which this pass does not have.

The ECO stage extracted the routed top and read setup +94.9 ps and hold
-227.5 ps at SS, hold -165.8 ps at FF, and made no change, because timing
repair is off at the top in this pass.

rsi_top sign-off 01
===================

The routed top of ``rsi_top_route_01`` signed off in five ``--only`` groups
run side by side with their own ``--out`` (function, netlist and
crossings, layout, physical, timing), on the partition views of
``rsi_line_group_signoff_02``. The crossings and structure groups were run
again after the ``[[crossing]]`` entries and the reserved RRC bits were
listed.

=================================  ======  ==========================================
Check                              Result  Figure or cause
=================================  ======  ==========================================
lock, design, size, bench          PASS    throughput 100.00%
coverage, mutants                  PASS    lines 100%, branches 98.9%; mutants 90%, 90%
rtl, equiv, gatesim                PASS
structure, crossings               PASS    after the entries were listed
placement, grid, macros, routing   PASS    0 router markers
lvs, power                         PASS    power 202 mW on the workload
parasitics, corners, sdc,          PASS
constrained, exceptions
slack                              FAIL    setup -690.8 ps (func SS), hold -487.5 ps
clocks                             FAIL    662 ps clock slew at 4 clk_ring pins (TT)
electrical                         FAIL    test_mode unbuffered (2.74 ns slew), 16
                                           scan ports without a port buffer
ir                                 FAIL    VSS 2.02% (limit 2%), VDD within
levels                             OPEN    the partition's run is OPEN
goals                              ERROR   the bench figure comes from another group
drc                                PASS    50 minutes at -j 3
=================================  ======  ==========================================

The timing misses come from the clock trees. Every path starts at the
``clk_core`` pin, and the signoff session's mean arrivals at SS are 938 ps
(clk_core), 1,159 ps (clk_div2) and 879 ps (clk_div4), against the
partition's own 237 ps. The worst setup path is a clk_div2 path of the queue
controller whose launch clock passes a test mux of 446 ps and a leaf net of
89 fF::

    u_clocks.g_top.u_core_mux.u_mux/Y (AO22x2)    0.4461   0.7085
    clkbuf_6_49_0_clk_div2/Y (BUFx12)              0.0507   1.1452
    clkbuf_leaf_382_clk_div2/Y (BUFx8)             0.0782   1.6756
    u_queue.ws_slot[1]$_DFF_P_/D                            3.7487  data arrival
    slack                                                  -0.6908

The hold misses (up to 2,303 endpoints) are left because the top's flow
does not repair hold in this pass. The next pass needs the planned tree:
the test mux and division gates at the spine with buffered select pins, a
trunk on M7, and the clk_div2 tree split into balanced branches, before any
repair.

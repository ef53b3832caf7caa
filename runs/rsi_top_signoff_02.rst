rsi_top sign-off 02
===================

``make signoff RECORD=1`` with ``THREADS=14`` on the flow of commit c8f97a1
(route 02, ``runs/rsi_top_route_02.rst``). Every flow stage of both levels
was up to date. The partition's verdict was kept from its own full run
(sign-off 03), since nothing that run reads had changed. The top's full
``signoff run`` took 23 minutes, and the own checks ran beside it.

Verdicts::

    rsi_line_group: SIGNOFF PASS rsi_line_group: 27 passed; not applicable:
      frozen, antenna, rebuilt, levels, goals, faults, record
    rsi_top: SIGNOFF FAIL rsi_top (not signed off): 25 passed; failed: ir,
      slack, electrical, levels; open: clocks; not applicable: frozen,
      antenna, rebuilt, record
    own checks: 11 passed, 2 failed (flat-timing clock-report)

The top's ir, levels and electrical checks failed only on pending rows of
route 01 that no longer fail (VSS drop, the partition's verdict, the port
buffers of the partition chains), and slack also on the output hold row;
those rows were removed after this run. The misses that remain:

    setup/func/SS    -1,024.8 ps  28 of 19,870 endpoints
                     u_queue.win_listed[3][13] to u_queue.ws_slot[6]/D
    setup/func/FF      -196.6 ps   5 endpoints
    hold/func/SS       -419.2 ps  571 endpoints
                     u_queue.ws_listed[6] to u_queue.ws_listed[9]/SI
    hold/func/FF       -411.1 ps  1,470 endpoints (shift FF 1,528)
    slew (signals)    289 pins over at SS, worst 1.341 ns at
                     u_clocks.align_stage3/D (limit 0.32 ns)
    clock slew        772.8 ps at TT (limit 60) at 5 clk_ring register
                     clock pins, u_ring.ring_out_data[15] and others

Passed with their figures::

    output hold       func SS +80.4 ps, FF +30.1 ps; shift FF +31.0 ps
    IR drop           VDD 1.69% (11.8 mV), VSS 1.75% (12.3 mV), limit 2%,
                      at 1,104 feed points of each rail
    clock port skew   clk_core 7.1 ps, clk_div2 57.8 ps, clk_div4 1.4 ps at SS
    power             203.5 mW (workload, func, TT)
    DRC               258 rules on 266 of 1,326 windows, no judged marker
    LVS               0 shorts, 0 of 60,095 nets open
    mutants           27 of 30 (90%), control 18 of 20 (90%)
    coverage          100% of lines, 98.9% of branches
    size              47,131 cells, buffers and ties aside (limit 54,000)

Cause of the worst paths, from the flat timing report of the own checks:
the setup path's clock reaches its launching register through the
clk_div2 leaf driver wire12497 (452.5 ps, a BUFx16f in the channel west of
the partitions driving 15 leaf buffers 50 um north), and its data path
through _67920_ (646.5 ps), whose net runs 104 um on M5 along that channel
around partition u_group0. Global route repair was off, so neither was
buffered. The spine buffer's routed net takes 260 ps at SS, against 64 ps
estimated after placement.

After the stale rows were removed, ``signoff run signoff/rsi_top.toml
--only slack,electrical,clocks,ir,levels -j 12`` (its own output folder, no
sign-off) ended::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        33 of 42 items passed
    PASS  ir           2 of 2 items passed
    OPEN  clocks       17 of 19 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PARTIAL rsi_top (not signed off): 2 passed; open: slack,
      clocks, electrical; not run: the other checks

so every remaining miss of those checks stands under a pending row.

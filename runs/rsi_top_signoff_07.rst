rsi_top sign-off 07
===================

The top's run of ``make signoff RECORD=1`` (``scripts/signoff.sh
--record``, 8 threads), started on 2026-12-26 with the repository at
commit ``d0b8431``, after the partition's run of the same command
(``runs/rsi_line_group_signoff_08.rst``, SIGNOFF PASS). It judged route 07
(``runs/rsi_top_route_07.rst``): route 04's routing with the ECO stage of
commit ``09e2cfc`` and the final ECO stage of commit ``d0b8431``. signoff
1.6d; the last check (drc) ended 2,358 s after the start. Sign-off 06 of
the top, on route 06 in the ``make signoff RECORD=1`` at commit
``1a7e9d2``, is in ``runs/rsi_top_route_06.rst``.

Verdict::

    SIGNOFF PASS rsi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Figures from its report (``build/signoff/rsi_top/report.json``):

==========================  ================================================================
Check                       Figure
==========================  ================================================================
Setup, func SS / TT / FF    +49.4 / +328.5 / +382.3 ps (sign-off 05: +50.8 ps at SS)
Hold, func SS / TT / FF     +21.1 / +15.5 / +10.1 ps
Setup, shift SS / TT / FF   +1,916.8 / +1,942.8 / +1,956.4 ps
Hold, shift SS / TT / FF    +13.3 / +15.5 / +10.1 ps (sign-off 05: +7.3 / +11.0 / +9.5 ps)
Signal slew                 met at every corner
Clock slew                  29.8 ps at most (limit 60 ps at TT)
IR drop                     1.36% (9.5 mV) on the worst rail, the partitions counted
Power                       201.7 mW, of which 186.6 mW in the SRAMs as their views state
Size                        48,508 logic cells (limit 54,000), 53,939 cells from synthesis
DRC                         0 judged markers; 117,487 markers in rules that stock blocks
                            break too, not judged
Mutants                     29 of 30 (all), 18 of 20 (control)
Coverage                    100% of lines, 98.9% of branches
==========================  ================================================================

Survivors of the mutant draw (``mutants.csv`` of this run), as in
sign-offs 03 to 05: ``div4_seen`` in ``u_group1.u_framer`` (all draw;
proved to change no output, see the verification plan), the ingress's
``after_div2_edge`` condition (96) and the ring node's copy condition (105)
in the control draw.

Own checks and exit criteria of the same ``make signoff``
----------------------------------------------------------

Own checks (``scripts/own_checks.sh``): 12 passed, 1 failed
(``clock-report``: skew within a clock). Flat timing passed every session::

    PASS func SS setup: WNS 49.4 ps, limit 0.0 ps, TNS 0.0 ps
    PASS func SS hold: WNS 21.1 ps, limit 0.0 ps, TNS 0.0 ps
    PASS func SS slew: 0 standard-cell pins over 320 ps
    PASS func FF hold: WNS 9.1 ps, limit 0.0 ps, TNS 0.0 ps
    PASS func FF partition->top hold: worst 9.5 ps, limit 0.0 ps, at u_transmit.credit_return[3]$_SDFF_PP0_/D
    PASS shift SS hold: WNS 13.3 ps, limit 0.0 ps, TNS 0.0 ps
    PASS shift FF hold: WNS 1.3 ps, limit 0.0 ps, TNS 0.0 ps

The worst flat shift hold at FF is ``u_group2/u_ring.enable[1]`` to
``u_group2/u_ring.u_enable_sync.stage1_q[1]`` (clk_ring to clk_core).
The clock report::

    FAIL func SS clk_core skew: 110.3 ps from 377.1 to 487.4 ps, limit 100 ps
    FAIL func SS clk_div2 skew: 141.6 ps from 347.5 to 489.1 ps, limit 100 ps
    FAIL func SS clk_div4 skew: 140.3 ps from 327.1 to 467.4 ps, limit 100 ps
    FAIL func FF clk_div4 skew: 112.0 ps from 196.6 to 308.6 ps, limit 100 ps

Exit criteria (``runs/exit_criteria.rst``): 37 criteria met, 4 not met.

Its lines, without the notes::

    signoff 1.6d: rsi_top (block, asap7); logs in /var/cache/rsi-buildB/signoff/rsi_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  crossings    6 of 6 items passed, 81 s
    PASS  macros       11 of 11 items passed, 324 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  electrical   13 of 13 items passed, 348 s
    PASS  slack        42 of 42 items passed, 351 s
    PASS  corners      11 of 11 items passed, 354 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 931 s
    PASS  power        5 of 5 items passed, 1015 s
    PASS  routing      6 of 6 items passed, 1039 s
    PASS  clocks       19 of 19 items passed, 1066 s
    PASS  constrained  19 of 19 items passed, 1066 s
    PASS  exceptions   3 of 3 items passed, 1066 s
    PASS  sdc          24 of 24 items passed, 1066 s
    PASS  bench        17 of 17 items passed, 1080 s
    PASS  rtl          6 of 6 items passed, 1228 s
    PASS  ir           2 of 2 items passed, 1238 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  mutants      2 of 2 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 2358 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 28 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=53939 die_area_um2=1.2501e+05 core_area_um2=1.2179e+05 cell_area_um2=8281.1 wire_length_um=5.8575e+05 power_mw=201.68 period_ns=1 setup_slack_ns=0.049366 hold_slack_ns=0.010054 timed_endpoints=39966 exceptions=16 excepted_endpoints=1024 max_delays_ns=2 multicycles=7
    SIGNOFF PASS rsi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

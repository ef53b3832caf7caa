rsi_top sign-off 05
===================

The top's run of ``make signoff RECORD=1`` (``scripts/signoff.sh
--record``, ``THREADS=10``), started on 2026-12-26 with the repository at
commit ``e4ebfd3``, after the partition's run of the same command
(``runs/rsi_line_group_signoff_06.rst``, SIGNOFF PASS). It judged route 05
(``runs/rsi_top_route_05.rst``): route 04's routing with the ECO stage of
commit ``09e2cfc`` and the final ECO stage of commit ``e4ebfd3``. signoff
1.6d; the last check (drc) ended 1,872 s after the start.

Verdict::

    SIGNOFF PASS rsi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Figures from its report (``build/signoff/rsi_top/report.json``):

==========================  ================================================================
Check                       Figure
==========================  ================================================================
Setup, func SS / TT / FF    +50.8 / +329.2 / +381.6 ps
Hold, func SS / TT / FF     +22.4 / +16.0 / +10.0 ps
Setup, shift SS / TT / FF   +1,916.7 / +1,942.7 / +1,956.3 ps
Hold, shift SS / TT / FF    +7.3 / +11.0 / +9.5 ps (sign-off 04: -17.5 ps at FF)
Signal slew                 met at every corner (sign-off 04: 30 pins over at SS)
Clock slew                  29.8 ps at most (limit 60 ps at TT)
IR drop                     1.36% (9.5 mV) on the worst rail, the partitions counted
Power                       201.7 mW, of which 186.6 mW in the SRAMs as their views state
Size                        48,508 logic cells (limit 54,000), 53,939 cells from synthesis
DRC                         0 judged markers; 117,431 markers in 16 rules that stock blocks
                            break too, not judged; the deck ran on 266 of 1,326 windows
Mutants                     29 of 30 (all), 18 of 20 (control)
Coverage                    100% of lines, 98.9% of branches
==========================  ================================================================

Survivors of the mutant draw, as in sign-offs 03 and 04: ``div4_seen`` in
``u_group1.u_framer`` (all draw; proved to change no output, see the
verification plan), the ingress's ``after_div2_edge`` condition (96) and
the ring node's copy condition (105) in the control draw.

Its lines, without the notes::

    signoff 1.6d: rsi_top (block, asap7); logs in /var/cache/rsi-buildB/signoff/rsi_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  crossings    6 of 6 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 264 s
    PASS  slack        42 of 42 items passed, 266 s
    PASS  corners      11 of 11 items passed, 266 s
    PASS  macros       11 of 11 items passed, 508 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  clocks       19 of 19 items passed, 534 s
    PASS  constrained  19 of 19 items passed, 534 s
    PASS  exceptions   3 of 3 items passed, 534 s
    PASS  sdc          24 of 24 items passed, 535 s
    PASS  bench        17 of 17 items passed, 589 s
    PASS  routing      6 of 6 items passed, 728 s
    PASS  coverage     3 of 3 items passed, 738 s
    PASS  power        5 of 5 items passed, 854 s
    PASS  rtl          6 of 6 items passed, 956 s
    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 28 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=53939 die_area_um2=1.2501e+05 core_area_um2=1.2179e+05 cell_area_um2=8263.9 wire_length_um=5.8507e+05 power_mw=201.66 period_ns=1 setup_slack_ns=0.050753 hold_slack_ns=0.007288 timed_endpoints=39966 exceptions=16 excepted_endpoints=1024 max_delays_ns=2 multicycles=7
    SIGNOFF PASS rsi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

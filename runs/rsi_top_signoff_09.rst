rsi_top sign-off 09
===================

``signoff run signoff/rsi_top.toml -j 8 --record``, started on 2026-12-28
with the repository at commit ``27e5898``, judged route 10 with its
closing ECO stage (``runs/rsi_top_route_10.rst``), over the partition of
sign-off 11 (``runs/rsi_line_group_signoff_11.rst``). signoff 1.6d; the
last check (drc) ended 4,136 s after the start, beside CI, the own checks
and the exit-criteria record.

Verdict::

    SIGNOFF PASS rsi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record check is not applicable in a run with ``--record``, which
writes the figures to ``runs/signoff.csv`` instead of comparing them.

Figures from its report (``build/signoff/rsi_top/report.json``):

==========================  ================================================================
Check                       Figure
==========================  ================================================================
Setup, func SS / TT / FF    +20.9 / +307.9 / +375.2 ps
Hold, func SS / TT / FF     +28.8 / +18.9 / +10.0 ps
Setup, shift SS / TT / FF   +1,894.0 / +1,930.3 / +1,948.4 ps
Hold, shift SS / TT / FF    +5.8 / +7.8 / +10.0 ps
Signal slew                 met at every corner (sign-off 08: 2 pins over 320 ps)
Clock slew                  46.0 ps at most (limit 60 ps at TT; sign-off 08: 130.8 ps)
IR drop                     1.36% (9.5 mV) on the worst rail, the partitions counted
Power                       202.0 mW, of which 186.6 mW in the SRAMs as their views state
Size                        50,716 logic cells, 56,492 cells from synthesis, 8,826 registers
DRC, routing                0 judged markers (117,352 markers in rules that stock blocks
                            break too, not judged); 0 router violations
Mutants                     29 of 30 (all), 19 of 20 (control)
Coverage                    100% of lines, 98.9% of branches
==========================  ================================================================

Survivors of the mutant draw: ``div4_seen`` in ``u_group1.u_framer``
(all draw; proved to change no output, see the verification plan) and the
ingress's write-pointer copy condition (96, control draw), which
``scripts/prove_pointer_copy.sh`` proves to delay the ingress by one
clk_core cycle and no more.

Own checks and exit criteria of the same layouts
------------------------------------------------

Own checks (``scripts/own_checks.sh``, on the flow's netlists and
extractions of both levels): 13 passed, 0 failed. Flat timing::

    PASS func SS setup: WNS 20.9 ps, limit 0.0 ps, TNS 0.0 ps
    PASS func SS hold: WNS 28.8 ps, limit 0.0 ps, TNS 0.0 ps
    PASS func SS slew: 0 standard-cell pins over 320 ps
    PASS func FF hold: WNS 9.2 ps, limit 0.0 ps, TNS 0.0 ps
    PASS shift SS hold: WNS 5.8 ps, limit 0.0 ps, TNS 0.0 ps
    PASS shift FF hold: WNS 3.2 ps, limit 0.0 ps, TNS 0.0 ps

Exit criteria (``scripts/exit_criteria.sh --threads 2 --jobs 2``, on
sign-off's extraction of both levels, ``runs/exit_criteria.rst``): 41
met, 0 not met. Skew within a clock at SS: clk_core 97.2 ps, clk_div2
94.6 ps, clk_div4 58.4 ps; at FF 68.9, 63.8 and 51.6 ps. Every ratio
crossing register pair is within 100 ps at SS and FF.

Beside them: ``make pin-order-check`` passed (207 top pins, 140 partition
pins), and ``make handoff`` wrote its 21 files, each SDC, read back alone,
timing as its source (``rsi_top.func.sdc``: setup +20.94 ps, hold
+28.84 ps at SS); ``scripts/model_vs_flat.sh`` on that set passed at SS
and FF (none of 432 arcs optimistic by more than 5 ps).

Its lines, without the notes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  crossings    6 of 6 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 574 s
    PASS  parasitics   3 of 3 items passed, 841 s
    PASS  electrical   13 of 13 items passed, 841 s
    PASS  slack        42 of 42 items passed, 842 s
    PASS  corners      11 of 11 items passed, 842 s
    PASS  exceptions   3 of 3 items passed, 2109 s
    PASS  constrained  19 of 19 items passed, 2109 s
    PASS  clocks       19 of 19 items passed, 2109 s
    PASS  sdc          24 of 24 items passed, 2110 s
    PASS  coverage     3 of 3 items passed, 2142 s
    PASS  bench        17 of 17 items passed, 2204 s
    PASS  power        5 of 5 items passed, 2421 s
    PASS  routing      6 of 6 items passed, 2474 s
    PASS  macros       11 of 11 items passed, 2576 s
    PASS  gatesim      24 of 24 items passed, 2811 s
    PASS  ir           2 of 2 items passed, 2835 s
    PASS  rtl          6 of 6 items passed, 3024 s
    PASS  mutants      2 of 2 items passed, 3839 s
    PASS  drc          3 of 3 items passed, 4136 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 36 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

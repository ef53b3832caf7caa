rsi_line_group sign-off 10
==========================

The partition's flow of commit ``acb6b99`` (that of sign-off 09) was run
again, stage by stage from synthesis to its views, in an empty build
folder with 4 threads, and ``signoff run signoff/rsi_line_group.toml -j 4``
then judged it with the repository at commit ``4b08484``, which holds the
repair of the top. The partition's RTL and flow are unchanged since
sign-off 09. Its bench is the top's bench, so this run also judged the
partition with the repaired top around it (bench, coverage, mutants and
gate-level runs).

A first sign-off run of the same layout, started while the repaired RTL
had been merged but the bench's new phases had not, failed on bench,
coverage, mutants and gatesim: with no mutant on, ``+test=models`` sent
DTUs of N = 2, which the repaired ingress drops (``48 DTUs and 0 replays
never left the block``). Every other check passed, with the same slack as
below.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 566 s
    PASS  crossings    5 of 5 items passed, 984 s
    PASS  electrical   13 of 13 items passed, 1025 s
    PASS  parasitics   3 of 3 items passed, 1026 s
    PASS  slack        36 of 36 items passed, 1026 s
    PASS  corners      11 of 11 items passed, 1026 s
    PASS  constrained  19 of 19 items passed, 1170 s
    PASS  clocks       19 of 19 items passed, 1170 s
    PASS  exceptions   3 of 3 items passed, 1170 s
    PASS  sdc          23 of 23 items passed, 1170 s
    PASS  macros       7 of 7 items passed, 1640 s
    PASS  routing      6 of 6 items passed, 2602 s
    PASS  bench        16 of 16 items passed, 2670 s
    PASS  coverage     3 of 3 items passed, 2755 s
    PASS  power        4 of 4 items passed, 3217 s
    PASS  ir           2 of 2 items passed, 3353 s
    PASS  rtl          6 of 6 items passed, 3358 s
    PASS  drc          3 of 3 items passed, 3401 s
    PASS  gatesim      24 of 24 items passed, 3476 s
    PASS  mutants      2 of 2 items passed, 3584 s
    SIGNOFF PASS rsi_line_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +75.6 ps and hold +1.4 ps (``setup_slack_ns=0.075559``,
``hold_slack_ns=0.001404``), 32,241 cells from synthesis, the figures of
sign-off 09. Mutants: survivors 2 (``rsi_stage_buffer.sv:116``, bit 15 of
``entry_first``) and 4 (``rsi_clocks.sv:129``, ``!holding`` stuck at 1) of
the draw over all modules, and 101 and 104 (``rsi_interleaver.sv:104``,
``started`` of ``u_il0`` and ``u_il1``) of the control draw, 28 of 30 and
18 of 20 caught. No better test was written for them in this run.

The bench of the repository has since gained a phase for a survivor of the
top's mutant run; this sign-off did not run with it.

rsi_line_group sign-off 11
==========================

``signoff run signoff/rsi_line_group.toml -j 4 --record`` judged the
partition of sign-off 10 (stage results unchanged, flow of commit
``acb6b99``) with the repository at commit ``d7eec8c``. Its bench is the
top's, which now also writes a new R while each line drains (the test for
the top's copy_r survivor), so this run judged the partition in the
bench, coverage, mutant and gate-level runs of that bench. It ran for
81 minutes beside the top's ECO stage and CI.

Verdict::

    PASS  equiv        6 of 6 items passed, 84 s
    PASS  slack        36 of 36 items passed, 991 s
    PASS  bench        16 of 16 items passed, 3431 s
    PASS  drc          3 of 3 items passed, 4616 s
    PASS  gatesim      24 of 24 items passed, 4724 s
    PASS  mutants      2 of 2 items passed, 4864 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsi_line_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which
writes the figures instead of comparing them, so 28 checks passed where
sign-off 10 had 29.

==========================  ===================  ===================
Figure                      Sign-off 10          Sign-off 11
==========================  ===================  ===================
Setup, func SS              +75.6 ps             +75.6 ps
Hold, shift FF (worst)      +1.4 ps              +1.4 ps
Hold, func FF               +9.2 ps              +9.2 ps
Mutants, all / control      28/30, 18/20         28/30, 18/20
==========================  ===================  ===================

The survivors are those of sign-off 10: 2 (``rsi_stage_buffer.sv:116``)
and 4 (``rsi_clocks.sv:129``) of the draw over all modules, and 101 and
104 (``rsi_interleaver.sv:104``) of the control draw. Lines and branches
covered: 100% and 97.0%.

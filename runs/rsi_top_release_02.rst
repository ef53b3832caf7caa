rsi_top release run 02
======================

``signoff run signoff/rsi_top.toml --release -j 9 --out build/signoff-runs/rsi_top-release-02``
on route 07 (``runs/rsi_top_route_07.rst``), the database of sign-off 07,
started on 2026-12-26 at 23:51 UTC with the repository at commit
``65aab5c`` (the flow of commit ``d0b8431``; records only since) and the
records of sign-off 07 not yet committed; commit ``7c88a8c`` (those records
and documents) was made as it ran. signoff 1.6d, beside the partition's
release run 03 and ``make handoff`` for part of its time; its last timed
check (drc) ended 2,134 s after the start. The release bars hold that
nothing may be open. Release run 01
(``runs/rsi_top_release_01.rst``) passed on route 05. Its lines, as
printed, without the notes::

    signoff 1.6d: rsi_top (block, asap7); logs in /var/cache/rsi-buildB/signoff-runs/rsi_top-release-02
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  crossings    6 of 6 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 429 s
    PASS  lvs          7 of 7 items passed, 545 s
    PASS  coverage     3 of 3 items passed, 708 s
    PASS  macros       11 of 11 items passed, 724 s
    PASS  bench        17 of 17 items passed, 726 s
    PASS  power        5 of 5 items passed, 857 s
    PASS  ir           2 of 2 items passed, 1044 s
    PASS  routing      6 of 6 items passed, 1059 s
    PASS  parasitics   3 of 3 items passed, 1101 s
    PASS  electrical   13 of 13 items passed, 1101 s
    PASS  slack        42 of 42 items passed, 1103 s
    PASS  corners      11 of 11 items passed, 1103 s
    PASS  gatesim      24 of 24 items passed, 1162 s
    PASS  rtl          6 of 6 items passed, 1311 s
    PASS  exceptions   3 of 3 items passed, 1332 s
    PASS  clocks       19 of 19 items passed, 1333 s
    PASS  constrained  19 of 19 items passed, 1333 s
    PASS  sdc          24 of 24 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 1986 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 24 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=53939 die_area_um2=1.2501e+05 core_area_um2=1.2179e+05 cell_area_um2=8281.1 wire_length_um=5.8575e+05 power_mw=201.68 period_ns=1 setup_slack_ns=0.049366 hold_slack_ns=0.010054 timed_endpoints=39966 exceptions=16 excepted_endpoints=1024 max_delays_ns=2 multicycles=7
    SIGNOFF PASS rsi_top: 31 passed; not applicable: frozen, antenna, rebuilt

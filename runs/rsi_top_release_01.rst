rsi_top release run 01
======================

``signoff run signoff/rsi_top.toml --release -j 9 --out build/signoff-runs/rsi_top-release``
on route 05 (``runs/rsi_top_route_05.rst``), the database of sign-off 05,
started on 2026-12-26 at 17:44 UTC with the repository at commit
``e4ebfd3``; commit ``db1b732`` (run records, README, and the pending rows
of the two own checks) was made while it ran. signoff 1.6d, beside the
partition's release run 02 for most of its time; its last timed check (drc)
ended 1,958 s after the start. The release bars hold that nothing may be
open. Its lines, as printed, without the notes::

    signoff 1.6d: rsi_top (block, asap7); logs in /var/cache/rsi-buildB/signoff-runs/rsi_top-release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  crossings    6 of 6 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 278 s
    PASS  slack        42 of 42 items passed, 279 s
    PASS  corners      11 of 11 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 510 s
    PASS  clocks       19 of 19 items passed, 517 s
    PASS  constrained  19 of 19 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 517 s
    PASS  sdc          24 of 24 items passed, 517 s
    PASS  coverage     3 of 3 items passed, 745 s
    PASS  equiv        6 of 6 items passed, 796 s
    PASS  macros       11 of 11 items passed, 860 s
    PASS  bench        17 of 17 items passed, 882 s
    PASS  power        5 of 5 items passed, 903 s
    PASS  routing      6 of 6 items passed, 1021 s
    PASS  gatesim      24 of 24 items passed, 1070 s
    PASS  rtl          6 of 6 items passed, 1104 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  mutants      2 of 2 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 22 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=53939 die_area_um2=1.2501e+05 core_area_um2=1.2179e+05 cell_area_um2=8263.9 wire_length_um=5.8507e+05 power_mw=201.66 period_ns=1 setup_slack_ns=0.050753 hold_slack_ns=0.007288 timed_endpoints=39966 exceptions=16 excepted_endpoints=1024 max_delays_ns=2 multicycles=7
    SIGNOFF PASS rsi_top: 31 passed; not applicable: frozen, antenna, rebuilt

rsi_line_group release run 03
=============================

``signoff run signoff/rsi_line_group.toml --release -j 4 --out build/signoff-runs/rsi_line_group-release-03``
on the partition routed by the flow of commit ``75aa158`` (the GDS of
sign-offs 04 to 08, unchanged), started on 2026-12-26 at 23:51 UTC with the
repository at commit ``65aab5c`` and the records of sign-off 08 not yet
committed (commit ``7c88a8c`` was made as it ran), signoff 1.6d, beside the
top's release run 02; its last timed check (mutants) ended 2,291 s after
the start. Release run 02 (``runs/rsi_line_group_release_02.rst``) passed
on the same partition at commit ``db1b732``. Its lines, as printed,
without the notes::

    signoff 1.6d: rsi_line_group (block, asap7); logs in /var/cache/rsi-buildB/signoff-runs/rsi_line_group-release-03
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  lvs          7 of 7 items passed, 92 s
    PASS  macros       7 of 7 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 214 s
    PASS  electrical   13 of 13 items passed, 214 s
    PASS  slack        36 of 36 items passed, 214 s
    PASS  corners      11 of 11 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 679 s
    PASS  crossings    5 of 5 items passed, 1012 s
    PASS  routing      6 of 6 items passed, 1352 s
    PASS  power        4 of 4 items passed, 1387 s
    PASS  bench        16 of 16 items passed, 1390 s
    PASS  exceptions   3 of 3 items passed, 1454 s
    PASS  constrained  19 of 19 items passed, 1454 s
    PASS  clocks       19 of 19 items passed, 1454 s
    PASS  sdc          23 of 23 items passed, 1455 s
    PASS  coverage     3 of 3 items passed, 1880 s
    PASS  ir           2 of 2 items passed, 1932 s
    PASS  rtl          6 of 6 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 2130 s
    PASS  gatesim      24 of 24 items passed, 2203 s
    PASS  mutants      2 of 2 items passed, 2291 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_pct=100 bench_cycles=38983 bench_throughput_deep_pct=92.04 synth_cells=32241 die_area_um2=14271 core_area_um2=13749 cell_area_um2=4966.1 wire_length_um=1.721e+05 power_mw=33.691 period_ns=1 setup_slack_ns=0.073077 hold_slack_ns=0.00306 timed_endpoints=23944 exceptions=8 excepted_endpoints=224 max_delays_ns=2
    SIGNOFF PASS rsi_line_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

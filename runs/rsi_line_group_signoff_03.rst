rsi_line_group sign-off 03
==========================

Full ``signoff run signoff/rsi_line_group.toml -j 4 --record`` through
``scripts/signoff.sh --record rsi_line_group``, on the partition rebuilt by
the flow of commit 77462b5 (RTL frozen at badbd77). The flow change from
sign-off 02: the clock tree and ECO stages time the ring crossings and the
ring inputs for hold as shift mode does, so hold repair covers them. The
ECO stage changed 14 nets. The run took 31 minutes.

Verdict::

    SIGNOFF PASS rsi_line_group: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Slack (worst item of each kind, from the run's report)::

    setup/func/SS        +73.1 ps  u_framer.lane[0] to u_stage.credits[3]/D
    hold/func/SS         +34.3 ps  u_stage.entry[3565] to u_stage.entry[2494]/SI
    hold/func/FF          +9.1 ps  u_il0.read_addr[10] to u_il0.u_sram addr_in[7]
    output_hold/func/FF  +37.4 ps  ring_out_valid
    hold/shift/SS        +28.4 ps  ring_in_data[2] to u_ring.in_data[2]/D
    hold/shift/FF         +3.1 ps  ring_in_data[5] to u_ring.in_data[5]/D
    output_hold/shift/FF  +5.4 ps  map_line[0]

Other figures::

    IR drop             VDD 0.514%, VSS 0.522% (limit 1%)
    clock port skew     clk_core 2.7 ps, clk_div2 2.9 ps at SS; mean clk_core arrival 237.1 ps
    electrical          0 slew or capacitance misses; worst slew 0.312 ns at FF (limit 0.32)
    power               33.69 mW
    mutants             28 of 30 (93.3%), control 18 of 20 (90%)
    coverage            100% of lines, 97.0% of branches
    DRC                 258 rules on 36 of 150 windows, 0 markers; LVS 0 shorts, 0 opens

The partition's previous open row (shift-mode hold at scan_in[1], -20 ps)
is gone, and so is the ring-crossing hold miss (-25 ps at FF) that the
rebuild with the scan-input fix alone had shown in a ``--only slack`` run.

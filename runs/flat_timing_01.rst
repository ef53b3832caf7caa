Flat timing and clock report 01
===============================

Excerpts of scripts/flat_timing.sh and scripts/clock_report.sh on the routed
netlists and OpenRCX SPEF of rsi_top (route 01) and rsi_line_group (sign-off
02), one OpenSTA session a mode and corner. Full reports are in build/flat/.

Flat timing, func, SS and FF::

    PASS func SS division gates: clk_div2 and clk_div4 at the top and in 4 partition copies
    FAIL func SS setup: WNS -690.8 ps, limit 0.0 ps, TNS -194323.1 ps
    FAIL func SS hold: WNS -487.5 ps, limit 0.0 ps, TNS -223065.3 ps
    FAIL func SS top->partition setup: worst -370.7 ps, limit 0.0 ps, at u_group2/u_clocks.core_rst_n_stage2$_DFF_P_/D
    PASS func SS top->partition hold: worst 20.1 ps, limit 0.0 ps, at u_group0/u_framer.fifo_read[0]$_SDFFE_PP0P_/D
    PASS func SS partition->top setup: worst 1385.4 ps, limit 0.0 ps, at map3_data[1]
    FAIL func SS partition->top hold: worst -350.6 ps, limit 0.0 ps, at u_transmit.credit_return[1]$_SDFF_PP0_/D
    PASS func SS check_setup: 0 unconstrained endpoints, 0 held by scan_en, 0 failing and 1 noted kinds of warning
    PASS func FF division gates: clk_div2 and clk_div4 at the top and in 4 partition copies
    PASS func FF setup: WNS 6.9 ps, limit 0.0 ps, TNS 0.0 ps
    FAIL func FF hold: WNS -450.9 ps, limit 0.0 ps, TNS -237814.6 ps
    PASS func FF top->partition setup: worst 6.9 ps, limit 0.0 ps, at u_group2/u_clocks.core_rst_n_stage2$_DFF_P_/D
    FAIL func FF top->partition hold: worst -19.3 ps, limit 0.0 ps, at u_group0/u_framer.map_sop$_DFFE_PP_/D
    PASS func FF partition->top setup: worst 1533.3 ps, limit 0.0 ps, at map3_data[1]
    FAIL func FF partition->top hold: worst -323.7 ps, limit 0.0 ps, at u_transmit.credit_return[1]$_SDFF_PP0_/D
    PASS func FF check_setup: 0 unconstrained endpoints, 0 held by scan_en, 0 failing and 1 noted kinds of warning

Clock arrival at register clock pins from the clk_core pin, func SS, without
derate (ps)::

    Clock     Level      Sinks      Min     Mean      Max   Spread  Max slew
    clk_core  top         1642    884.7    939.3    997.7    113.0      74.9
    clk_core  u_group0    5565   1035.6   1063.1   1104.4     68.8      63.0
    clk_core  u_group1    5565    532.5    561.1    603.5     70.9      63.0
    clk_core  u_group2    5565    532.7    561.3    603.6     70.9      63.0
    clk_core  u_group3    5565   1037.4   1064.9   1106.3     68.9      63.0
    clk_core  all        23902    532.5    821.3   1106.3    573.7      74.9
    clk_div2  top         6422   1050.6   1160.3   1601.8    551.1     142.7
    clk_div2  u_group0      69   1002.5   1021.1   1040.0     37.5      32.0
    clk_div2  u_group1      69    499.1    518.8    538.7     39.6      32.0
    clk_div2  u_group2      69    499.3    518.9    538.9     39.6      32.0
    clk_div2  u_group3      69   1004.3   1022.9   1041.9     37.5      32.0
    clk_div2  all         6698    499.1   1144.2   1601.8   1102.6     142.7
    clk_div4  top          122    864.1    879.8    896.3     32.3      18.9
    clk_div4  u_group0      22    981.2    996.1   1011.1     29.9      21.5
    clk_div4  u_group1      22    477.8    493.8    509.8     32.0      21.5
    clk_div4  u_group2      22    477.9    493.9    509.9     32.0      21.5
    clk_div4  u_group3      22    983.0    998.0   1012.9     30.0      21.5
    clk_div4  all          210    477.8    823.5   1012.9    535.2      21.5

The partitions in the west column (u_group0 and u_group3) are clocked about
500 ps after those in the east column, and every level's sinks lie far
outside the planned 450 to 500 ps window. ``make own-checks`` gave 11
passed and 2 failed (flat-timing, clock-report) on these files.

rsi_line_group sign-off 02
==========================

The partition rebuilt on the flow of commit ``0eb9054`` (scan chains with
port buffers, synchronizer pairs kept together and the ring flops last, the
ring tree delayed to the core tree) and signed off with ``--record``. It
gave ``SIGNOFF FAIL`` with 25 checks passed and two failed, in 30 minutes at
``-j 4``. The ``[[crossing]]`` entry for the last chain's ``scan_out`` was
added after this run, and ``signoff run --only crossings`` then passed
(5 of 5 items).

=============================  ==========================  ==========================
Figure                         Sign-off 01                 Sign-off 02
=============================  ==========================  ==========================
Setup, func, SS                met                         +76.4 ps
Hold, func, SS / TT / FF       met                         +35.2 / +21.5 / +9.0 ps
Hold, shift, SS                -100.7 ps, 137 endpoints    -20.0 ps, 2 endpoints
Output hold, shift             -18.5 ps, 17 endpoints      met
Clock skew (signoff)           not recorded                86 ps
Mean clk_core arrival, SS      not recorded                237 ps
IR drop                        passed                      0.52% (3.65 mV)
Power (workload)               not recorded                33.7 mW
DRC, LVS, routing              passed                      passed, 0 router markers
=============================  ==========================  ==========================

The shift-mode misses left are the paths from ``scan_in`` through its new
port buffer to the first SI::

    fail hold/shift/SS: -0.01996 ns (at least 0), scan_in[1] to
        u_stage.entry[2618]$_DFFE_PP_/SI; 2 of 11934 endpoints miss

The functional constraints hold ``scan_in`` at 0, so no stage of the flow
timed these paths. The clock tree stage now gives them an input delay
against clk_core before its repair (commit ``7deb1c7``), but the partition
was not rebuilt with it, so the miss stands in ``signoff/pending``.

The ECO stage found setup +76.4 ps and hold +1.8 ps at SS on the extracted
parasitics and changed nothing. Its own extraction, in the session before,
read hold -5.4 ps at SS and -13.0 ps at FF, and ``repair_timing`` found no
hold violation in the repair session. The two sessions disagree, and the
ECO stage has not yet been seen to repair a path.

The project's own scan shift simulation of this netlist passed on all four
chains, with the 12 synchronizer pairs consecutive.

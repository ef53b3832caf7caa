rsi_top route 07
================

Route 07 is route 06 with one more step in the final ECO stage (commit
``d0b8431``): synthesis to the ECO stage are those of route 05 (stage
inputs unchanged, results kept), and the final ECO stage ran again from
the ECO stage's result. It ran inside ``make signoff RECORD=1`` at commit
``d0b8431`` with 8 threads and took 3,250 s; the final and GDS stages then
took 248 s and 17 s. The figures are the stage's own log lines; sign-off
and the own checks of the same command are in ``runs/rsi_top_signoff_07.rst``.

Why
---

Route 06 (``runs/rsi_top_route_06.rst``) passed sign-off, and flat timing
passed in shift mode and for slew, but missed functional hold at FF by
1.1 ps at ``map1_valid`` (TNS -3.5 ps, mapper outputs of ``u_group1`` and
``u_group2``). Through the partition's timing model the same port had
+8.2 ps: the model's arc from the clk_core pin to ``map_valid`` is
144.6 ps at FF, and the flat path from the same pin about 138 ps.

What changed (commit ``d0b8431``)
---------------------------------

A ``find_ports`` step, in each round after ``find_long``, reads the top in
functional mode at FF through the partition's model and lists each output
port whose worst hold path starts in a partition and has less than the
ECO's hold margin plus 10 ps (20 ps). The repair step puts a BUFx2 ahead
of each listed output's buffer. A later round runs while there are long
nets or listed outputs left. The 10 ps stands for the model's difference
from flat timing: 9.3 ps at ``map1_valid`` in route 06, and 9.2 to
12.8 ps for the early clock to output at FF in the comparison of the
integration notes (section *Partition timing model against flat timing*),
since the model has only the late value.

The stage
---------

======================  ===========================================================================
Step                    Result, as the stage's own sessions read it
======================  ===========================================================================
Before                  shift hold -17.0 ps, ring gap w +25.7 ps, e +27.7 ps, slow setup +50.7 ps,
                        16 cell pins and 70 partition pins over 320 ps at SS
Round 1                 ring branches as in route 06 (w: ``_4``, ``_3`` out; e: ``_2``, ``_1`` out);
                        126 pins over 272 ps on 97 nets, 97 repeaters; 39 outputs under 20 ps
                        (worst ``map2_data[6]`` +10.4 ps), 39 delay buffers; 78 hold buffers in
                        shift mode; 432 nets rerouted, 0 violations at the end
After round 1           fast hold +10.1 ps, shift hold +9.3 ps, ring gaps w -3.7 ps, e -3.3 ps,
                        slow setup +49.4 ps, 3 cell pins and 3 partition pins over 320 ps
Round 2                 19 pins over 272 ps on 15 nets, 15 repeaters; 20 outputs under 20 ps,
                        19 of them buffered in round 1 (``map2_data[6]`` +17.1 ps: a BUFx2
                        added about 6.7 ps), 20 more delay buffers; 1 hold buffer; 72 nets
                        rerouted, 0 violations
After round 2           fast hold +10.1 ps, shift hold +10.1 ps, slow setup +49.4 ps,
                        0 cell pins and 0 partition pins over 320 ps
Round 3                 no net over 272 ps and no output under 20 ps; the loop ended
======================  ===========================================================================

No detailed routing of the stage stopped on DRT-1231. In all, 40 mapper
outputs of ``u_group1`` and ``u_group2`` got 59 delay buffers (one each on
21, two each on 19).

rsi_top route 05
================

Route 05 is route 04's routed database with new ECO stages: synthesis to
detailed routing are those of route 04 (flow of commit ``4c1895b``, stage
inputs unchanged), the ECO stage is that of commit ``09e2cfc`` run again
from the router's database, and the final ECO stage (``eco_final``) is new
in commit ``e4ebfd3``. Each stage ran with 8 threads; the figures are the
stages' own log lines and two ``signoff run --only`` passes, each with its
own ``--out``.

Why
---

Sign-off 04 left two classes open on route 04: hold in shift mode at FF
(-17.5 ps, 33 endpoints, ``rrc_data`` and ``rrc_valid`` to the RRC's port
registers) and signal slew at SS (30 pins, worst 431.7 ps at
``wire11546/A``).

ECO stage, commit ``09e2cfc``
-----------------------------

The stage now starts from ``5_3_fillcell.odb`` (the router's database,
whose copy ``5_route.odb`` the stage overwrites), adds a hold step with the
shift constraints, and runs both hold steps again after the slew and setup
step. It took 6,082 s.

=======================  ===================================================================
Step                     Result, as its own sessions read it
=======================  ===================================================================
As routed                fast hold -15.9 ps (18 endpoints), shift hold -2.1 ps, slow setup +51.0 ps
Hold, fast, func         119 endpoints under the 10 ps margin, 30 hold buffers, 248 nets rerouted
Hold, fast, shift        1 endpoint, 1 buffer, 2 nets
Slew and setup, slow     115 slew violations at a 20% margin, 36 cells resized, 78 buffers in 87 nets, 215 nets
Hold again, fast, func   12 endpoints, 5 buffers, 16 nets
Hold again, shift        nothing under the margin
At the end               fast hold +8.3 ps, shift hold +10.7 ps, slow setup +50.7 ps
=======================  ===================================================================

Every detailed routing of the stage ended with 0 violations, and none
stopped on DRT-1231.

A pass of sign-off on the final database
(``signoff run signoff/rsi_top.toml --only slack,clocks,electrical -j 12``)
then read::

    fail hold/shift/FF: -0.016955 ns (at least 0), rrc_data[10] to u_rrc.port_message[10]$_DFF_P_/D; 32 of 19870 endpoints miss
    fail slew/func/SS: 16 pins over; worst wire11546/A 0.4444 ns (at most 0.32), place10918/A 0.4319 ns (at most 0.32)

Two causes, found by reading sign-off's reports against the stage's:

* Shift hold. With ``test_mode`` at 1, each division gate's SE is held at
  1, and this OpenSTA then passes no rising edge through the ICG (the
  conditional arc of its Liberty model), so the flow's shift sessions left
  every register behind the division gates untimed, the RRC's port
  registers on clk_div4 among them. Sign-off times them. The stage's
  sessions also read the constraints before the parasitics, so each port
  budget was taken against a mean clock arrival without wire delay.
* Slew. The 16 pins lie on nets between the south band, the spine and the
  north band in the columns of the west partitions (x of 200 to 252 um).
  The partitions block M1 to M6, and the router took these nets round
  them through the 11 um channel between the banks and the partitions, on
  M2 and M3: ``net11546`` (``test_mode``, from a repeater at the south edge
  to two repeaters on the spine) runs 248.1 um, 133.8 um of it on M2 and
  111.1 um on M3, for 132 um between its pins. Repair placed repeaters by
  the pins' estimated wires, straight across the partition.

Final ECO stage, commit ``e4ebfd3``
-----------------------------------

``flow/rsi_top/eco_final.sh`` runs on the ECO stage's result. Every session
reads the extracted parasitics first and then the sign-off constraints of
its mode as they stand; the shift sessions read the fast SEQ libraries with
the ICG's conditional falling arc opened (``flow/lib/clock_gate_arcs.tcl``,
as flat timing reads them). It took 1,664 s.

=========================  ==================================================================
Step                       Result
=========================  ==================================================================
Before, its own sessions   shift hold -17.0 ps (32 endpoints), slow setup +50.7 ps, 16 cell pins
                           over 320 ps at SS (and 70 partition or SRAM pins, which sign-off
                           does not judge): the same figures as sign-off's pass
Nets over 272 ps at SS     126 pins, on 21 standard-cell nets; one BUFx6f on each, in the
                           channel beside the banks (x = 176.8 um) where the net runs round
                           a partition, else halfway to its farthest load
Hold, fast, shift          39 endpoints under the 10 ps margin, 78 hold buffers
Routing                    198 nets rerouted, 0 violations at the end
After, its own sessions    fast hold +10.0 ps, shift hold +9.5 ps, slow setup +50.8 ps,
                           0 cell pins over 320 ps (60 partition or SRAM pins)
=========================  ==================================================================

The pass of sign-off on the new final database
(``--only slack,clocks,electrical,routing -j 12``, out
``build/signoff-runs/precheck_s7b``) then found slack and electrical failing
only on their two pending rows, with nothing under them any more::

    fail pending/slew/*: nothing fails under the pending row rsi_top:electrical:slew/*: remove the row
    fail pending/hold/shift/*: nothing fails under the pending row rsi_top:slack:hold/shift/*: remove the row
    PASS  routing      6 of 6 items passed, 360 s
    PASS  clocks       19 of 19 items passed, 384 s
    figures: wire_length_um=5.8507e+05 period_ns=1 setup_slack_ns=0.050753 hold_slack_ns=0.007288

Both rows were removed in commit ``e4ebfd3``. The full sign-off of both
levels on this database is sign-off 05 (``runs/rsi_top_signoff_05.rst``).

Left as found
-------------

* The partition's input pins on those nets see up to 669.5 ps of slew at SS
  (``u_group0/ring_in_data[2]``; ``scan_in`` and ``ring_in_data`` of all
  four copies, ``qb_valid`` of ``u_group2``). The partition's views carry no
  slew limit, so sign-off judges neither level there; the final ECO does
  not buffer these nets.
* The ECO stage's own shift steps still time without the division gates'
  registers; the final ECO stage repairs what they miss.

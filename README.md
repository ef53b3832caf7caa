# Blushet-RSI

The RSI block Reed-Solomon encodes the downstream DTUs of 16 VDSL2 lines
(GF(256), N up to 255, R of 0 to 16), keeps them in a retransmission queue
of 128 slots in eight 256x256 SRAMs until the far end acknowledges them,
replays them on request, and interleaves them for four constellation
mappers. It is built in ASAP7 at 1.0 GHz as one top level, `rsi_top`, and
four copies of one hardened partition, `rsi_line_group`, which serves four
lines with its staging buffer, four convolutional interleavers in 256x64
SRAMs and an output framer.

![rsi_top routed](runs/rsi_top_final_small.png)

The picture is the routed top `rsi_top` (metals M2 to M7 of its GDS, route
07, flow of commit `d0b8431`): the four partitions in the east with their
interleaver SRAMs along their outer edges and their pins facing the spine
between the partition rows, and the eight queue banks in two rows in the
west. A larger copy is `runs/rsi_top_final.png`, and the routed partition
is `runs/rsi_line_group_final.png`.

## State

The RTL is the repair of the top (the commits after `9a61b80`): four
faults of `rsi_top`, each with a test that fails on the RTL before the
repair and passes now. The partition is unchanged since sign-off 09 and
signed off again at this RTL (sign-off 11). The repaired top is laid out
(route 10, `runs/rsi_top_route_10.rst`): with soft placement blockages
over the channels between the partitions, its global routing ends with
no overflow and detailed routing with no violations. Its ECO stage ended
with setup +23.4 ps at SS and hold +3.5 ps (func) and +10.4 ps (shift)
at FF, as its own sessions read them. Its final ECO stage ended after
three rounds with setup +20.9 ps at SS, hold +10.0 ps at FF in both
modes, no partition pin and two cell pins over the 320 ps slew limit, and
the final and GDS stages then ran. It has not been through `signoff run`. The last pair
signed off together is release 1.1 (tag `v1.1`), of the RTL before the
repair; the targets table below is that pair's.

* Drained and SID. A DTU that the ingress has reached and that waits for
  its grant now holds the top's drained status, and the SID sequence of a
  line restarts with the first DTU reached in each activation, so that a
  DTU reached before a disable keeps its activation's next SID. The queue
  controller releases the entries of an earlier activation before the
  first grant of the next (`grant_first`). Tests: bench runs `config` and
  `resets`, the front and queue controller unit benches. The config run
  also disables each of the 16 lines while a DTU of it waits at the
  ingress head, the test for a survivor of the top's mutant run
  (`rsi_top.sv:362`, one bit of `lines_reached` stuck).
* RRC rate. The queue controller forwards its write stage's new row to
  the read stage, so events of one line no longer stall each other, and
  takes RRC messages right after `sent` events. A message of line 0 on
  every clk_div4 edge while line 0's DTUs flow no longer overflows the
  decoder's FIFO. Tests: bench run `replay` (15,000 and 8,000 messages),
  the queue controller unit bench.
* Short DTUs. The head search runs ahead of the start through a queue of
  two taken heads, the next slot is offered once a grant is taken, and the
  smallest accepted DTU is 12 bytes (`Q x N`), the length that the queue
  controller's three events per DTU need when RRC messages take half of
  its cycles. DTUs of N = 12, 13 and 16 (R = 2, Q = 1, 16 lines in turn)
  run at 100.00%, and N = 12 also under an RRC message on every clk_div4
  edge (bench run `workload +deep`); DTUs under 12 bytes are dropped and
  counted.
* Framing counter. `count_framing` steps by at most one per cycle, and
  the func constraints bound each Gray-coded counter to its synchronizer
  below its change interval (800 ps for `framing_gray`, 1,600 ps for
  `unmatched_gray`). Test: the front unit bench (the top bench cannot see
  the code).
* The queue models follow the new pipeline rules (priority, forwarding,
  restart, early offer) and pass 21 of 21 runs (`make model`), including
  four new fault variants, each of which gives its counterexample. The
  window-read proof compares the RTL with a serial read patched into a
  copy of it (`scripts/prove_window_read.sh`: 4,376 cells proven).
* The clock report judges ratio crossings pair by pair: every
  launch-clock register in the fan-in of a crossing endpoint against that
  endpoint's register, with the common-path credit of the two clock
  paths. On route 10 as routed after its first hold step (flow extraction
  of the top, func mode), 2 pairs miss 100 ps at SS: clk_core to clk_div2
  hold 103.4 ps (1 of 2,881 pairs) and clk_div2 to clk_core setup
  -101.5 ps (1 of 52,047). Every other pair, and every pair at FF, is
  within. The ratio-crossing figures of route 07 and route 08 below
  judged one path per endpoint.
* The documents state the window as the SID range from the oldest live
  entry to the newest grant, and settle eight points of the interface
  (NACK then ACK, register bits and ring data words, dropped DTUs, when
  the ingress reaches a DTU, `mapK_valid` while `mapK_ready` is high, when
  the ports open after the alignment pulse, and the ring latency).
* The partition, rebuilt from its committed flow in an empty build
  folder, is SIGNOFF PASS, 29 passed (sign-off 10 at commit `4b08484`,
  `runs/rsi_line_group_signoff_10.rst`), with the setup and hold of
  sign-off 09 (+75.6 and +1.4 ps), its bench being the repaired top's.
* Mutants of the repaired top: 29 of 30 and 19 of 20 caught (CI at
  `d7eec8c`, and `signoff run signoff/rsi_top.toml --only
  lock,design,bench,mutants` at `d064eed`). The config run catches the
  `lines_reached` bit, and now also writes a new R while each line drains
  with a DTU at the ingress head, which catches the load condition of the
  ring node's core copy of R (`rsi_ring_node.sv:183`). Two survive:
  `div4_seen` (proved to change no output) and, in the control draw, the
  clk_core phase at which the ingress copies the FIFO's write pointer
  (`rsi_ingress.sv:142`). That mutant makes the ingress see each FIFO
  write one clk_core cycle later and no more, which
  `scripts/prove_pointer_copy.sh` proves at the ingress, and no document
  states a latency that this breaks, so no port test can catch it.
* The unit benches pass, 10 of 10 (`make units`). The clock bench's
  reference had not followed the phase counter's load in the last reset
  cycle and failed since that change; it now does.
* CI (`.ci/run`, 10 steps) passed on a clean clone of `d7eec8c` with an
  empty HOME in 40.3 minutes, twice its 20-minute aim, while the top's
  ECO stage ran beside it on 8 threads (the two bench checks took 23 and
  32 minutes). Coverage of the top: 100% of lines and 98.9% of branches;
  mutants of the top 29 of 30 and 19 of 20. The commits after it change
  only run records, documents and the pending list.

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and extracted
parasitics. The SRAM views are typical-only, so every figure that rests on
them is an estimate. The table is that of the release 1.1 pair, whose RTL is the one before
the repair of the top (tag `v1.1`). Partition
figures: sign-off 08. Top figures: sign-off 07 on route 07, and the
exit-criteria record (`runs/exit_criteria.rst`) and the own checks of the
same `make signoff`, which read the routed netlists and SPEF of both
levels; all at commit `d0b8431`, except the skew row, which is the record
run again with the credited skew. The changes since are in the table after
it.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, sustained workload | at least 99% | 100.00% (bench run `workload`); on the repaired RTL also 100.00% for 12-byte DTUs with and without RRC messages on every clk_div4 edge (`workload +deep`) | met in RTL simulation |
| Same, a 16-entry DTU beside 8-entry ones | outside the full-rate condition | 92.04% (`workload +deep`) | recorded, see the specification |
| Setup, rsi_line_group | slack at least 0, func and shift, SS and FF | +73.1 ps (func SS), +6.9 ns (shift SS) | met |
| Hold, rsi_line_group | slack at least 0 | func +34.3 / +9.1 ps (SS / FF), shift +28.4 / +3.1 ps | met |
| Setup, rsi_top | slack at least 0, func and shift, SS and FF | func +49.4 / +328.5 / +382.3 ps (SS / TT / FF); shift +1.92 ns at SS | met |
| Hold, rsi_top, func | slack at least 0 | +21.1 / +15.5 / +10.1 ps (SS / TT / FF) | met |
| Hold, rsi_top, shift | slack at least 0 | +13.3 / +15.5 / +10.1 ps (SS / TT / FF) | met |
| Output hold, rsi_top | slack at least 0 | met in both modes at every corner | met |
| Flat timing across the hierarchy | slack at least 0 | met in func and shift at SS and FF without the mapper multicycles; worst hold +1.3 ps (shift FF, clk_ring to clk_core synchronizers inside the partitions) and +9.1 ps (func FF) (`scripts/flat_timing.sh`) | met |
| Insertion delay | 600 ps to clk_core sinks, 700 ps to divided sinks | latest arrival with derate at SS: clk_core 487.4 ps, clk_div2 489.1 ps, clk_div4 467.4 ps; at FF 315.9, 305.3 and 308.6 ps | met |
| Skew within a clock | 100 ps | worst pair of sinks over both levels with the 5% derate, less the common-path credit: SS 92.0 / 125.2 / 123.9 ps, FF 76.9 / 86.4 / 102.2 ps (clk_core / clk_div2 / clk_div4; exit-criteria record of route 07 rerun with the credit); without the credit SS 110.3 / 141.6 / 140.3 ps | open for clk_div2 and clk_div4 at SS, clk_div4 at FF |
| Skew across ratios, launch to capture | 100 ps | every crossing within 100 ps at SS and FF (0 paths over), judged on the worst-slack path into each endpoint only | open: not judged pair by pair |
| Clock slew | 60 ps at TT | 29.8 ps at most (`clocks` check) | met |
| Signal slew | 320 ps | top: met at every corner (`electrical` check); across the boundary, flat at SS: no standard-cell pin of either level over 320 ps (`scripts/flat_timing.sh`; route 05 had 65 inside the partitions, up to 688.7 ps) | met |
| SLVT share | at most 25% of cells, each level and overall | met at both levels and overall (`scripts/check_vt_share.tcl`, own checks) | met |
| Outlines | top 2:1 at most 125,100 um2, partition 1.5:1 at most 14,410 um2 | 500 x 250 um (125,011 um2); partition die 14,271.5 um2, 1.52:1 core | met |
| Channels between partitions | at most 12 um | 11.72 and 11.88 um | met |
| Layers | partition M1 to M6, top M1 to M7 | as specified (`scripts/check_layers.py`) | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.52%; top 1.36% (9.5 mV) on the worst rail with the partitions counted | met |
| DRC, LVS | clean | partition clean (sign-off 08); top clean (sign-off 07) | met |
| Size, estimated | 25,000 cells per partition, 18,000 top | 28,942 logic cells in the partition; top 48,508 logic cells; 54,984 cells and 8,694 flip-flops at the top by unit (`scripts/unit_cells.tcl`), accounted for in the specification | recorded |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93% and 90%; top 97% and 90% (29 of 30; `div4_seen` proved to change no output) | met |
| Coverage | 90% of lines and branches | partition 100% and 97.0%, top 100% and 98.9% | met, in CI |
| STAGE_DEPTH | 16 planned, 8 to 32 | 16 | set, see below |

Changes since the release 1.1 pair, on the flow before the repair of the
top (route 08 no longer matches the RTL, and its databases were not kept):

| Figure | Release 1.1 pair | Current flow | Run |
|---|---|---|---|
| Partition setup, func SS | +73.1 ps | +75.6 ps | sign-off 09 |
| Partition hold, func SS / FF, shift SS / FF | +34.3 / +9.1 / +28.4 / +3.1 ps | +33.4 / +9.2 / +14.7 / +1.4 ps | sign-off 09 |
| Mean arrival of a partition's divided sinks against its clk_core sinks, SS without derate | 42 ps (clk_div2) and 68 ps (clk_div4) early | 5.2 ps (clk_div2) and 4.3 ps (clk_div4) late in `u_group0` | route 08 as routed over sign-off 09's partition |
| Skew within a clock, SS, credited (clk_core / clk_div2 / clk_div4) | 92.0 / 125.2 / 123.9 ps | 93.5 / 97.9 / 49.8 ps as routed; 93.8 / 100.8 / 49.5 ps after the ECO stage | route 08 (flow extraction of the top, sign-off 09's of the partition) |
| Skew within a clock, FF, credited | 76.9 / 86.4 / 102.2 ps | 72.3 / 71.1 / 60.0 ps as routed; 72.0 / 71.5 / 59.8 ps after the ECO stage | the same |
| Skew across ratios, one path per endpoint | every crossing within 100 ps | clk_core to clk_div2 hold at SS: 5 of 2,426 paths over, up to 105.9 ps, as routed; 6 over, up to 108.8 ps, after the ECO stage; the rest within | the same |

## Status

Closed on the release 1.1 pair and its flow:

* `rsi_line_group`: SIGNOFF PASS in full runs and in release runs, with
  views that carry its wire delay; its timing models agree with flat timing
  of its boundary paths (`scripts/model_vs_flat.sh`).
* `rsi_top`: SIGNOFF PASS in full runs and in release runs. Setup
  (+49.4 ps at SS) rests on the queue controller's restructured window
  read (proved equivalent to the frozen RTL) and on adders mapped without
  the platform's full-adder map; the clock trees keep their M6 and M7
  guides from a first global routing pass, and each SRAM has its own clock
  buffer.
* Shift hold and signal slew at the top, the two classes that sign-off 04
  left open, are closed by a final ECO stage (`flow/rsi_top/eco_final.sh`).
  Its sessions read the parasitics before the constraints, as sign-off
  does, and read the fast SEQ libraries with the ICG's conditional arc
  opened: with test_mode at 1 the flow's OpenSTA passed no rising edge
  through the division gates and left their registers untimed, which is
  why the ECO stage's shift session read +10.7 ps where sign-off read
  -17.0 ps. With both fixes its figures equal sign-off's.
* Flat timing across the two levels (`scripts/flat_timing.sh`) passes in
  both modes at SS and FF, and its new slew check finds no standard-cell
  pin of either level over 320 ps at SS (route 07). The final ECO stage
  now also
  * takes four delay buffers off the top's partition ring branches, so that
    each partition's clk_ring pin arrives no later than its clk_core pin in
    shift mode at FF: the top's tree stage had balanced the ring pins with
    the partition's clk_core latency, while the partition's ring tree is
    longer, and flat shift hold missed by 16.8 ps at the partitions'
    clk_core to clk_ring synchronizers (route 05), which the partition's
    model hides from sign-off;
  * puts repeaters on the nets whose partition pins were over the slew
    limit (up to 669.5 ps at SS in route 05, on `ring_in_data`, `scan_in`,
    `qb_data` and others), 112 repeaters in two rounds in all;
  * puts a delay buffer ahead of each partition-driven output with less
    than 20 ps of hold at FF through the partition's model (59 buffers on
    40 mapper outputs), since the model has only the late clock to output
    and is optimistic for hold by 9.2 to 12.8 ps at FF (route 06:
    `map1_valid` -1.1 ps flat, +8.2 ps through the model).
* The exit-criteria record (route 07, rerun with the credited skew): 38
  criteria met, 3 not met (skew within clk_div2 and clk_div4). Insertion
  meets at both corners and every ratio crossing is within 100 ps.
* The hand-off set: `make handoff` ran at commit `7c88a8c` (route 07) in
  this checkout with no local changes, on the stage results of its build
  folder, and wrote 21 files with their manifest; each SDC, read back
  alone, timed as its source (`rsi_top.func.sdc`: setup +49.37 ps, hold
  +21.06 ps at SS). `make pin-order-check` passed on route 07 (207 top
  pins, 140 partition pins).
* CI (`make ci`, 10 steps) passed on a clean clone of `bdb9833` (the
  current flow) with an empty HOME, in 22.7 minutes while the top's flow
  ran beside it; the commits after it change only run records and
  documents.
* The partition's ECO stage now times its extraction on the parasitics it
  wrote (it read setup +160.1 ps and hold -45.4 ps at SS without them,
  +75.4 and +3.1 ps with them), repairs slew within 15% of the limit, and
  starts from the router's database, so that a second run of the stage
  gives the first run's result. The stage keys name the build folder, not
  the checkout's path.

Open (skew and the ratio crossings stand in `signoff/pending` with their figures):

* The sign-off of the repaired top. Route 10 is routed to GDS, but
  `signoff run`, flat timing, the own checks and the exit-criteria record
  have not judged it. Two cell pins stay over the slew limit at SS after
  the final ECO stage's three rounds. Its global routing
  overflowed in route 09 (2,512 in a cut at the spine channel's west
  entrance) while the placer filled the channels between the partitions
  with about 9,000 cells; soft placement blockages over those channels
  took it to no overflow (`runs/rsi_top_route_09.rst`,
  `runs/rsi_top_route_10.rst`).
* The ratio-crossing skew pair by pair, on the repaired top: 2 of about
  55,000 pairs over 100 ps at SS (103.4 and -101.5 ps), both between the
  top's queue bus registers and the ring node's configuration registers,
  measured on route 10 before its final ECO and from the flow's
  extraction. It has not been measured from sign-off's extraction, so the
  exit-criteria record (of route 07) does not carry it.
* Skew within a clock on the repaired top (route 10, same measurement):
  clk_div2 at SS is 111.5 ps against 100 ps (clk_core 97.7, clk_div4
  58.6; at FF 69.0, 86.8 and 51.7 ps). The top's clk_div2 sinks spread
  from 404.6 to 548.3 ps, the latest being the queue bus register
  `u_transmit.qb_data[122]`, which route 10 places above the channel
  between the partition columns, far from its branch buffer.
* Skew within a clock, on the release 1.1 pair: clk_div2 and clk_div4
  miss with 125.2 and 123.9 ps at SS and clk_div4 with 102.2 ps at FF,
  against 100 ps. Every worst pair is a top sink against a partition's
  divided sink, because the partition's divided sinks arrived 42 ps
  (clk_div2) and 68 ps (clk_div4) before its clk_core sinks. The third
  attempt delays the partition's divided trees to its clk_core tree. Timed
  over route 07's top, the new partition brings every clock within
  100 ps (SS 91.9 / 89.7 / 56.0 ps). Route 08, the top run again over it,
  has 100.8 ps in clk_div2 at SS after its ECO stage (97.9 ps as routed),
  set by the clock pin of the queue bank SRAM `u_bank3.u_sram`, a 25 fF
  pin behind a BUFx8, and six clk_core to clk_div2 hold crossings at SS
  over 100 ps (up to 108.8 ps), which start at the early top registers
  `u_clocks.core_rst` and `u_arbiter.grant_valid`; route 07 had 98.0 ps
  at most there. All three attempts have now missed. Route 08 has not
  reached sign-off.
* Flat shift hold at FF is +1.3 ps at its worst on route 07, at the
  partitions' clk_ring to clk_core synchronizers: bringing the ring pins to
  the core pins moved this direction by as much as it moved the other.
* The partition's shift hold at FF is +1.4 ps (sign-off 09, `qb_data[1]`
  into a clk_div2 register that the delayed tree clocks later). Its ECO
  repairs hold to 5 ps in a session that times the ports as functional
  mode does.
* The top's ECO stage (before the final ECO stage) still has two timing
  faults in its shift steps; the final stage repairs what they miss. The
  partition's ECO stage now times its extraction on its own parasitics.
* `div4_seen` in the output framer serves no function (proved); its
  removal is an RTL change of the partition left for the next release.
* The planned repeaters for the queue buses and mapper streams along the
  spine were not placed by query; repair places them.

STAGE_DEPTH stays at 16. Each staging entry costs about 1,050 cells, so a
depth of 8 would come nearer the 25,000-cell estimate, but at 8 entries the
workload reaches only 89.20% (`scripts/sim_stage_depth.sh 8`), below the
99% goal.

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off
command, which this repository configures in `signoff/` but does not
contain), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and the ASAP7 kit. The queue models
need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: lock, design, bench, mutants and coverage at both levels, the phase and four-state simulations, the window-read proof, the partition flow through global placement with its checks, the floorplan check, and `signoff run --early` at both levels (about 20 minutes) |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` in full on the partition and then the top every time, the own checks beside them and the exit-criteria record after them (hours, outside CI); `RECORD=1` renews `runs/signoff.csv` |
| `make handoff` | the hand-off set of both levels in `build/handoff` with its manifest (`flow/lib/handoff.sh`) |
| `make pin-order-check` | the pin tables of the integration notes against the routed levels and the pin scripts |
| `scripts/clock_budget.sh ODB SDC [SPEF]` | arrival at every point of the top's tree and every branch's sinks, at SS and FF without derate |
| `scripts/exit_criteria.sh` | the exit-criteria record (`runs/exit_criteria.rst`): insertion, skew and ratio-crossing skew from the sign-off parasitics, and the divider phase bench |
| `scripts/prove_window_read.sh` | the queue controller's parallel window read against a serial read of the same RTL (`tests/formal/window_read_serial.patch`), register for register, and a wrong copy that must fail |
| `scripts/model_vs_flat.sh` | the partition's timing models against flat timing of its boundary paths |
| `make own-checks` | the project's own checks of the routed levels: SLVT share per level and overall, utilization, outlines, channels and pins as placed, routing layers, supply feed points, phase, four-state and scan shift simulations, flat timing and clock trees |
| `make rsi_line_group-views`, `make rsi_top-gds` | each level's flow up to its views or GDS, stage by stage (`flow/flow.mk`) |
| `make xprop`, `make scan-shift`, `make phase` | the four-state reset simulation, the scan shift simulation of the final netlists, the divider phase simulation |
| `scripts/flat_timing.sh`, `scripts/clock_report.sh` | flat timing and the clock insertion and skew report across the hierarchy |
| `make units` | the unit testbenches in `tb/units/` (not in CI) |
| `make model` | the queue protocol models in `model/` (outside CI, about 10 minutes) |
| `scripts/sim_stage_depth.sh DEPTH` | the workload at another staging depth |

The test command is `make ci`. The documents are in `doc/`: the
specification (`specification.rst`), the port and register interface
(`interface.rst`), the unit connections (`units.rst`), the queue models
(`queue_models.rst`), the verification plan (`verification.rst`), the
integration notes (`integration.rst`), the review table
(`design_review.rst`) and the release notes (`release.rst`). Run records
are in `runs/`.

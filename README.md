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
10 with its closing ECO, flow of commit `27e5898`): the four partitions in
the east with their interleaver SRAMs along their outer edges and their
pins facing the spine between the partition rows, and the eight queue
banks in two rows in the west. A larger copy is `runs/rsi_top_final.png`,
and the routed partition is `runs/rsi_line_group_final.png`.

## State

The RTL is the repair of the top (the commits after `9a61b80`): four
faults of `rsi_top`, each with a test that fails on the RTL before the
repair and passes now. The partition is signed off at this RTL (sign-off
11, SIGNOFF PASS). The repaired top is laid out as route 10
(`runs/rsi_top_route_10.rst`) and judged by sign-off 09
(`runs/rsi_top_signoff_09.rst`): SIGNOFF PASS, 30 passed. The
exit-criteria record of the same layouts (`runs/exit_criteria.rst`) has
41 criteria met and none missed, and the project's own checks pass, 13 of
13.

* Drained and SID. A DTU that the ingress has reached and that waits for
  its grant holds the top's drained status, and the SID sequence of a
  line restarts with the first DTU reached in each activation, so that a
  DTU reached before a disable keeps its activation's next SID. The queue
  controller releases the entries of an earlier activation before the
  first grant of the next (`grant_first`). Tests: bench runs `config` and
  `resets`, the front and queue controller unit benches. The config run
  also disables each of the 16 lines while a DTU of it waits at the
  ingress head.
* RRC rate. The queue controller forwards its write stage's new row to
  the read stage, so events of one line do not stall each other, and
  takes RRC messages right after `sent` events. A message of line 0 on
  every clk_div4 edge while line 0's DTUs flow does not overflow the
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
* The queue models follow the pipeline rules (priority, forwarding,
  restart, early offer) and pass 21 of 21 runs (`make model`), including
  four fault variants, each of which gives its counterexample. The
  window-read proof compares the RTL with a serial read patched into a
  copy of it (`scripts/prove_window_read.sh`: 4,376 cells proven).
* Layout of the top. Soft placement blockages keep the channels between
  the partitions free of placement, so global routing ends with no
  overflow and detailed routing with no violations. After the ECO and
  final ECO stages, a closing ECO stage (`flow/rsi_top/eco_close.sh`)
  gives the twelve queue bus registers that placement put in the channel
  between the partition columns leaf buffers of their own (their clock
  slew was up to 130.8 ps at TT against 60), puts repeaters halfway along
  two nets that run round a partition (352 and 336 ps of slew at SS
  against 320), and trims each partition column's clk_ring branch until
  flat timing of the partitions' synchronizers between clk_core and
  clk_ring holds in both directions in shift mode at FF (it read -10.8 ps
  before).
* The clock report (`scripts/clock_report.sh`, run by the exit-criteria
  record and the own checks) judges skew within a clock for the worst
  pair of sinks over both levels and ratio crossings pair by pair: every
  launch-clock register in the fan-in of a crossing endpoint against that
  endpoint's register, both with the common-path credit of the two clock
  paths.
* The documents state the window as the SID range from the oldest live
  entry to the newest grant, and settle eight points of the interface
  (NACK then ACK, register bits and ring data words, dropped DTUs, when
  the ingress reaches a DTU, `mapK_valid` while `mapK_ready` is high, when
  the ports open after the alignment pulse, and the ring latency).
* Mutants of the top: 29 of 30 and 19 of 20 caught (sign-off 09). Two survive:
  `div4_seen` (proved to change no output) and, in the control draw, the
  clk_core phase at which the ingress copies the FIFO's write pointer
  (`rsi_ingress.sv:142`). That mutant makes the ingress see each FIFO
  write one clk_core cycle later and no more, which
  `scripts/prove_pointer_copy.sh` proves at the ingress, and no document
  states a latency that this breaks, so no port test can catch it. Mutants
  of the partition: 28 of 30 and 18 of 20 (sign-off 11).
* The unit benches pass, 10 of 10 (`make units`).
* CI (`.ci/run`, 10 steps) passed on a clean clone of `1205343` with an
  empty HOME in 55.4 minutes with nothing beside it, nearly three times
  its 20-minute aim: the function checks of the two levels (bench,
  mutants and coverage) took 50.5 and 55.3 minutes, side by side. On
  `27e5898` it passed in 46.4 minutes beside sign-off. The commit after
  it changes this paragraph only.

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and extracted
parasitics. The SRAM views are typical-only, so every figure that rests on
them is an estimate. Partition figures: sign-off 11
(`runs/rsi_line_group_signoff_11.rst`, commit `d7eec8c`, on the layout of
sign-off 10). Top figures: sign-off 09 at commit `27e5898` on route 10
with its closing ECO, and the exit-criteria record and the own checks of
the same two layouts, which read the routed netlists and SPEF of both
levels.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, sustained workload | at least 99% | 100.00% (bench run `workload`); also 100.00% for 12-byte DTUs with and without RRC messages on every clk_div4 edge (`workload +deep`) | met in RTL simulation |
| Same, a 16-entry DTU beside 8-entry ones | outside the full-rate condition | 92.04% (`workload +deep`) | recorded, see the specification |
| Setup, rsi_line_group | slack at least 0, func and shift, SS and FF | +75.6 ps (func SS), +6.84 ns (shift SS) | met |
| Hold, rsi_line_group | slack at least 0 | func +33.4 / +9.2 ps (SS / FF), shift +14.7 / +1.4 ps | met |
| Setup, rsi_top | slack at least 0, func and shift, SS and FF | func +20.9 / +307.9 / +375.2 ps (SS / TT / FF); shift +1.89 ns at SS | met |
| Hold, rsi_top, func | slack at least 0 | +28.8 / +18.9 / +10.0 ps (SS / TT / FF) | met |
| Hold, rsi_top, shift | slack at least 0 | +5.8 / +7.8 / +10.0 ps (SS / TT / FF) | met |
| Flat timing across the hierarchy | slack at least 0 | met in func and shift at SS and FF; worst hold +3.2 ps (shift FF, the partitions' synchronizers between clk_core and clk_ring) and +9.2 ps (func FF) (`scripts/flat_timing.sh`, own checks) | met |
| Insertion delay | 600 ps to clk_core sinks, 700 ps to divided sinks | latest arrival with derate at SS: clk_core 528.4 ps, clk_div2 535.2 ps, clk_div4 515.3 ps; at FF 332.4, 333.6 and 321.8 ps | met |
| Skew within a clock | 100 ps | worst pair of sinks over both levels with the 5% derate, less the common-path credit: SS 97.2 / 94.6 / 58.4 ps, FF 68.9 / 63.8 / 51.6 ps (clk_core / clk_div2 / clk_div4); without the credit SS 113.1 / 129.8 / 74.3 ps | met, with 2.8 ps to spare in clk_core at SS |
| Skew across ratios, launch to capture | 100 ps | 55,460 register pairs across the ratios, every launch register in each crossing endpoint's fan-in: none over 100 ps in setup or hold at SS or FF | met |
| Clock slew | 60 ps at TT | 46.0 ps at most (`clocks` check) | met |
| Signal slew | 320 ps | top: met at every corner (`electrical` check); across the boundary, flat at SS: no standard-cell pin of either level over 320 ps (`scripts/flat_timing.sh`) | met |
| SLVT share | at most 25% of cells, each level and overall | partition 15.6%, top 5.6%, overall 12.5% (`scripts/check_vt_share.tcl`, own checks) | met |
| Outlines | top 2:1 at most 125,100 um2, partition 1.5:1 at most 14,410 um2 | 500 x 250 um (125,011 um2); partition die 14,271.5 um2, 1.52:1 core | met |
| Channels between partitions | at most 12 um | 11.72 and 11.88 um | met |
| Layers | partition M1 to M6, top M1 to M7 | as specified (`scripts/check_layers.py`, own checks) | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.52%; top 1.36% (9.5 mV) on the worst rail with the partitions counted | met |
| DRC, LVS | clean | partition clean (sign-off 11); top clean (sign-off 09) | met |
| Size, estimated | 25,000 cells per partition, 18,000 top | 28,942 logic cells in the partition; top 50,716 logic cells, 56,492 cells from synthesis and 8,826 registers, accounted for in the specification | recorded |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93% and 90%; top 97% and 95% (29 of 30, 19 of 20) (`div4_seen` proved to change no output) | met |
| Coverage | 90% of lines and branches | partition 100% and 97.0%, top 100% and 98.9% | met, in CI |
| STAGE_DEPTH | 16 planned, 8 to 32 | 16 | set, see below |

## Status

Closed:

* `rsi_line_group`: SIGNOFF PASS (sign-off 11), with views that carry its
  wire delay; its timing models agree with flat timing of its boundary
  paths (`scripts/model_vs_flat.sh`).
* `rsi_top`: SIGNOFF PASS, 30 passed (sign-off 09 on route 10 with its
  closing ECO). Setup rests on the queue controller's restructured window
  read (proved equivalent to the frozen RTL) and on
  adders mapped without the platform's full-adder map; the clock trees
  keep their M6 and M7 guides from a first global routing pass, and each
  SRAM has its own clock buffer.
* The top's later ECO stages. The final ECO stage
  (`flow/rsi_top/eco_final.sh`) reads the parasitics before the
  constraints, as sign-off does, and the fast SEQ libraries with the ICG's
  conditional arc opened; it brings each partition's clk_ring pin no later
  than its clk_core pin in shift mode at FF, puts repeaters on nets over
  272 ps at SS and delay buffers ahead of partition-driven outputs with
  less than 20 ps of hold through the partition's model. The closing ECO
  stage (`flow/rsi_top/eco_close.sh`) then repairs the clock slew of
  registers far from their leaf buffer, the nets whose repeater the final
  stage's rule put at their far end, and the flat synchronizer hold in the
  other direction, which the partition's model does not show.
* Flat timing across the two levels (`scripts/flat_timing.sh`) passes in
  both modes at SS and FF, and finds no standard-cell pin of either level
  over 320 ps at SS.
* The exit-criteria record: 41 criteria met and none missed.
* `make pin-order-check` passes on route 10 (207 top pins, 140 partition
  pins). `make handoff` wrote its 21 files from these layouts, each SDC,
  read back alone, timing as its source (`rsi_top.func.sdc`: setup
  +20.94 ps, hold +28.84 ps at SS), and `scripts/model_vs_flat.sh` on that
  set passes at SS and FF (none of 432 arcs optimistic by more than 5 ps).

Open:

* Skew within clk_core at SS has 2.8 ps to spare (97.2 ps) and clk_div2
  5.4 ps (94.6 ps), so a later change to the top's tree or placement can
  take either over the 100 ps limit.
* Flat shift hold at FF is +3.2 ps at its worst, at the partitions'
  synchronizers between clk_core and clk_ring, whose two directions share
  8 to 11 ps between them; the partition's shift hold at FF is +1.4 ps
  (sign-off 11, `qb_data[1]` into a clk_div2 register that the delayed tree
  clocks later).
* The top's ECO stage (before the final ECO stage) has two timing faults
  in its shift steps; the final stage repairs what they miss. It does not
  check the router's violation count after each step (its first hold step
  ended with 61, which the next step's routing cleared).
* `div4_seen` in the output framer serves no function (proved); its
  removal is an RTL change of the partition left for the next release.
* The planned repeaters for the queue buses and mapper streams along the
  spine were not placed by query; repair places them.
* CI takes 55 minutes on a clean clone, against a 20-minute aim; the
  function checks with their mutant runs are most of it.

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
| `make ci` | the CI checks: lock, design, bench, mutants and coverage at both levels, the phase and four-state simulations, the window-read proof, the partition flow through global placement with its checks, the floorplan check, and `signoff run --early` at both levels (55 minutes at `1205343`) |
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

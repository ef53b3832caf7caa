# Blushet-RSI

The RSI block Reed-Solomon encodes the downstream DTUs of 16 VDSL2 lines
(GF(256), N up to 255, R of 0 to 16), keeps them in a retransmission queue
of 128 slots in eight 256x256 SRAMs until the far end acknowledges them,
replays them on request, and interleaves them for four constellation
mappers. It is built in ASAP7 at 1.0 GHz as one top level, `rsi_top`, and
four copies of one hardened partition, `rsi_line_group`, which serves four
lines with its staging buffer, four convolutional interleavers in 256x64
SRAMs and an output framer.

![rsi_line_group routed](runs/rsi_line_group_final.png)

The picture is the routed partition `rsi_line_group` (metals M2 to M6 of
its GDS, run `rsi_line_group_signoff_02`; sign-off 03 is the same
floorplan): the four interleaver SRAMs along the north edge with their pin
channels, the staging buffer and framer below. The routed top is in
`runs/rsi_top_final.png` (route 02).

## State

The partition `rsi_line_group` is signed off: SIGNOFF PASS, 27 checks, in
its full run of `scripts/signoff.sh --record rsi_line_group`, which `make
signoff` then kept because nothing that run reads had changed
(`runs/rsi_line_group_signoff_03.rst`, flow of commit `77462b5`). The top
`rsi_top` is routed to GDS with its planned clock structure but is not
signed off: its full run in `make signoff RECORD=1` ends FAIL
(`runs/rsi_top_signoff_02.rst`, flow of commit `c8f97a1`). The RTL is
frozen at `badbd77`.

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and extracted
parasitics. The SRAM views are typical-only, so every figure that rests on
them is an estimate. Partition figures: sign-off 03 (`runs/signoff.csv`).
Top figures: route 02 and its sign-off run in `make signoff RECORD=1`, and
the project's own scripts on the routed netlists and SPEF of both levels.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, sustained workload | at least 99% | 100.00% (bench run `workload`) | met in RTL simulation |
| Same, a 16-entry DTU beside 8-entry ones | outside the full-rate condition | 92.04% (`workload +deep`) | recorded, see the specification |
| Setup, rsi_line_group | slack at least 0, func and shift, SS and FF | +73.1 ps (func SS), +6.9 ns (shift SS) | met |
| Hold, rsi_line_group | slack at least 0 | func +34.3 / +9.1 ps (SS / FF), shift +28.4 / +3.1 ps | met |
| Setup, rsi_top | slack at least 0, func and shift, SS and FF | -1,024.8 ps (func SS, 28 endpoints), -196.6 ps (func FF) | open |
| Hold, rsi_top | slack at least 0 | -419.2 ps (SS, 571 endpoints), -411.1 ps (FF, 1,470 endpoints) | open |
| Flat timing across the hierarchy | slack at least 0 | func SS setup -1,024.8 ps, hold -419.2 ps; top to partition setup +25.9 ps, hold +40.5 ps (`scripts/flat_timing.sh`) | open |
| Insertion delay | 600 ps to clk_core sinks, 700 ps to divided sinks | from the top pin at SS without derate: mean 700.8 ps (top clk_core), 775 ps (partition clk_core), 734.4 ps (top clk_div2, latest 1,134 ps), 705.5 ps (clk_div4); at FF the means lie between 492.8 and 528.8 ps (`scripts/clock_report.sh`) | open |
| Skew within a clock and across ratios | 100 ps | partition clk_core port skew 2.7 ps (signoff); top clk_core sinks of both levels spread 223.4 ps at SS with derate, clk_div2 564.2 ps; clk_core to clk_div2 paths up to 499.3 ps (clock report) | open |
| SLVT share | at most 25% of cells, each level and overall | 15.7% partition, 3.3% top, 12.1% overall (routed, `scripts/check_vt_share.tcl`) | met |
| Partition utilization | 53% as placed | 53.5% placed | met |
| Outlines | top 2:1, partition 1.5:1 | 500 x 250 um (2:1), 146.826 x 97.2 um die, 1.52:1 core | met |
| Channels between partitions | at most 12 um | 11.72 and 11.88 um | met |
| Layers | partition M1 to M6, top M1 to M7 | as specified (`scripts/check_layers.py`) | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.51% / 0.52%; top VDD 1.69%, VSS 1.75%, fed at 1,104 points of each rail on M7 straps 5.4 um apart | met |
| DRC, LVS | clean | partition and top clean (signoff 03 and top sign-off 02) | met |
| Size, estimated | 25,000 cells per partition, 18,000 top | 32,241 synthesized cells in the partition; 47,131 logic cells at the top, buffers and ties aside (signoff) | recorded |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93% and 90%, top 90% and 90% | met |
| Coverage | 90% of lines and branches | partition 100% and 97.0%, top 100% and 98.9% | met, in CI |
| STAGE_DEPTH | 16 planned, 8 to 32 | 16 | set, see below |

## Status

Closed:

* `rsi_line_group`: SIGNOFF PASS in a full run. The last open row, hold in
  shift mode, closed once the clock tree and ECO stages timed the ring
  crossings and ring inputs for hold as shift mode does.
* The top's clock structure follows the plan: test muxes at the south
  edge, trunk to a spine buffer at mid-height, branch buffers at the
  partition pins, the division gates at the west end of the spine, and
  every branch delayed to the latest one (`flow/rsi_top/clock_tree.tcl`).
  At FF the mean arrivals of all clocks at both levels lie within 36 ps.
* Top electrical port buffers (16 scan inputs of the partition chains) and
  the `test_mode` net are buffered; output hold at the mapper ports and the
  top's IR drop (VSS 2.02% before, M7 straps now 5.4 um apart) pass.
* The four-state reset bench, the divider phase bench, the scan shift
  simulation (24 chains) and CI (`make ci`, 9 steps, passed on a clean
  clone of `0740c22`).

Open (each with its figure in `signoff/pending`):

* Top setup and hold. The routed top has a few long nets in the 11 um
  channel between the queue banks and the partitions on M2 to M5 without a
  repeater (one takes 646 ps), and a slow clk_div2 leaf driver (452 ps),
  because repair at global route was off. Hold repair after the tree was
  bounded: the flow's session with both corners reads divided clocks at
  the fast corner with slow source delays, so it chased misses that
  sign-off does not see, at about a second an iteration.
* Top clock slew at 5 ring output registers (772.8 ps at TT) and signal
  slew at 289 pins.
* Insertion and skew from the routed tree: the routed trunk and spine
  wires are slower than placement estimated (spine buffer 260 ps against
  64 ps), so every sink lies at 660 to 1,134 ps at SS without derate.
* The top's ECO stage keeps the routed database: the ECO script's repair
  session disagreed with its own extraction at the top.
* Surviving mutants at the top: `div4_seen` in the output framer, a
  partition phase counter's reset value, the ring reset synchronizer's
  second stage.

The next pass should route the clock trunk and spine on M6 and M7 with a
non-default rule, keep the clock buffers out of the bank channel, turn on
repair_design at global route, and repair hold at FF in a session with the
fast corner alone.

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
| `make ci` | the CI checks: lock, design, bench, mutants and coverage at both levels, the phase and four-state simulations, the partition flow through global placement with its checks, the floorplan check, and `signoff run --early` at both levels (about 20 minutes) |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` in full on the partition and then the top, with the own checks beside them (hours, outside CI); a level's verdict is kept when nothing its run reads has changed; `RECORD=1` renews `runs/signoff.csv` |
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
integration notes (`integration.rst`) and the review table
(`design_review.rst`). Run records are in `runs/`.

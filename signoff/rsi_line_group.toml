include = "signoff/rsi_line_group.limits.toml"
design = "designs/rsi_line_group.json"

[files]
synth = "build/rsi_line_group/results/asap7/rsi_line_group/base/1_2_yosys.v"
odb = "build/rsi_line_group/results/asap7/rsi_line_group/base/6_final.odb"
gds = "build/rsi_line_group/results/asap7/rsi_line_group/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsi_line_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsi_line_group.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# Port budgets from the top's paths (RSI block specification, section
# Partition port budgets)
[[timing.port]]
name = "qb_*"
modes = ["func"]
input_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cr_valid"
modes = ["func"]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "map_ready"
modes = ["func"]
input_ns = [0.0, 2.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "map_*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "align_in"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Clock pins carry the locked driver and load in every mode
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan outputs in functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Functional pins in shift mode, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Unread queue bus marker
[[allow]]
what = "unread_input"
names = ["qb_last"]
reason = "the staging buffer ends a DTU from its line's configuration, so the queue bus's last-beat marker is not read (RSI unit connections, stage buffer)"

# Clock domain crossings between clk_ring and the core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.drained_core", "u_ring.enable", "u_ring.line_active"]
reason = "line enables into clk_core and line status back to clk_ring pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_partition.ring_q", "u_ring.g_partition.ring_n", "u_ring.g_partition.ring_depth", "u_ring.g_partition.ring_branches"]
to = ["u_ring.cfg_q", "u_ring.cfg_n", "u_ring.cfg_il_depth", "u_ring.cfg_il_branches"]
reason = "a line's configuration is copied into clk_core only while its synchronized enable is high and the line is drained and inactive, and the ring node ignores writes to it while the line is active (RSI block interface, sections Enabling and reconfiguring a line, and the collision table)"

[[crossing]]
scheme = "other"
from = ["u_ring.g_partition.ring_depth"]
to = ["scan_out"]
reason = "the last scan chain ends on clk_ring flops, and scan_out carries the chain only in shift mode, where every flop runs on scan_clk; in functional mode scan_out is a false path"

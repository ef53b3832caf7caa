# rsi_top functional constraints
# Times in ps, capacitances in fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]

# clk_div2 and clk_div4
# The division gate is an ICG that passes one whole clk_core pulse in two,
# so the waveform keeps the 500 ps high time of clk_core.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -hierarchical *u_div2_gate*/GCLK]
# The clk_div4 gate passes one clk_core pulse in four.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -hierarchical *u_div4_gate*/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]

set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode
# Both test inputs are held low in functional operation, which also sets
# the root muxes to clk_core and clk_ring.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The scan inputs are held low in functional operation as well.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Framer, clk_div2
set framer [get_ports {fr_valid fr_data[*] fr_line[*] fr_sop fr_eop}]
set_input_delay {*}[at_mean_arrival clk_div2] -max 900 $framer
set_input_delay {*}[at_mean_arrival clk_div2] -min 0 $framer
set_output_delay {*}[at_mean_arrival clk_div2] -max 900 [get_ports fr_ready]
set_output_delay {*}[at_mean_arrival clk_div2] -min 0 [get_ports fr_ready]

# RRC, clk_div4
set rrc [get_ports {rrc_valid rrc_data[*]}]
set_input_delay {*}[at_mean_arrival clk_div4] -max 1600 $rrc
set_input_delay {*}[at_mean_arrival clk_div4] -min 0 $rrc

# Mapper streams, clk_div4
set mapper [get_ports {map*_valid map*_data[*] map*_line[*] map*_sop}]
set_output_delay {*}[at_mean_arrival clk_div4] -max 2000 $mapper
set_output_delay {*}[at_mean_arrival clk_div4] -min 0 $mapper
set_input_delay {*}[at_mean_arrival clk_div4] -max 2000 [get_ports map*_ready]
set_input_delay {*}[at_mean_arrival clk_div4] -min 0 [get_ports map*_ready]

# Mapper streams through the partitions
# The partition's timing model launches map_* and captures map_ready on its
# clk_core pin, so without these exceptions the paths would get one clk_core
# period. Flat timing, with ::rsi_flat set, reads the partition's own
# clk_div4 registers and needs none of them.
if {![info exists ::rsi_flat] || !$::rsi_flat} {
  set partition_mapper [get_pins {u_group*/map_valid u_group*/map_sop u_group*/map_line[*] u_group*/map_data[*]}]
  # The partition's map registers launch only on its own clk_div4 edges, which
  # the alignment and reset pipelines keep in phase with the top's clk_div4
  # (RSI block specification, sections Alignment and Resets), so the launch
  # moves back to the clk_div4 edge, three clk_core periods earlier.
  set_multicycle_path -setup -start 4 -through $partition_mapper
  # The partition's map registers launch only on its own clk_div4 edges, which
  # stay in phase with the top's clk_div4 (sections Alignment and Resets), so
  # the hold check returns to the clk_div4 edge of the launch.
  set_multicycle_path -hold -start 3 -through $partition_mapper
  # The partition's map_ready register captures only on its own clk_div4 edges,
  # which the alignment and reset pipelines keep in phase with the top's
  # clk_div4 (sections Alignment and Resets), so the capture moves on to the
  # next clk_div4 edge, three clk_core periods later.
  set_multicycle_path -setup -end 4 -from [get_ports map*_ready] -to [get_pins u_group*/map_ready]
  # The map_ready register captures only on clk_div4 edges in phase with the
  # top's clk_div4 (sections Alignment and Resets), so the hold check returns
  # to the clk_div4 edge of the launch.
  set_multicycle_path -hold -end 3 -from [get_ports map*_ready] -to [get_pins u_group*/map_ready]
}

# Alignment, clk_core
set_input_delay {*}[at_mean_arrival clk_core] -max 450 [get_ports align]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports align]

# Register ring, clk_ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}[at_mean_arrival clk_ring] -max 4000 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_ring] -max 4000 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_outputs

# Asynchronous resets
set resets [get_ports {rst_core_n rst_ring_n}]
# Both resets are asynchronous and enter through reset synchronizers, so
# their assertion is bounded by delay alone.
set_max_delay 2000 -ignore_clock_latency -from $resets
# An asynchronous input has no hold relation.
set_false_path -hold -from $resets

# Ring crossings
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
# clk_ring is asynchronous to the core clocks. Every crossing ends in a
# two-flop synchronizer or on configuration held stable by the enable
# handshake, so it is bounded by delay alone.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
# Status and counters cross back through synchronizers in the same way.
set_max_delay 2000 -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]

# Gray-coded counters to clk_ring
# These name cells, so they take precedence over the 2000 ps bound above.
set count_sync [get_cells {u_ring.g_top.u_count_sync.stage1_q*}]
# framing_gray can change in every clk_core period, so each of its bits must
# reach the synchronizer within 800 ps, or one clk_ring edge could sample bits
# of two counts. That leaves 200 ps of the period for clock skew.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_ring.g_top.framing_gray*}] -to $count_sync
# unmatched_gray can change in every clk_div2 period, so its bound is 1600 ps
# and leaves 400 ps for clock skew.
set_max_delay 1600 -ignore_clock_latency -from [get_cells {u_ring.g_top.unmatched_gray*}] -to $count_sync

# Scan outputs
set_output_delay -clock clk_core 0 [get_ports {scan_out[*]}]
# A scan output carries no functional data while scan_en is low, so it has
# no functional timing.
set_false_path -to [get_ports {scan_out[*]}]

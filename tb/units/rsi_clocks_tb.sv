// Clocks unit testbench
`timescale 1ns/1ps

module rsi_clocks_tb;

  localparam int MAX_CYCLES = 4096;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic align = 1'b0;

  logic top_clk_core_root;
  logic top_clk_ring_root;
  logic top_clk_div2;
  logic top_clk_div4;
  logic top_core_rst;
  logic top_ring_rst;
  logic top_div2_tick;
  logic top_div4_tick;
  logic top_ports_open;
  logic part_rst_core_n;
  logic part_rst_ring_n;
  logic part_align;

  logic group_clk_core_root;
  logic group_clk_ring_root;
  logic group_clk_div2;
  logic group_clk_div4;
  logic group_core_rst;
  logic group_ring_rst;
  logic group_div2_tick;
  logic group_div4_tick;
  logic group_ports_open;
  logic group_unused_rst_core_n;
  logic group_unused_rst_ring_n;
  logic group_unused_align;

  always #0.5 clk_core = ~clk_core;
  always #5.0 clk_ring = ~clk_ring;
  always #5.0 scan_clk = ~scan_clk;

  // Top and one partition, wired as at the top
  rsi_clocks #(.TOP(1'b1)) u_top (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .align_in(align),
    .clk_core_root(top_clk_core_root),
    .clk_ring_root(top_clk_ring_root),
    .clk_div2(top_clk_div2),
    .clk_div4(top_clk_div4),
    .core_rst(top_core_rst),
    .ring_rst(top_ring_rst),
    .div2_tick(top_div2_tick),
    .div4_tick(top_div4_tick),
    .ports_open(top_ports_open),
    .part_rst_core_n(part_rst_core_n),
    .part_rst_ring_n(part_rst_ring_n),
    .part_align(part_align)
  );

  rsi_clocks #(.TOP(1'b0)) u_group (
    .clk_core(top_clk_core_root),
    .clk_ring(top_clk_ring_root),
    .scan_clk(1'b0),
    .test_mode(test_mode),
    .rst_core_n(part_rst_core_n),
    .rst_ring_n(part_rst_ring_n),
    .align_in(part_align),
    .clk_core_root(group_clk_core_root),
    .clk_ring_root(group_clk_ring_root),
    .clk_div2(group_clk_div2),
    .clk_div4(group_clk_div4),
    .core_rst(group_core_rst),
    .ring_rst(group_ring_rst),
    .div2_tick(group_div2_tick),
    .div4_tick(group_div4_tick),
    .ports_open(group_ports_open),
    .part_rst_core_n(group_unused_rst_core_n),
    .part_rst_ring_n(group_unused_rst_ring_n),
    .part_align(group_unused_align)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Count clk_core edges; align driven before edge k arrives at the counter in the cycle after edge k+3
  int cycle = 0;
  bit arrival [MAX_CYCLES + 8];
  bit functional = 1'b1;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Drive at the falling edge, once the cycle count and the reference have moved on
  task automatic wait_cycle(input int index);
    while (cycle < index) begin
      @(negedge clk_core);
    end
  endtask

  task automatic pulse_align(input int port_edge);
    if (cycle >= port_edge) fail("align requested too late");
    wait_cycle(port_edge - 1);
    align = 1'b1;
    arrival[port_edge + 3] = 1'b1;
    @(negedge clk_core);
    align = 1'b0;
  endtask

  // Measure spacing on the gated clocks themselves
  realtime last_edge [4] = '{-100.0, -100.0, -100.0, -100.0};
  realtime min_spacing [4] = '{100.0, 100.0, 100.0, 100.0};
  int edge_count [4] = '{0, 0, 0, 0};

  task automatic record_edge(input int index, input realtime minimum);
    realtime spacing;
    spacing = $realtime - last_edge[index];
    if (functional && spacing < min_spacing[index]) begin
      min_spacing[index] = spacing;
    end
    if (functional && spacing < minimum - 0.001) begin
      fail($sformatf("divided clock %0d edges %0.3f ns apart", index, spacing));
    end
    last_edge[index] = $realtime;
    edge_count[index]++;
  endtask

  always @(posedge top_clk_div2) record_edge(0, 2.0);
  always @(posedge group_clk_div2) record_edge(1, 2.0);
  always @(posedge top_clk_div4) record_edge(2, 4.0);
  always @(posedge group_clk_div4) record_edge(3, 4.0);

  // Reference counter, stepped once per clk_core cycle
  bit model_valid = 1'b0;
  int model_count = 0;
  int model_hold = 0;
  bit model_open = 1'b0;
  bit previous_rst = 1'b0;
  bit expect_div2 = 1'b0;
  bit expect_div4 = 1'b0;
  int taken_cycle = -100;
  int reset_start = -100;
  int reset_end = -100;
  int aligns_taken [4] = '{0, 0, 0, 0};
  int resets_at [4] = '{0, 0, 0, 0};
  int aligns_ignored = 0;
  int reset_div4_edges = 0;

  always @(posedge clk_core) begin
    int index;
    #0.25;
    index = cycle;
    if (functional) begin

      // Both levels agree in every cycle
      if (top_core_rst !== group_core_rst) fail("core_rst differs between levels");
      if (top_clk_div2 !== group_clk_div2) fail("clk_div2 edge differs between levels");
      if (top_clk_div4 !== group_clk_div4) fail("clk_div4 edge differs between levels");
      if (top_div2_tick !== group_div2_tick) fail("div2_tick differs between levels");
      if (top_div4_tick !== group_div4_tick) fail("div4_tick differs between levels");
      if (top_ports_open !== group_ports_open) fail("ports_open differs between levels");

      // Load 0 in the last reset cycle, as the counter does
      if (!top_core_rst && previous_rst) begin
        model_count = 0;
      end

      // Edges and ports against the reference
      if (model_valid) begin
        if (top_clk_div2 !== expect_div2) fail($sformatf("clk_div2 edge %0b, expected %0b", top_clk_div2, expect_div2));
        if (top_clk_div4 !== expect_div4) fail($sformatf("clk_div4 edge %0b, expected %0b", top_clk_div4, expect_div4));
        if (top_ports_open !== model_open) fail($sformatf("ports_open %0b, expected %0b", top_ports_open, model_open));
      end

      // Ticks announce the edge that ends their cycle
      expect_div2 = top_div2_tick;
      expect_div4 = top_div4_tick;
      if (model_valid) begin
        if (top_div2_tick !== (model_count % 2 == 1 && model_hold == 0)) fail("div2_tick against the reference");
        if (top_div4_tick !== (model_count == 3 && model_hold == 0)) fail("div4_tick against the reference");
      end

      // Phase after an align: count 0 in the arrival cycle once any hold is over
      if (index > taken_cycle + 4 && index < taken_cycle + 40 && taken_cycle > reset_start) begin
        if (top_div4_tick !== ((index - taken_cycle) % 4 == 3)) fail("divided clocks out of phase after align");
      end

      // Count 0 in the cycle after the first reset cycle
      if (top_core_rst && index > reset_start + 1 && index < reset_start + 12) begin
        if (top_div4_tick !== ((index - reset_start) % 4 == 0)) fail("counter not loaded at reset");
        if (top_clk_div4 === 1'b1) reset_div4_edges++;
      end

      // Step the reference
      if (!top_core_rst && previous_rst) begin
        reset_end = index;
      end
      if (top_core_rst && !previous_rst) begin
        if (model_valid) resets_at[model_count]++;
        model_valid = 1'b1;
        reset_start = index;
        model_count = 0;
        model_hold = 0;
        model_open = 1'b0;
      end else if (top_core_rst) begin
        model_count = (model_count + 1) % 4;
        model_hold = 0;
        model_open = 1'b0;
        if (arrival[index]) aligns_ignored++;
      end else if (model_hold != 0) begin
        model_hold--;
        if (model_hold == 0) model_open = 1'b1;
        if (arrival[index]) aligns_ignored++;
      end else if (arrival[index]) begin
        aligns_taken[model_count]++;
        taken_cycle = index;
        model_hold = model_count;
        if (model_count == 0) model_open = 1'b1;
        model_count = (model_count + 1) % 4;
      end else begin
        model_count = (model_count + 1) % 4;
      end
      previous_rst = top_core_rst;
    end
  end

  // Core reset: check its latency at each level
  task automatic core_reset(input int length);
    int asserted;
    int released;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    asserted = cycle + 1;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
    released = cycle + 1;
    wait_cycle(released + 8);
    if (reset_start != asserted + 2) fail($sformatf("core_rst rose at %0d, expected %0d", reset_start, asserted + 2));
    if (reset_end != released + 4) fail($sformatf("core_rst fell at %0d, expected %0d", reset_end, released + 4));
    $display("core reset %0d cycles: core_rst at both levels from cycle %0d to %0d", length, reset_start, reset_end);
  endtask

  // Ring reset: both levels rise and fall on the same ring edges
  int ring_edge = 0;
  int ring_rst_rise = -1;
  int ring_rst_fall = -1;

  always @(posedge clk_ring) begin
    #0.25;
    if (functional) begin
      ring_edge++;
      if (top_ring_rst !== group_ring_rst) fail("ring_rst differs between levels");
      if (top_ring_rst && ring_rst_rise < 0) ring_rst_rise = ring_edge;
      if (!top_ring_rst && ring_rst_rise >= 0 && ring_rst_fall < 0) ring_rst_fall = ring_edge;
    end
  end

  task automatic ring_reset(input int length);
    int asserted;
    @(negedge clk_ring);
    ring_rst_rise = -1;
    ring_rst_fall = -1;
    rst_ring_n = 1'b0;
    asserted = ring_edge + 1;
    repeat (length) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    #1;
    if (ring_rst_rise != asserted + 2) fail($sformatf("ring_rst rose at ring edge %0d, expected %0d", ring_rst_rise, asserted + 2));
    if (ring_rst_fall != asserted + length + 4) fail($sformatf("ring_rst fell at ring edge %0d, expected %0d", ring_rst_fall, asserted + length + 4));
    $display("ring reset %0d cycles: ring_rst from ring edge %0d to %0d", length, ring_rst_rise, ring_rst_fall);
  endtask

  // Align so that the counter reads the given count when the pulse arrives
  task automatic align_with_count(input int count, input int second_after = 0);
    int port_edge;
    int arrive_at;
    arrive_at = cycle + 6;
    while ((model_count + (arrive_at - cycle) - 1) % 4 != count) begin
      arrive_at++;
    end
    port_edge = arrive_at - 3;
    pulse_align(port_edge);
    if (second_after > 0) pulse_align(port_edge + second_after);
    wait_cycle(arrive_at + 12);
  endtask

  // Shift mode: every clock follows scan_clk and the synchronizers are bypassed
  int root_edges = 0;

  always @(posedge top_clk_core_root) root_edges++;

  task automatic shift_mode_check();
    int root_before;
    int divided_before;
    functional = 1'b0;
    test_mode = 1'b1;
    @(posedge scan_clk);
    #1;
    root_before = root_edges;
    divided_before = edge_count[0] + edge_count[1] + edge_count[2] + edge_count[3];
    #60;
    if (root_edges - root_before != 6) fail($sformatf("clk_core_root gave %0d edges in 6 scan_clk cycles", root_edges - root_before));
    if (edge_count[0] + edge_count[1] + edge_count[2] + edge_count[3] - divided_before != 24) fail("divided clocks do not follow scan_clk in shift mode");
    if (top_clk_ring_root !== scan_clk || group_clk_ring_root !== scan_clk) fail("clk_ring_root does not follow scan_clk");

    // The reset pipeline runs on scan_clk without the synchronizer
    rst_core_n = 1'b0;
    repeat (2) @(posedge scan_clk);
    #1;
    if (top_core_rst !== 1'b0) fail("shift-mode reset arrived early");
    @(posedge scan_clk);
    #1;
    if (top_core_rst !== 1'b1 || group_core_rst !== 1'b1) fail("shift-mode reset did not bypass the synchronizer");
    rst_ring_n = 1'b0;
    repeat (3) @(posedge scan_clk);
    #1;
    if (top_ring_rst !== 1'b1 || group_ring_rst !== 1'b1) fail("shift-mode ring reset did not bypass the synchronizer");
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (3) @(posedge scan_clk);
    #1;
    if (top_core_rst !== 1'b0 || top_ring_rst !== 1'b0) fail("shift-mode reset did not release");
    $display("shift mode: clocks and resets follow scan_clk");
  endtask

  initial begin
    #20us;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    // Let the power-up reset from the zeroed pipelines pass first
    wait_cycle(100);
    $display("core and ring reset");
    fork
      core_reset(16);
      ring_reset(8);
    join
    if (reset_div4_edges < 2) fail($sformatf("only %0d clk_div4 edges during reset", reset_div4_edges));
    wait_cycle(cycle + 20);
    if (top_ports_open) fail("ports open without an align pulse");

    $display("align in phase and out of phase");
    for (int round = 0; round < 2; round++) begin
      for (int count = 0; count < 4; count++) begin
        align_with_count((count + round) % 4);
        if (!top_ports_open) fail("ports closed after align");
      end
    end

    $display("second align while holding");
    align_with_count(3, 2);
    align_with_count(2, 1);

    $display("reset mid-count, align during reset");
    fork
      core_reset(16);
      begin
        wait_cycle(cycle + 8);
        pulse_align(cycle + 2);
      end
    join
    wait_cycle(cycle + 10);
    if (top_ports_open) fail("align during reset opened the ports");
    align_with_count(2);
    if (!top_ports_open) fail("ports closed after align");

    $display("reset at each count");
    for (int count = 0; count < 4; count++) begin
      while (model_count != count) @(negedge clk_core);
      core_reset(16);
      align_with_count(count);
    end

    $display("ring reset alone");
    ring_reset(8);
    if (!top_ports_open) fail("ring reset closed the core ports");

    shift_mode_check();

    for (int count = 0; count < 4; count++) begin
      if (aligns_taken[count] == 0) fail($sformatf("no align taken with count %0d", count));
    end
    if (aligns_ignored < 3) fail("aligns during hold or reset were not exercised");
    for (int count = 0; count < 4; count++) begin
      if (resets_at[count] == 0) fail($sformatf("no reset arrived with count %0d", count));
    end
    $display("aligns taken by count: %0d %0d %0d %0d, ignored: %0d", aligns_taken[0], aligns_taken[1], aligns_taken[2], aligns_taken[3], aligns_ignored);
    $display("resets by count: %0d %0d %0d %0d", resets_at[0], resets_at[1], resets_at[2], resets_at[3]);
    $display("clk_div2 edges %0d, closest %0.3f ns; clk_div4 edges %0d, closest %0.3f ns", edge_count[0], min_spacing[0], edge_count[2], min_spacing[2]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

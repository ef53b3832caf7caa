`timescale 1ns / 1ps
// Four-state reset and divider phase testbench
module rsi_xprop_tb;

  parameter bit PARTITION_LEVEL = 1'b0;

  localparam int DIVIDERS = PARTITION_LEVEL ? 1 : 5;
  localparam int STREAMS = PARTITION_LEVEL ? 1 : 4;

  // The pulse passes four clk_core registers at the top and two in a partition
  // before it reaches the counters, so the bench counts the driving cycle as
  // 0 at the top and as 2 at a partition.
  localparam int PULSE_COUNT = PARTITION_LEVEL ? 2 : 0;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // A reset ends at the units this many cycles of its clock after the pin rises
  localparam int RESET_STAGES = PARTITION_LEVEL ? 2 : 5;
  localparam int SETTLE_CYCLES = 12;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial forever #0.5 clk_core = ~clk_core;

  initial begin
    #3.37;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // Inputs, unknown wherever the port ignores them
  logic        cold_start;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        align = 1'b0;
  logic        fr_valid = 1'b0;
  logic [15:0] fr_data = 'x;
  logic [3:0]  fr_line = 'x;
  logic        fr_sop = 1'bx;
  logic        fr_eop = 1'bx;
  logic        rrc_valid = 1'b0;
  logic [15:0] rrc_data = 'x;
  logic        qb_valid = 1'b0;
  logic [63:0] qb_data = 'x;
  logic [1:0]  qb_line = 'x;
  logic        qb_first = 1'bx;
  logic        qb_last = 1'bx;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;

  // Outputs
  wire             fr_ready;
  wire             cr_valid;
  wire [3:0]       map_valid;
  wire [3:0]       map_sop;
  wire [3:0][1:0]  map_line;
  wire [3:0][15:0] map_data;
  wire             ring_out_valid;
  wire [15:0]      ring_out_data;
  wire [19:0]      scan_out;

  // Division gate outputs, the top's first
  wire [DIVIDERS-1:0] div2;
  wire [DIVIDERS-1:0] div4;

  // Queue bus beats into the partitions, or credits out of one
  wire [3:0] bus_valid;

  if (PARTITION_LEVEL) begin : g_level
    rsi_line_group dut (
      .clk_core(clk_core),
      .clk_ring(clk_ring),
      .align_in(align),
      .rst_core_n(rst_core_n),
      .rst_ring_n(rst_ring_n),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(4'bx),
      .scan_out(scan_out[3:0]),
      .qb_valid(qb_valid),
      .qb_data(qb_data),
      .qb_line(qb_line),
      .qb_first(qb_first),
      .qb_last(qb_last),
      .cr_valid(cr_valid),
      .map_valid(map_valid[0]),
      .map_ready(1'b1),
      .map_data(map_data[0]),
      .map_line(map_line[0]),
      .map_sop(map_sop[0]),
      .ring_in_valid(ring_in_valid),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data(ring_out_data)
    );

    assign div2 = dut.u_clocks.u_div2_gate.gated_clk;
    assign div4 = dut.u_clocks.u_div4_gate.gated_clk;
    assign bus_valid = {3'd0, cr_valid};
    assign fr_ready = 1'b0;
    assign scan_out[19:4] = '0;
    assign map_valid[3:1] = '0;
    assign map_sop[3:1] = '0;
    assign map_line[3:1] = '0;
    assign map_data[3:1] = '0;

    // Registers and SRAM words start unknown
    initial begin
      #0.2;
      check($isunknown(dut.u_clocks.count), "phase counter known before the first edge");
      check($isunknown(dut.u_il0.u_sram.u_sram.memory[255]), "interleaver SRAM word known before any write");
    end
  end else begin : g_level
    rsi_top dut (
      .clk_core(clk_core),
      .clk_ring(clk_ring),
      .scan_clk(1'b0),
      .rst_core_n(rst_core_n),
      .rst_ring_n(rst_ring_n),
      .align(align),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(20'bx),
      .scan_out(scan_out),
      .fr_valid(fr_valid),
      .fr_ready(fr_ready),
      .fr_data(fr_data),
      .fr_line(fr_line),
      .fr_sop(fr_sop),
      .fr_eop(fr_eop),
      .rrc_valid(rrc_valid),
      .rrc_data(rrc_data),
      .map0_valid(map_valid[0]),
      .map0_ready(1'b1),
      .map0_data(map_data[0]),
      .map0_line(map_line[0]),
      .map0_sop(map_sop[0]),
      .map1_valid(map_valid[1]),
      .map1_ready(1'b1),
      .map1_data(map_data[1]),
      .map1_line(map_line[1]),
      .map1_sop(map_sop[1]),
      .map2_valid(map_valid[2]),
      .map2_ready(1'b1),
      .map2_data(map_data[2]),
      .map2_line(map_line[2]),
      .map2_sop(map_sop[2]),
      .map3_valid(map_valid[3]),
      .map3_ready(1'b1),
      .map3_data(map_data[3]),
      .map3_line(map_line[3]),
      .map3_sop(map_sop[3]),
      .ring_in_valid(ring_in_valid),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data(ring_out_data)
    );

    assign div2 = {dut.u_group3.u_clocks.u_div2_gate.gated_clk,
                   dut.u_group2.u_clocks.u_div2_gate.gated_clk,
                   dut.u_group1.u_clocks.u_div2_gate.gated_clk,
                   dut.u_group0.u_clocks.u_div2_gate.gated_clk,
                   dut.u_clocks.u_div2_gate.gated_clk};
    assign div4 = {dut.u_group3.u_clocks.u_div4_gate.gated_clk,
                   dut.u_group2.u_clocks.u_div4_gate.gated_clk,
                   dut.u_group1.u_clocks.u_div4_gate.gated_clk,
                   dut.u_group0.u_clocks.u_div4_gate.gated_clk,
                   dut.u_clocks.u_div4_gate.gated_clk};
    assign bus_valid = {dut.u_group3.qb_valid,
                        dut.u_group2.qb_valid,
                        dut.u_group1.qb_valid,
                        dut.u_group0.qb_valid};
    assign cr_valid = 1'b0;

    // Registers and SRAM words start unknown
    initial begin
      #0.2;
      check($isunknown(dut.u_clocks.count), "phase counter known before the first edge");
      check($isunknown(dut.u_bank0.u_sram.memory[255]), "queue bank word known before any write");
      check($isunknown(dut.u_group0.u_il0.u_sram.u_sram.memory[255]), "interleaver SRAM word known before any write");
    end
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // Count a check, and print each kind of failure once
  string reported [$];

  function automatic bit pass(input bit condition);
    if (condition) passed++;
    else failed++;
    return condition;
  endfunction

  function automatic void report(input string message);
    foreach (reported[i]) begin
      if (reported[i] == message) return;
    end
    reported.push_back(message);
    if (reported.size() <= 40) $display("[%0.1f ns] FAIL %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!pass(condition)) report(message);
  endfunction

  function automatic bit known(input logic [63:0] value);
    return pass(!$isunknown(value));
  endfunction

  // Checks start once each reset has ended at the units
  bit core_checked = 0;
  bit ring_checked = 0;

  // Control outputs in every clk_core cycle, qualified outputs while valid
  always @(negedge clk_core) begin
    if (core_checked) begin
      if (!known(scan_out)) report("scan_out unknown");
      if (PARTITION_LEVEL && !known(cr_valid)) report("cr_valid unknown");
      if (!PARTITION_LEVEL && !known(fr_ready)) report("fr_ready unknown");
      for (int k = 0; k < STREAMS; k++) begin
        if (!known(map_valid[k])) report($sformatf("map%0d_valid unknown", k));
        if (map_valid[k] === 1'b1) begin
          if (!known(map_sop[k])) report($sformatf("map%0d_sop unknown while valid", k));
          if (!known(map_line[k])) report($sformatf("map%0d_line unknown while valid", k));
          if (!known(map_data[k])) report($sformatf("map%0d_data unknown while valid", k));
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      if (!known(ring_out_valid)) report("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && !known(ring_out_data)) report("ring_out_data unknown while valid");
    end
  end

  // Sample the division gates a quarter cycle after each clk_core edge
  logic [DIVIDERS-1:0] div2_sample;
  logic [DIVIDERS-1:0] div4_sample;

  always @(posedge clk_core) begin
    #0.25;
    div2_sample = div2;
    div4_sample = div4;
  end

  // Bench phase: count of the cycle that ended with the last clk_core edge
  longint cycle = 0;
  int phase = 0;
  bit phase_known = 0;
  longint settle_until = 0;
  bit pulse_request = 0;
  longint last_div2 = -1;
  longint last_div4 = -1;
  int reset_phase_cycles = 0;
  int pulse_phase_cycles = 0;
  int map_words [0:3];
  int bus_beats = 0;
  event judged;

  // Judge the divided edges of each clk_core edge half a cycle later
  always @(negedge clk_core) begin
    bit steady;
    cycle++;
    steady = cycle > settle_until;

    if (core_checked) begin
      for (int i = 0; i < DIVIDERS; i++) begin
        if (!known(div2_sample[i])) report($sformatf("clk_div2 of divider %0d unknown", i));
        if (!known(div4_sample[i])) report($sformatf("clk_div4 of divider %0d unknown", i));
      end

      // Every level in phase with the top
      for (int i = 1; i < DIVIDERS; i++) begin
        if (!pass(div2_sample[i] === div2_sample[0])) report($sformatf("clk_div2 of divider %0d out of phase with the top", i));
        if (!pass(div4_sample[i] === div4_sample[0])) report($sformatf("clk_div4 of divider %0d out of phase with the top", i));
      end

      // Divided edges never closer than their period
      if (div2_sample[0] === 1'b1) begin
        if (last_div2 >= 0 && !pass(cycle - last_div2 >= 2)) report($sformatf("clk_div2 edges %0d cycles apart", cycle - last_div2));
        last_div2 = cycle;
      end
      if (div4_sample[0] === 1'b1) begin
        if (last_div4 >= 0 && !pass(cycle - last_div4 >= 4)) report($sformatf("clk_div4 edges %0d cycles apart", cycle - last_div4));
        last_div4 = cycle;
      end

      // Edges on the bench phase once a pulse has settled
      if (phase_known && steady) begin
        for (int i = 0; i < DIVIDERS; i++) begin
          if (!pass(div2_sample[i] === phase[0])) report($sformatf("clk_div2 of divider %0d off the bench phase at count %0d", i, phase));
          if (!pass(div4_sample[i] === (phase == 3))) report($sformatf("clk_div4 of divider %0d off the bench phase at count %0d", i, phase));
        end
        pulse_phase_cycles++;
      end else if (!phase_known) begin
        reset_phase_cycles++;
      end
    end

    // Count of the cycle that begins now, and the pulse if one is due
    phase = (phase + 1) % 4;
    align = 1'b0;
    if (pulse_request) begin
      align = 1'b1;
      phase = PULSE_COUNT;
      phase_known = 1;
      pulse_request = 0;
      settle_until = cycle + SETTLE_CYCLES;
    end

    // Count the words that move at the divided edges ending this cycle
    if (phase_known && steady && phase == 3) begin
      for (int k = 0; k < STREAMS; k++) begin
        if (map_valid[k] === 1'b1) map_words[k]++;
      end
    end
    if (phase_known && steady && phase[0]) begin
      for (int k = 0; k < 4; k++) begin
        if (bus_valid[k] === 1'b1) bus_beats++;
      end
    end

    drive_framer();
    drive_rrc();
    drive_queue_bus();
    -> judged;

    // Stop a run that has plainly failed, to keep it short
    if (failed >= 2000) begin
      note("stopping after 2000 failed checks");
      finish();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(judged);
  endtask

  // Pulse so that it finds the counters at the given count, once the phase is known
  task automatic pulse_at(input int count);
    @(judged);
    if (phase_known) begin
      while ((phase + 1) % 4 != (count + PULSE_COUNT) % 4) @(judged);
    end
    if (phase_known) note($sformatf("alignment pulse, counters at %0d", count));
    else note("alignment pulse");
    pulse_request = 1;
    @(judged);
  endtask

  // Core reset at its minimum length, driven between clk_core edges
  task automatic core_reset();
    @(judged);
    rst_core_n = 1'b0;
    phase_known = 0;
    settle_until = cycle + SETTLE_CYCLES;
    last_div2 = -1;
    last_div4 = -1;
    reset_phase_cycles = 0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    note("core reset released");
    wait_cycles(RESET_STAGES);
    core_checked = 1;
  endtask

  task automatic ring_reset();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    note("ring reset released");
    repeat (RESET_STAGES) @(negedge clk_ring);
    ring_checked = 1;
  endtask

  // Framer words: {sop, eop, line, data}
  logic [21:0] framer_word [0:255];
  int framer_count = 0;
  int framer_sent = 0;
  bit framer_fire = 0;

  function automatic void framer_present();
    if (framer_sent < framer_count) begin
      fr_valid = 1'b1;
      {fr_sop, fr_eop, fr_line, fr_data} = framer_word[framer_sent];
      if (!fr_sop) fr_line = 'x;
    end else begin
      fr_valid = 1'b0;
      {fr_sop, fr_eop, fr_line, fr_data} = 'x;
    end
  endfunction

  // Sample half a cycle before each clk_div2 edge, move on half a cycle after it
  function automatic void drive_framer();
    if (!phase_known || PARTITION_LEVEL) return;
    if (phase[0]) begin
      framer_fire = fr_valid === 1'b1 && fr_ready === 1'b1;
    end else begin
      if (framer_fire) framer_sent++;
      framer_fire = 0;
      framer_present();
    end
  endfunction

  // Queue one DTU of Q = 1 with the given message bytes
  task automatic framer_dtu(input int line, input int message_bytes, input int start_value);
    int words;
    words = (message_bytes + 1) / 2;
    for (int w = 0; w < words; w++) begin
      framer_word[framer_count] = {w == 0, w == words - 1, 4'(line), 8'(start_value + 2 * w), 8'(start_value + 2 * w + 1)};
      framer_count++;
    end
  endtask

  // RRC messages, each held for one clk_div4 cycle
  logic [15:0] rrc_message [0:7];
  int rrc_count = 0;
  int rrc_sent = 0;

  function automatic void drive_rrc();
    if (!phase_known || PARTITION_LEVEL) return;
    if (phase == 0) begin
      if (rrc_sent < rrc_count) begin
        rrc_valid = 1'b1;
        rrc_data = rrc_message[rrc_sent];
        rrc_sent++;
      end else begin
        rrc_valid = 1'b0;
        rrc_data = 'x;
      end
    end
  endfunction

  // Queue bus beats of the partition: {first, last, line, data}
  logic [67:0] beat_word [0:63];
  int beat_count = 0;
  int beat_sent = 0;

  function automatic void drive_queue_bus();
    if (!phase_known || !PARTITION_LEVEL) return;
    if (!phase[0]) begin
      if (beat_sent < beat_count) begin
        qb_valid = 1'b1;
        {qb_first, qb_last, qb_line, qb_data} = beat_word[beat_sent];
        beat_sent++;
      end else begin
        qb_valid = 1'b0;
        {qb_first, qb_last, qb_line, qb_data} = 'x;
      end
    end
  endfunction

  // Queue one coded DTU of Q = 1 and N bytes as its beats
  task automatic queue_bus_dtu(input int line, input int n, input int start_value);
    int words;
    logic [7:0] value;
    words = (n + 31) / 32;
    for (int beat = 0; beat < 4 * words; beat++) begin
      beat_word[beat_count] = {beat == 0, beat == 4 * words - 1, 2'(line), 64'd0};
      for (int lane = 0; lane < 8; lane++) begin
        value = 8'(start_value + 8 * beat + lane);

        // Start with SID 1, so the DTU is not taken for an idle one
        if (beat * 8 + lane == 0) value = 8'd1;

        if ((beat % 4) * 8 + lane < n - (beat / 4) * 32) beat_word[beat_count][8 * lane +: 8] = value;
      end
      beat_count++;
    end
  endtask

  // Ring frames, one idle clk_ring cycle between them
  logic [31:0] ring_frame [0:31];
  int ring_count = 0;
  int ring_sent = 0;
  int ring_step = 0;
  int ring_words_out = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) ring_words_out++;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    if (ring_step == 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_frame[ring_sent][15:0];
      ring_sent++;
      ring_step = 2;
    end else if (ring_step == 2) begin
      ring_step = 0;
    end else if (ring_sent < ring_count && rst_ring_n === 1'b1) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_frame[ring_sent][31:16];
      ring_step = 1;
    end
  end

  task automatic ring_write(input int node, input int address, input int value);
    ring_frame[ring_count] = {1'b0, 1'b1, 3'(node), 11'(address), 16'(value)};
    ring_count++;
  endtask

  task automatic ring_wait();
    while (ring_sent < ring_count) @(judged);
    wait_cycles(200);
    check(ring_words_out == 2 * ring_count, $sformatf("%0d ring words out for %0d frames", ring_words_out, ring_count));
  endtask

  function automatic void clear_map_words();
    for (int k = 0; k < 4; k++) map_words[k] = 0;
  endfunction

  task automatic check_streams(input string when);
    for (int k = 0; k < STREAMS; k++) begin
      check(map_words[k] > 0, $sformatf("stream %0d moved no word %s", k, when));
    end
  endtask

  // Lines 0 and 1 get short DTUs and interleavers with memory, lines 2 and 3 the
  // reset configuration, so every stream of the top runs.
  task automatic enable_lines();
    int node;
    int base;
    for (int line = 0; line < 4; line++) begin
      node = PARTITION_LEVEL ? 0 : 1 + line % 4;
      base = PARTITION_LEVEL ? 8 * line : 8 * (line / 4);
      if (line == 0) begin
        ring_write(node, base + 1, 12);
        ring_write(node, base + 3, 2);
      end
      if (line == 1) begin
        ring_write(node, base + 3, 4);
        ring_write(node, base + 4, 2);
      end
      ring_write(node, base, 1);
    end
    if (!PARTITION_LEVEL) begin
      ring_write(0, 1, 12);
      ring_write(0, 2, 2);
      for (int line = 0; line < 4; line++) ring_write(0, 8 * line, 1);
    end
    ring_wait();
    note($sformatf("%0d ring writes answered", ring_count));
  endtask

  // Wait for the expected count of beats or credits, then for any extra ones
  task automatic wait_bus(input int expected, input string what);
    for (int i = 0; i < 2000 && bus_beats < expected; i++) @(judged);
    wait_cycles(100);
    check(bus_beats == expected, $sformatf("%0d %s, expected %0d", bus_beats, what, expected));
    note($sformatf("%0d %s", bus_beats, what));
  endtask

  int reset_cycles_first;

  initial begin
    cold_start = $test$plusargs("cold");
    rst_core_n = cold_start ? 1'b0 : 1'b1;
    rst_ring_n = cold_start ? 1'b0 : 1'b1;
    clear_map_words();
    note($sformatf("%s, %s start", PARTITION_LEVEL ? "rsi_line_group" : "rsi_top", cold_start ? "cold" : "warm"));

    // Start with both resets at their minimum length
    if (!cold_start) wait_cycles(20);
    fork
      core_reset();
      ring_reset();
    join
    wait_cycles(40);
    reset_cycles_first = reset_phase_cycles;

    // Align, then realign from another count
    pulse_at(0);
    wait_cycles(60);
    pulse_at(2);
    wait_cycles(60);

    // Traffic on four lines
    enable_lines();
    clear_map_words();
    if (PARTITION_LEVEL) begin
      queue_bus_dtu(0, 12, 16);
      queue_bus_dtu(1, 255, 64);
      wait_bus(9, "credits returned");
    end else begin
      framer_dtu(0, 10, 16);
      framer_dtu(1, 239, 64);
      wait_bus(36, "queue bus beats");
      check(framer_sent == framer_count, $sformatf("framer took %0d of %0d words", framer_sent, framer_count));

      // Replay the short DTU and release the long one
      rrc_message[0] = {1'b1, 3'd0, 4'd0, 8'd1};
      rrc_message[1] = {1'b0, 3'd0, 4'd1, 8'd1};
      rrc_count = 2;
      note("RRC messages sent");
      wait_bus(40, "queue bus beats with the replay");
    end
    check_streams("with lines enabled");
    note($sformatf("mapper words: %0d %0d %0d %0d", map_words[0], map_words[1], map_words[2], map_words[3]));

    // Core reset with the lines still enabled
    core_reset();
    wait_cycles(30);
    check(reset_phase_cycles >= 8, $sformatf("dividers compared in only %0d cycles after the second reset", reset_phase_cycles));
    pulse_at(3);
    clear_map_words();
    wait_cycles(300);
    check_streams("after the core reset");

    // Ring reset alone
    ring_reset();
    wait_cycles(100);

    check(reset_cycles_first >= 8, $sformatf("dividers compared in only %0d cycles after the first reset", reset_cycles_first));
    check(pulse_phase_cycles >= 400, $sformatf("bench phase checked in only %0d cycles", pulse_phase_cycles));
    note($sformatf("%0d cycles on the bench phase, %0d before the first pulse", pulse_phase_cycles, reset_cycles_first));
    finish();
  end

  initial begin
    #20000;
    check(0, "watchdog");
    finish();
  end

  function automatic void finish();
    $display("xprop: %0d checks passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "unknown or out-of-phase outputs");
    $finish;
  endfunction

endmodule

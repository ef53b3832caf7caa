`timescale 1ns / 1ps
// RSI top-level testbench
module rsi_tb;
  import rsi_ref_model::*;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real watchdog_us = 300.0;
  bit trace = 0;

  // Clocks and static inputs
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic align = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Framer port
  logic fr_valid = 1'b0;
  logic fr_ready;
  logic [15:0] fr_data = '0;
  logic [3:0] fr_line = '0;
  logic fr_sop = 1'b0;
  logic fr_eop = 1'b0;

  // RRC port
  logic rrc_valid = 1'b0;
  logic [15:0] rrc_data = '0;

  // Mapper streams
  logic [3:0] map_valid;
  logic [3:0] map_ready = '0;
  logic [3:0] map_sop;
  logic [15:0] map_data[4];
  logic [1:0] map_line[4];

  // Register ring
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  rsi_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .align(align),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
    .map0_ready(map_ready[0]),
    .map0_data(map_data[0]),
    .map0_line(map_line[0]),
    .map0_sop(map_sop[0]),
    .map1_valid(map_valid[1]),
    .map1_ready(map_ready[1]),
    .map1_data(map_data[1]),
    .map1_line(map_line[1]),
    .map1_sop(map_sop[1]),
    .map2_valid(map_valid[2]),
    .map2_ready(map_ready[2]),
    .map2_data(map_data[2]),
    .map2_line(map_line[2]),
    .map2_sop(map_sop[2]),
    .map3_valid(map_valid[3]),
    .map3_ready(map_ready[3]),
    .map3_data(map_data[3]),
    .map3_line(map_line[3]),
    .map3_sop(map_sop[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace = $test$plusargs("trace");
  endfunction

  initial begin
    read_options();
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start clk_ring off the clk_core grid so that the two stay asynchronous
  initial begin
    #3.37;
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #1.1;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int error_count = 0;
  int check_count = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("[%0.1f ns] %0d checks, no errors", $realtime, check_count);
      $display("BENCH PASS");
    end else begin
      $display("[%0.1f ns] %0d errors", $realtime, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count == 20) begin
      $display("[%0.1f ns] too many errors, stopping", $realtime);
      finish_run();
    end
  endfunction

  // A wait that timed out leaves nothing worth checking after it
  function automatic void fail_now(string message);
    fail(message);
    finish_run();
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  initial begin
    read_options();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Line state: ring-side settings, core copies and the checkers
  // ---------------------------------------------------------------------------

  class stream_line;
    line_setting setting;
    deinterleaver deint;
    bit open;
    longint stream_dtus;
    longint sop_cycles[$];
    int kinds[$];
    int sids[$];
    int idle_count;
    int data_count;

    function new(line_setting setting);
      this.setting = setting.copy();
      deint = new(setting.branches, setting.depth, setting.dtu_bytes());
      open = 1;
    endfunction
  endclass

  line_setting top_ring[16];
  line_setting part_ring[16];
  line_setting top_core[16];
  bit top_enable[16];
  bit part_enable[16];
  line_checker line_check[16];
  stream_line streams[16];
  bit rrc_paced[16];
  int acked[16][int];

  initial begin
    for (int l = 0; l < 16; l++) begin
      top_ring[l] = new();
      part_ring[l] = new();
      top_core[l] = new();
      line_check[l] = new(l);
      streams[l] = null;
      top_enable[l] = 0;
      part_enable[l] = 0;
      rrc_paced[l] = 0;
    end
  end

  function automatic int part_of(int l);
    return l % 4;
  endfunction

  function automatic int local_of(int l);
    return l / 4;
  endfunction

  // Partition line becomes active with the values written at its node
  function automatic void open_stream(int l);
    streams[l] = new(part_ring[l]);
  endfunction

  // Top line becomes active: SIDs restart at 1
  function automatic void open_line(int l);
    top_core[l] = top_ring[l].copy();
    line_check[l].restart();
    acked[l].delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Bench phase of the divided clocks
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  int phase = 0;
  bit phase_valid = 0;
  bit edge_div2 = 0;
  bit edge_div4 = 0;
  longint align_cycle = -1000;
  int previous_phase = 0;
  bit reset_edge_check = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = -1;
  realtime reset_fall_time = 0;
  int align_state = 0;
  int align_target = 0;
  longint align_quiet_start = 0;
  bit quiet = 0;
  bit closed_check = 0;
  longint closed_check_from = 0;
  bit phase_check = 0;
  event cycle_done;

  logic previous_fr_ready;
  logic [3:0] previous_map_valid;
  logic [3:0] previous_map_sop;
  logic [15:0] previous_map_data[4];
  logic [1:0] previous_map_line[4];

  // ---------------------------------------------------------------------------
  // Framer driver
  // ---------------------------------------------------------------------------

  framer_dtu framer_queue[$];
  framer_dtu framer_current;
  int framer_word = 0;
  bit framer_fire = 0;
  bit framer_pending = 0;
  int framer_gap_percent = 0;
  longint framer_pause_until = 0;
  longint framer_pause_started = 0;
  int next_serial = 1;
  longint framer_words_taken = 0;
  longint accept_cycles[$];
  int accept_lines[$];
  int accept_bytes[$];
  longint rrc_sent_count = 0;
  longint accept_rrc[$];
  int framing_expected = 0;
  int framing_uncertain = 0;

  function automatic framer_dtu new_dtu(int l, framing_t framing = FRAME_NORMAL,
                                        int word_limit = 1, int extra_words = 2,
                                        int fill = -1);
    framer_dtu dtu;
    line_setting setting;
    int length;
    dtu = new();
    dtu.serial = next_serial++;
    dtu.line = l;
    setting = top_enable[l] ? top_core[l] : top_ring[l];
    dtu.setting = setting.copy();
    length = setting.message_bytes();
    for (int i = 0; i < length; i++) begin
      byte unsigned value;
      if (fill >= 0) value = byte'(fill);
      else if (i == 1) value = byte'(dtu.serial >> 8);
      else if (i == 2) value = byte'(dtu.serial);
      else value = byte'($urandom());
      if (i == 0) value = byte'($urandom_range(255, 1));
      dtu.offered.push_back(value);
    end
    dtu.frame(framing, word_limit, extra_words);
    dtu.drop_expected = (!top_enable[l] || !setting.within_limits()) && framing != FRAME_STRAY;
    return dtu;
  endfunction

  function automatic framer_dtu queue_dtu(int l, framing_t framing = FRAME_NORMAL,
                                          int word_limit = 1, int extra_words = 2,
                                          int fill = -1);
    framer_dtu dtu;
    dtu = new_dtu(l, framing, word_limit, extra_words, fill);
    framer_queue.push_back(dtu);
    return dtu;
  endfunction

  function automatic void framer_drive_idle();
    fr_valid = 1'b0;
    fr_data = 16'($urandom());
    fr_sop = 1'($urandom());
    fr_eop = 1'($urandom());
    fr_line = 4'($urandom());
  endfunction

  function automatic void framer_present();
    fr_valid = 1'b1;
    fr_data = framer_current.word_data[framer_word];
    fr_sop = framer_current.word_sop[framer_word];
    fr_eop = framer_current.word_eop[framer_word];

    // The line is read on the first word only, so the others carry noise
    fr_line = framer_current.word_sop[framer_word] ? 4'(framer_current.line) : 4'($urandom());
  endfunction

  // Start offering the next DTU of the queue
  function automatic void framer_take_next();
    framer_current = framer_queue.pop_front();
    framer_word = 0;
    framer_current.first_offered_cycle = cycle;
    if (!framer_current.stray && !framer_current.drop_expected) begin
      line_check[framer_current.line].add_expected(framer_current);
    end
  endfunction

  function automatic void framer_accepted(framer_dtu dtu);
    dtu.accepted = 1;
    dtu.last_accepted_cycle = cycle;
    if (dtu.stray) return;
    if (dtu.drop_expected || dtu.framing_error) framing_expected++;
    if (dtu.may_drop) framing_uncertain++;
    accept_cycles.push_back(cycle);
    accept_lines.push_back(dtu.line);
    accept_bytes.push_back(dtu.setting.dtu_bytes());
    accept_rrc.push_back(rrc_sent_count);
  endfunction

  // Called in the cycle after a bench clk_div2 edge
  function automatic void framer_after_edge();
    bit present;
    if (framer_fire) begin
      framer_fire = 0;
      framer_pending = 0;
      framer_words_taken++;
      framer_word++;
      if (framer_word == framer_current.pause_after_word) begin
        framer_pause_until = cycle + framer_current.pause_cycles;
        framer_pause_started = cycle;
      end
      if (framer_word == framer_current.word_data.size()) begin
        framer_accepted(framer_current);
        framer_current = null;
      end
    end

    // Hold a presented word until it is taken; gaps go only between words
    if (framer_pending && framer_current != null && !quiet && cycle >= framer_pause_until) begin
      framer_present();
      return;
    end
    framer_pending = 0;
    present = 0;
    if (!quiet && cycle >= framer_pause_until) begin
      if (framer_current == null && framer_queue.size() > 0) framer_take_next();
      if (framer_current != null) begin
        present = (framer_gap_percent == 0) || ($urandom_range(99) >= framer_gap_percent);
      end
    end
    if (present) begin
      framer_present();
      framer_pending = 1;
    end else begin
      framer_drive_idle();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // RRC driver
  // ---------------------------------------------------------------------------

  logic [15:0] rrc_queue[$];
  bit rrc_presented = 0;
  longint rrc_queued_count = 0;
  int unmatched_min = 0;
  int unmatched_max = 0;

  function automatic void rrc_after_edge();
    if (rrc_presented) begin
      rrc_presented = 0;
      rrc_sent_count++;
      if (trace) note($sformatf("RRC %s line %0d SID %0d", rrc_data[15] ? "NACK" : "ACK",
                                rrc_data[11:8], rrc_data[7:0]));
    end
    if (!quiet && rrc_queue.size() > 0) begin
      rrc_valid = 1'b1;
      rrc_data = rrc_queue.pop_front();
      rrc_presented = 1;
    end else begin
      rrc_valid = 1'b0;
      rrc_data = 16'($urandom());
    end
  endfunction

  // Queue one message with its effect on the unmatched counter: 0 none, 1 one, 2 either
  function automatic void rrc_send(int l, int sid, bit nack, int counted, int reserved = 0);
    rrc_queue.push_back({nack, 3'(reserved), 4'(l), 8'(sid)});
    rrc_queued_count++;
    if (counted == 1) begin
      unmatched_min++;
      unmatched_max++;
    end else if (counted == 2) begin
      unmatched_max++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Mapper receivers and the stream checker
  // ---------------------------------------------------------------------------

  bit map_fire[4];
  logic [15:0] map_word[4];
  bit map_word_sop[4];
  int map_word_line[4];
  int map_ready_percent[4];
  bit map_stall[4];
  bit map_discard = 1;
  bit stream_in_dtu[4];
  int stream_local[4];
  int stream_bytes_left[4];
  longint map_words_taken[4];
  longint map_valid_cycles[4];
  bit stream_used[4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      map_ready_percent[k] = 100;
      map_stall[k] = 0;
      map_fire[k] = 0;
      stream_in_dtu[k] = 0;
      map_words_taken[k] = 0;
      map_valid_cycles[k] = 0;
      stream_used[k] = 0;
    end
  end

  // Lines of the recovered replays, in stream order
  int replay_lines[$];

  function automatic void drain_recovered(int l);
    stream_line s;
    int replays_before;
    byte_list_t dtu;
    bit nonzero;
    s = streams[l];
    while (s.deint.dtu_ready()) begin
      dtu = s.deint.pop_dtu();
      if (dtu[0] == 0) begin
        nonzero = 0;
        foreach (dtu[i]) if (dtu[i] != 0) nonzero = 1;
        check(!nonzero, $sformatf("line %0d stream DTU %0d starts with 0 but is not all zero",
                                  l, s.deint.next_dtu - 1));
        s.kinds.push_back(0);
        s.sids.push_back(0);
        s.idle_count++;
      end else begin
        s.kinds.push_back(1);
        s.sids.push_back(dtu[0]);
        s.data_count++;
        check_count++;
        if (trace) note($sformatf("line %0d data DTU SID %0d at stream position %0d, started in cycle %0d",
                                  l, dtu[0], s.deint.next_dtu - 1, s.sop_cycles[s.deint.next_dtu - 1]));
        replays_before = line_check[l].replay_count;
        if (!line_check[l].data_dtu(dtu, cycle)) fail(line_check[l].error);
        if (line_check[l].replay_count > replays_before) replay_lines.push_back(l);
      end
    end
  endfunction

  function automatic void stream_byte(int l, byte unsigned value);
    if (!streams[l].deint.push(value)) fail($sformatf("line %0d: %s", l, streams[l].deint.error));
  endfunction

  function automatic void mapper_word(int k, logic [15:0] data, bit sop, int local_line);
    int l;
    stream_line s;
    map_words_taken[k]++;
    if (map_discard) return;
    if ($isunknown(data) || $isunknown(local_line)) begin
      fail($sformatf("stream %0d moved a word with unknown bits", k));
      return;
    end
    if (sop) begin
      if (stream_in_dtu[k]) begin
        fail($sformatf("stream %0d: DTU of local line %0d cut with %0d bytes left", k,
                       stream_local[k], stream_bytes_left[k]));
      end
      l = k + 4 * local_line;
      s = streams[l];
      if (s == null || !s.open) begin
        fail($sformatf("stream %0d sends a DTU for local line %0d, which is not enabled", k,
                       local_line));
        stream_in_dtu[k] = 0;
        return;
      end
      stream_in_dtu[k] = 1;
      stream_local[k] = local_line;
      stream_bytes_left[k] = s.setting.dtu_bytes();
      s.sop_cycles.push_back(cycle);
      s.stream_dtus++;
    end else if (!stream_in_dtu[k]) begin
      fail($sformatf("stream %0d moved a word outside a DTU", k));
      return;
    end else if (local_line != stream_local[k]) begin
      fail($sformatf("stream %0d: line changed from %0d to %0d inside a DTU", k,
                     stream_local[k], local_line));
    end
    l = k + 4 * stream_local[k];
    stream_byte(l, data[15:8]);
    stream_bytes_left[k]--;
    if (stream_bytes_left[k] > 0) begin
      stream_byte(l, data[7:0]);
      stream_bytes_left[k]--;
    end else begin
      check(data[7:0] == 0, $sformatf("stream %0d: pad byte of an odd DTU is %02h", k, data[7:0]));
    end
    if (stream_bytes_left[k] == 0) stream_in_dtu[k] = 0;
    drain_recovered(l);
  endfunction

  function automatic void mapper_after_edge();
    for (int k = 0; k < 4; k++) begin
      if (map_fire[k]) begin
        map_fire[k] = 0;
        mapper_word(k, map_word[k], map_word_sop[k], map_word_line[k]);
      end
      if (quiet || map_stall[k]) map_ready[k] = 1'b0;
      else if (map_ready_percent[k] >= 100) map_ready[k] = 1'b1;
      else map_ready[k] = ($urandom_range(99) < map_ready_percent[k]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle process: all port activity on the bench's own divided edges
  // ---------------------------------------------------------------------------

  always @(negedge clk_core) begin
    bit ends_div2;
    bit ends_div4;
    bit free_tick;
    cycle++;
    phase = (phase + 1) % 4;

    // Alignment pulse
    align = 1'b0;
    if (align_state == 1 && edge_div4) begin
      quiet = 1;
      align_quiet_start = cycle;
      align_state = 2;
    end
    if (align_state == 2 && cycle >= align_quiet_start + 2 &&
        (!phase_valid || phase == align_target)) begin
      align = 1'b1;
      phase = 0;
      phase_valid = 1;
      align_cycle = cycle;
      align_state = 3;
      if (rst_core_n) map_discard = 0;
    end else if (align_state == 3 && cycle >= align_cycle + 12 && edge_div4) begin
      quiet = 0;
      align_state = 0;
    end

    // Transfers at the edge that began this cycle
    free_tick = !phase_valid && (cycle % 4 == 0);
    if (edge_div2) framer_after_edge();
    if (edge_div4 || free_tick) begin
      mapper_after_edge();
      rrc_after_edge();
    end

    // Transfers at the edge that ends this cycle
    ends_div2 = phase_valid && phase[0];
    ends_div4 = phase_valid && phase == 3;
    if (ends_div2) framer_fire = fr_valid && (fr_ready === 1'b1);
    if (ends_div4) begin
      for (int k = 0; k < 4; k++) begin
        map_fire[k] = map_ready[k] && (map_valid[k] === 1'b1);
        map_word[k] = map_data[k];
        map_word_sop[k] = map_sop[k];
        map_word_line[k] = map_line[k];
        if (map_valid[k] === 1'b1) map_valid_cycles[k]++;
        if (map_valid[k] === 1'b1 && !stream_used[k]) begin
          fail($sformatf("map%0d_valid high before any line of partition %0d was enabled", k, k));
        end
      end
    end

    // Ports closed from reset until the alignment pulse reaches the counters
    if (closed_check && cycle >= closed_check_from) begin
      if (fr_ready !== 1'b0) fail($sformatf("fr_ready is %b while the ports must be closed",
                                            fr_ready));
      for (int k = 0; k < 4; k++) begin
        if (map_valid[k] !== 1'b0) begin
          fail($sformatf("map%0d_valid is %b while the ports must be closed", k, map_valid[k]));
        end
      end
      check_count++;
      if (align_state == 3 && cycle >= align_cycle + 4) closed_check = 0;
    end

    // Outputs change only after the bench's divided edges
    if (phase_check && phase_valid && cycle > align_cycle + 8) begin
      if ($isunknown(fr_ready)) fail("fr_ready is unknown");
      if (fr_ready !== previous_fr_ready && !edge_div2) begin
        fail("fr_ready changed off the bench clk_div2 edges");
      end
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(map_valid[k])) fail($sformatf("map%0d_valid is unknown", k));
        if ((map_valid[k] !== previous_map_valid[k] || map_sop[k] !== previous_map_sop[k] ||
             map_data[k] !== previous_map_data[k] || map_line[k] !== previous_map_line[k]) &&
            !edge_div4) begin
          fail($sformatf("map%0d outputs changed off the bench clk_div4 edges", k));
        end
      end
      check_count++;
    end

    // Through a core reset the clk_div4 edges follow the block's own counter. It loads 0 in
    // the first cycle of the reset at the units, 3 cycles after the pin falls, and again in the
    // last, 4 cycles after the pin rises, and a clk_div4 edge ends each cycle with count 3.
    if (reset_edge_check && !phase_valid) begin
      longint ended;
      longint first;
      longint last;
      bit on_edge;
      ended = cycle - 1;
      first = reset_fall_cycle + 3;
      last = reset_rise_cycle < 0 ? -1 : reset_rise_cycle + 4;
      if (ended <= first) begin
        on_edge = previous_phase == 3;
      end else if (last < 0 || ended <= last) begin
        on_edge = ended >= first + 4 && (ended - first) % 4 == 0;
      end else begin
        on_edge = ended >= last + 4 && (ended - last) % 4 == 0;
      end
      for (int k = 0; k < 4; k++) begin
        if ((map_valid[k] !== previous_map_valid[k] || map_sop[k] !== previous_map_sop[k] ||
             map_data[k] !== previous_map_data[k] || map_line[k] !== previous_map_line[k]) &&
            !on_edge) begin
          fail($sformatf("map%0d changed off the reset's clk_div4 edges, %0d cycles after rst_core_n fell",
                         k, ended + 1 - reset_fall_cycle));
        end
      end
      check_count++;
    end
    previous_phase = phase;
    previous_fr_ready = fr_ready;
    previous_map_valid = map_valid;
    previous_map_sop = map_sop;
    for (int k = 0; k < 4; k++) begin
      previous_map_data[k] = map_data[k];
      previous_map_line[k] = map_line[k];
    end

    edge_div2 = ends_div2;
    edge_div4 = ends_div4;
    -> cycle_done;
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(cycle_done);
  endtask

  // Send the alignment pulse in a cycle of the given count; a pulse out of phase is sent
  // with the bench's ports quiet, because the block drops divided edges while it realigns
  task automatic send_align(int count);
    align_target = count;
    if (!phase_valid || count == 0) begin
      align_quiet_start = cycle - 2;
      align_state = 2;
    end else begin
      align_state = 1;
    end
    wait (align_state == 3);
    wait (align_state == 0);
    @(cycle_done);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring master
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int id;
    longint sent;
  } ring_frame_t;

  ring_frame_t ring_tx[$];
  ring_frame_t ring_pending[$];
  int ring_result[int];
  int ring_next_id = 0;
  int ring_tx_step = 0;
  ring_frame_t ring_tx_frame;
  bit ring_rx_header_seen = 0;
  logic [15:0] ring_rx_header;
  bit ring_enable = 0;
  longint ring_cycle = 0;
  bit ring_reset_on_header = 0;
  longint ring_reset_at = -1;

  // A word takes 10 clk_ring cycles from ring_in to ring_out, two per node, and a ring reset
  // reaches the nodes 3 edges after the pin falls. A pin pulled 7 cycles after a header
  // enters therefore meets that header at the ring's output register.
  localparam int RING_HEADER_TO_RESET = 10 - 3;

  function automatic void ring_response(logic [15:0] header, logic [15:0] data);
    ring_frame_t request;
    logic [15:0] expected;
    if (ring_pending.size() == 0) begin
      fail($sformatf("ring response %04h %04h with no request pending", header, data));
      return;
    end
    request = ring_pending.pop_front();
    expected = {1'b1, request.header[14], 3'b000, request.header[10:0]};

    // A request for a node past the last one leaves the ring as a request, five nodes on
    if (request.header[13:11] >= 5) begin
      expected = {1'b0, request.header[14], 3'(request.header[13:11] - 5), request.header[10:0]};
    end
    check(header === expected, $sformatf("ring response header %04h, expected %04h", header,
                                         expected));
    if (request.header[14] || request.header[13:11] >= 5) begin
      check(data === request.data, $sformatf("ring write response data %04h, expected %04h",
                                             data, request.data));
    end
    ring_result[request.id] = int'(data);
  endfunction

  always @(negedge clk_ring) begin
    ring_cycle++;

    // Pull the ring reset pin as the marked header nears the ring output
    if (ring_cycle == ring_reset_at) begin
      ring_reset_at = -1;
      ring_reset_begin();
    end

    if (!ring_enable) begin
      ring_in_valid = 1'b0;
      ring_rx_header_seen = 0;
    end else begin
      // Collect response words
      if (ring_out_valid === 1'b1) begin
        if (!ring_rx_header_seen) begin
          ring_rx_header = ring_out_data;
          ring_rx_header_seen = 1;
        end else begin
          ring_rx_header_seen = 0;
          ring_response(ring_rx_header, ring_out_data);
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_pending.size() > 0 && ring_cycle - ring_pending[0].sent > 200) begin
        fail($sformatf("no ring response to request %04h", ring_pending[0].header));
        void'(ring_pending.pop_front());
      end

      // Send frames with one idle cycle between them
      case (ring_tx_step)
        0: begin
          if (ring_tx.size() > 0) begin
            ring_tx_frame = ring_tx.pop_front();
            ring_tx_frame.sent = ring_cycle;
            if (ring_reset_on_header) begin
              ring_reset_on_header = 0;
              ring_reset_at = ring_cycle + RING_HEADER_TO_RESET;
            end
            ring_pending.push_back(ring_tx_frame);
            ring_in_valid = 1'b1;
            ring_in_data = ring_tx_frame.header;
            ring_tx_step = 1;
          end else begin
            ring_in_valid = 1'b0;
            ring_in_data = 16'($urandom());
          end
        end
        1: begin
          ring_in_valid = 1'b1;
          ring_in_data = ring_tx_frame.data;
          ring_tx_step = 2;
        end
        default: begin
          ring_in_valid = 1'b0;
          ring_in_data = 16'($urandom());
          ring_tx_step = 0;
        end
      endcase
    end
  end

  // Both synchronizer stages clear at once, so the output register is cleared at the fourth
  // clk_ring edge after rst_ring_n falls and stays clear until frames are sent again
  int ring_reset_edges = -1;

  always @(negedge rst_ring_n) ring_reset_edges = 0;

  always @(posedge clk_ring) begin
    if (ring_enable) ring_reset_edges = -1;
    else if (ring_reset_edges >= 0) ring_reset_edges++;
  end

  always @(negedge clk_ring) begin
    if (!ring_enable && ring_reset_edges >= 4) begin
      check(ring_out_valid === 1'b0,
            $sformatf("ring_out_valid is %b at clk_ring edge %0d after rst_ring_n fell",
                      ring_out_valid, ring_reset_edges));
    end
  end

  function automatic int ring_post(int node, bit write, int address, int data);
    ring_frame_t frame;
    frame.header = {1'b0, write, 3'(node), 11'(address)};
    frame.data = write ? 16'(data) : 16'($urandom());
    frame.id = ring_next_id++;
    frame.sent = 0;
    ring_tx.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_flush();
    longint start;
    start = ring_cycle;
    while ((ring_tx.size() > 0 || ring_pending.size() > 0 || ring_tx_step != 0) &&
           ring_cycle - start < 2000) begin
      @(negedge clk_ring);
    end
    if (ring_tx.size() > 0 || ring_pending.size() > 0) fail_now("ring did not answer");
  endtask

  task automatic ring_write(int node, int address, int data);
    void'(ring_post(node, 1, address, data));
  endtask

  task automatic ring_read(int node, int address, output int value);
    int id;
    id = ring_post(node, 0, address, 0);
    ring_flush();
    value = ring_result.exists(id) ? ring_result[id] : -1;
    ring_result.delete(id);
  endtask

  task automatic wait_status(int node, int address, int mask, int value, real timeout_us,
                             string what);
    int status;
    realtime start;
    start = $realtime;
    forever begin
      ring_read(node, address, status);
      if ((status & mask) == value) return;
      if ($realtime - start > timeout_us * 1000.0) begin
        fail_now($sformatf("%s: status %0h after %0.1f us", what, status, timeout_us));
      end
      #200;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Line configuration over the ring
  // ---------------------------------------------------------------------------

  function automatic int field16(int value);
    return value & 15;
  endfunction

  task automatic write_line_config(int l, line_setting setting);
    int node;
    int base;
    node = part_of(l) + 1;
    base = 8 * local_of(l);
    if (setting.n != top_ring[l].n) ring_write(0, 8 * l + 1, setting.n);
    if (setting.r != top_ring[l].r) ring_write(0, 8 * l + 2, setting.r);
    if (setting.q != top_ring[l].q) ring_write(0, 8 * l + 3, field16(setting.q));
    if (setting.window != top_ring[l].window) ring_write(0, 8 * l + 4, field16(setting.window));
    if (setting.n != part_ring[l].n) ring_write(node, base + 1, setting.n);
    if (setting.q != part_ring[l].q) ring_write(node, base + 2, field16(setting.q));
    if (setting.branches != part_ring[l].branches) begin
      ring_write(node, base + 3, field16(setting.branches));
    end
    if (setting.depth != part_ring[l].depth) ring_write(node, base + 4, setting.depth);
    top_ring[l] = setting.copy();
    part_ring[l] = setting.copy();
  endtask

  // Enable at the partition first, then at the top
  task automatic enable_lines(bit [15:0] mask);
    for (int l = 0; l < 16; l++) begin
      if (mask[l]) begin
        ring_write(part_of(l) + 1, 8 * local_of(l), 1);
        part_enable[l] = 1;
        stream_used[part_of(l)] = 1;
        open_stream(l);
      end
    end
    ring_flush();
    for (int l = 0; l < 16; l++) begin
      if (mask[l]) begin
        ring_write(0, 8 * l, 1);
        top_enable[l] = 1;
        open_line(l);
      end
    end
    ring_flush();
    wait_cycles(40);
  endtask

  // Documented sequence: top first, then the partition, each until drained
  task automatic disable_line(int l);
    int node;
    node = part_of(l) + 1;
    ring_write(0, 8 * l, 0);
    ring_flush();
    top_enable[l] = 0;
    wait_status(0, 8 * l + 5, 2, 2, 40.0, $sformatf("line %0d top drain", l));
    ring_write(node, 8 * local_of(l), 0);
    ring_flush();
    part_enable[l] = 0;
    wait_status(node, 8 * local_of(l) + 5, 2, 2, 40.0, $sformatf("line %0d partition drain", l));
    close_stream(l);
  endtask

  // Same sequence for several lines, each level's writes together
  task automatic disable_lines(bit [15:0] mask);
    for (int l = 0; l < 16; l++) if (mask[l]) ring_write(0, 8 * l, 0);
    ring_flush();
    for (int l = 0; l < 16; l++) begin
      if (!mask[l]) continue;
      top_enable[l] = 0;
      wait_status(0, 8 * l + 5, 2, 2, 40.0, $sformatf("line %0d top drain", l));
    end
    for (int l = 0; l < 16; l++) if (mask[l]) ring_write(part_of(l) + 1, 8 * local_of(l), 0);
    ring_flush();
    for (int l = 0; l < 16; l++) begin
      if (!mask[l]) continue;
      part_enable[l] = 0;
      wait_status(part_of(l) + 1, 8 * local_of(l) + 5, 2, 2, 40.0,
                  $sformatf("line %0d partition drain", l));
      close_stream(l);
    end
  endtask

  // DTUs that the interleaver still holds when its line stops are lost with its memory
  function automatic void close_stream(int l);
    stream_line s;
    longint unrecoverable;
    s = streams[l];
    if (s == null) return;
    unrecoverable = s.stream_dtus - s.deint.next_dtu;
    check(line_check[l].outstanding() <= unrecoverable,
          $sformatf("line %0d closed with %0d DTUs owed and %0d stream positions unrecovered",
                    l, line_check[l].outstanding(), unrecoverable));
    s.open = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // Abandon the DTU on the framer port and present the next one from its first word
  function automatic void framer_restart();
    framer_current = null;
    framer_fire = 0;
    framer_pending = 0;
    if (framer_queue.size() > 0) begin
      framer_take_next();
      framer_present();
      framer_pending = 1;
    end else begin
      framer_drive_idle();
    end
  endfunction

  function automatic void core_reset_begin();
    reset_edge_check = phase_valid;
    reset_fall_cycle = cycle;
    reset_fall_time = $realtime;
    reset_rise_cycle = -1;
    rst_core_n = 1'b0;
    phase_valid = 0;
    phase_check = 0;
    closed_check = 1;
    closed_check_from = cycle + 8;
    map_discard = 1;
    for (int k = 0; k < 4; k++) begin
      stream_in_dtu[k] = 0;
      map_fire[k] = 0;
    end
    rrc_presented = 0;
  endfunction

  // The core side restarts empty: every enabled line opens a new stream
  function automatic void core_reset_end();
    reset_rise_cycle = reset_fall_cycle + longint'(($realtime - reset_fall_time) / period_ns);
    rst_core_n = 1'b1;
    for (int l = 0; l < 16; l++) begin
      if (part_enable[l]) open_stream(l);
      if (top_enable[l]) open_line(l);
    end
    if (framer_current != null && !framer_current.stray && !framer_current.drop_expected) begin
      line_check[framer_current.line].add_expected(framer_current);
    end
    unmatched_min = 0;
    unmatched_max = 0;
    framing_expected = 0;
    framing_uncertain = 0;
  endfunction

  function automatic void ring_reset_begin();
    rst_ring_n = 1'b0;
    ring_enable = 0;
    ring_pending.delete();
    ring_tx.delete();
    ring_tx_step = 0;
    ring_in_valid = 1'b0;
  endfunction

  // Ring-side registers return to their reset values and every enable falls
  function automatic void ring_reset_end();
    rst_ring_n = 1'b1;
    for (int l = 0; l < 16; l++) begin
      top_ring[l] = new();
      part_ring[l] = new();
      top_enable[l] = 0;
      part_enable[l] = 0;
    end
  endfunction

  // Power-up: both resets at their minimum length, then the alignment pulse
  task automatic power_up();
    note("power-up reset");
    core_reset_begin();
    ring_reset_begin();
    fork
      begin
        #(CORE_RESET_CYCLES * period_ns);
        core_reset_end();
      end
      begin
        #(RING_RESET_CYCLES * 10.0);
        ring_reset_end();
      end
    join
    repeat (6) @(negedge clk_ring);
    ring_enable = 1;
    wait_cycles(8);
    send_align(0);
    map_discard = 0;
    phase_check = 1;
    note("aligned");
  endtask

  // ---------------------------------------------------------------------------
  // Checks at the end of a run
  // ---------------------------------------------------------------------------

  task automatic wait_recovered(real timeout_us);
    realtime start;
    int owed;
    start = $realtime;
    forever begin
      owed = 0;
      for (int l = 0; l < 16; l++) begin
        owed += line_check[l].outstanding() + line_check[l].required_replays();
      end
      if (owed == 0 && framer_queue.size() == 0 && framer_current == null) return;
      if ($realtime - start > timeout_us * 1000.0) begin
        for (int l = 0; l < 16; l++) begin
          if (line_check[l].outstanding() > 0 || line_check[l].required_replays() > 0) begin
            fail($sformatf("line %0d: %0d DTUs and %0d replays never left the block", l,
                           line_check[l].outstanding(), line_check[l].required_replays()));
          end
        end
        if (framer_queue.size() > 0 || framer_current != null) begin
          fail($sformatf("framer still holds %0d DTUs", framer_queue.size()));
        end
        fail_now("block did not deliver every DTU in time");
      end
      wait_cycles(100);
    end
  endtask

  task automatic check_counters();
    int unmatched;
    int framing;
    ring_read(0, 'h100, unmatched);
    ring_read(0, 'h101, framing);
    check(in_range(unmatched, unmatched_min, unmatched_max),
          $sformatf("RRC_UNMATCHED reads %0d, expected %0d to %0d", unmatched, unmatched_min % 256,
                    unmatched_max % 256));
    check(in_range(framing, framing_expected, framing_expected + framing_uncertain),
          $sformatf("FRAMING_ERRORS reads %0d, expected %0d to %0d", framing,
                    framing_expected % 256, (framing_expected + framing_uncertain) % 256));
    note($sformatf("RRC_UNMATCHED %0d, FRAMING_ERRORS %0d", unmatched, framing));
  endtask

  function automatic bit in_range(int value, int low, int high);
    for (int v = low; v <= high; v++) if (value == v % 256) return 1;
    return 0;
  endfunction

  // Read every line's status at both levels in one pass over the ring
  task automatic check_line_status();
    int top_ids[16];
    int part_ids[16];
    int status;
    for (int l = 0; l < 16; l++) begin
      top_ids[l] = ring_post(0, 0, 8 * l + 5, 0);
      part_ids[l] = ring_post(part_of(l) + 1, 0, 8 * local_of(l) + 5, 0);
    end
    ring_flush();
    for (int l = 0; l < 16; l++) begin
      status = ring_result.exists(top_ids[l]) ? ring_result[top_ids[l]] : -1;
      check(status >= 0 && status[0] == top_enable[l] && (top_enable[l] || status[1]),
            $sformatf("line %0d top LINE_STATUS %0h with enable %0d", l, status,
                      top_enable[l]));
      status = ring_result.exists(part_ids[l]) ? ring_result[part_ids[l]] : -1;
      check(status >= 0 && status[0] == part_enable[l] && (part_enable[l] || status[1]),
            $sformatf("line %0d partition LINE_STATUS %0h with enable %0d", l, status,
                      part_enable[l]));
    end
  endtask

  function automatic void report_streams();
    for (int l = 0; l < 16; l++) begin
      if (streams[l] != null && (line_check[l].new_count > 0 || line_check[l].replay_count > 0)) begin
        note($sformatf("line %2d: %0d data DTUs, %0d replays, %0d idle DTUs, %s", l,
                       line_check[l].new_count, line_check[l].replay_count, streams[l].idle_count,
                       top_core[l].image()));
      end
    end
  endfunction

  task automatic finish_checks(real timeout_us);
    framer_gap_percent = 0;
    for (int k = 0; k < 4; k++) begin
      map_stall[k] = 0;
      map_ready_percent[k] = 100;
    end
    wait_recovered(timeout_us);
    wait (rrc_queue.size() == 0);
    wait_cycles(64);
    check_counters();
    report_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------

  function automatic line_setting setting(int n, int r, int q, int window, int branches,
                                          int depth);
    line_setting s = new(n, r, q, window, branches, depth);
    return s;
  endfunction

  task automatic setup_lines(line_setting settings[16], bit [15:0] mask);
    for (int l = 0; l < 16; l++) begin
      if (mask[l]) write_line_config(l, settings[l]);
    end
    ring_flush();
    enable_lines(mask);
  endtask

  // Queue DTUs on the given lines in turn
  task automatic queue_in_turn(bit [15:0] mask, int rounds);
    for (int r = 0; r < rounds; r++) begin
      for (int l = 0; l < 16; l++) begin
        if (mask[l]) void'(queue_dtu(l));
      end
    end
  endtask

  // Wait until the framer has offered everything queued
  task automatic wait_framer_empty(real timeout_us);
    realtime start;
    start = $realtime;
    while (framer_queue.size() > 0 || framer_current != null) begin
      if ($realtime - start > timeout_us * 1000.0) begin
        fail_now($sformatf("framer port stalled with %0d DTUs queued", framer_queue.size()));
      end
      wait_cycles(16);
    end
  endtask

  // Framer-port throughput between two accepted DTUs: Q x N of each plus one per change of line
  function automatic real framer_throughput(int first, int last, output longint bytes);
    bytes = 0;
    for (int i = first + 1; i <= last; i++) begin
      bytes += accept_bytes[i];
      if (accept_lines[i] != accept_lines[i - 1]) bytes++;
    end
    return 100.0 * real'(bytes) / real'(accept_cycles[last] - accept_cycles[first]);
  endfunction

  // SID that the line's next offered DTU gets, with no drop in the line's stream
  function automatic int sid_of_position(int position);
    return (position % 255) + 1;
  endfunction

  function automatic int sid_of_dtu(framer_dtu dtu);
    foreach (line_check[dtu.line].expected[i]) begin
      if (line_check[dtu.line].expected[i] == dtu) return sid_of_position(i);
    end
    return 0;
  endfunction

  task automatic wait_dtu_recovered(framer_dtu dtu, real timeout_us);
    realtime start;
    start = $realtime;
    while (!dtu.recovered) begin
      if ($realtime - start > timeout_us * 1000.0) begin
        fail_now($sformatf("DTU %0d of line %0d not recovered within %0.1f us", dtu.serial,
                           dtu.line, timeout_us));
      end
      wait_cycles(8);
    end
  endtask

  task automatic wait_rrc_sent();
    wait (rrc_sent_count == rrc_queued_count);
    wait_cycles(4);
  endtask

  // Replay expected for a NACK: required, or only allowed when the order is free
  function automatic void expect_replay(int l, int sid, bit required);
    if (!line_check[l].replays_allowed.exists(sid)) line_check[l].replays_allowed[sid] = 0;
    line_check[l].replays_allowed[sid]++;
    if (required) begin
      if (!line_check[l].replays_required.exists(sid)) line_check[l].replays_required[sid] = 0;
      line_check[l].replays_required[sid]++;
    end
  endfunction

  function automatic int replays_seen(int l, int sid);
    return line_check[l].replays_seen.exists(sid) ? line_check[l].replays_seen[sid] : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Background traffic
  // ---------------------------------------------------------------------------

  bit traffic_on = 0;
  bit [15:0] traffic_mask = '0;
  int traffic_depth = 4;
  int traffic_next = 0;

  // Keep a few DTUs of the enabled lines of the mask waiting at the framer, in turn
  task automatic traffic_keeper();
    forever begin
      @(cycle_done);
      if (traffic_on && framer_queue.size() < traffic_depth) begin
        for (int i = 0; i < 16; i++) begin
          int l;
          l = (traffic_next + i) % 16;
          if (traffic_mask[l] && top_enable[l] && part_enable[l]) begin
            void'(queue_dtu(l));
            traffic_next = l + 1;
            break;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained workload and throughput
  // ---------------------------------------------------------------------------

  // RRC load beside the short DTUs: none, random lines, or one line
  localparam int RRC_NONE = -2;
  localparam int RRC_ANY_LINE = -1;

  bit rrc_feed_on = 0;
  int rrc_feed_line = RRC_NONE;
  longint rrc_feed_count = 0;

  // Keep a message waiting for every clk_div4 edge while the feed is on. SID 0 is never held,
  // so every message is counted as unmatched and changes nothing else
  task automatic rrc_feeder();
    forever begin
      @(cycle_done);
      if (rrc_feed_on && rrc_queue.size() < 2) begin
        rrc_send((rrc_feed_line == RRC_ANY_LINE) ? $urandom_range(15, 0) : rrc_feed_line, 0,
                 1'($urandom()), 1);
        rrc_feed_count++;
      end
    end
  endtask

  // All 16 lines at a short N, loaded in turn with the framer always offering. Each DTU costs
  // Q x N cycles plus one for the change of line, and the rate must still reach 99
  task automatic short_dtu_throughput(int n, int rrc_line = RRC_NONE);
    line_setting settings[16];
    int rounds;
    int first;
    int last;
    longint bytes;
    real throughput;
    string load;
    int first_count;
    int last_count;
    longint messages;
    longint edges;
    if (rrc_line == RRC_NONE) load = "no RRC messages";
    else if (rrc_line == RRC_ANY_LINE) load = "an RRC message for a random line on every clk_div4 edge";
    else load = $sformatf("an RRC message for line %0d on every clk_div4 edge", rrc_line);
    note($sformatf("short DTUs: N = %0d, R = 2, Q = 1 on all 16 lines, %s", n, load));
    disable_lines(16'hffff);
    for (int l = 0; l < 16; l++) settings[l] = setting(n, 2, 1, (l == 15) ? 3 : 4, 1, 1);
    setup_lines(settings, 16'hffff);

    // Start the messages ahead of the first DTU
    if (rrc_line != RRC_NONE) begin
      ring_read(0, 'h100, first_count);
      rrc_feed_line = rrc_line;
      rrc_feed_count = 0;
      rrc_feed_on = 1;
      wait_cycles(64);
    end

    // Warm up for ten rounds, then measure over about 20 us
    rounds = 10 + (20000 + 16 * (n + 1) - 1) / (16 * (n + 1));
    first = accept_cycles.size() + 16 * 10 - 1;
    queue_in_turn(16'hffff, rounds);
    wait_framer_empty(100.0);
    rrc_feed_on = 0;
    last = accept_cycles.size() - 1;
    throughput = framer_throughput(first, last, bytes);
    note($sformatf("N = %0d: %0d DTUs, %0d byte slots in %0d clk_core cycles, throughput %0.2f",
                   n, last - first, bytes, accept_cycles[last] - accept_cycles[first],
                   throughput));
    check(throughput >= 99.0, $sformatf("short DTUs of N = %0d with %s reach a throughput of %0.2f, below 99",
                                        n, load, throughput));

    // The window must have seen a message at every clk_div4 edge
    if (rrc_line != RRC_NONE) begin
      messages = accept_rrc[last] - accept_rrc[first];
      edges = (accept_cycles[last] - accept_cycles[first]) / 4;
      note($sformatf("%0d RRC messages taken over %0d clk_div4 edges of the window", messages,
                     edges));
      check(messages >= edges - 1, $sformatf("only %0d RRC messages over %0d clk_div4 edges",
                                             messages, edges));
      wait_rrc_sent();
    end
    wait_recovered(20.0);

    // Every message counts once as unmatched
    if (rrc_line != RRC_NONE) begin
      wait_cycles(64);
      ring_read(0, 'h100, last_count);
      note($sformatf("RRC_UNMATCHED went from %0d to %0d over %0d messages", first_count,
                     last_count, rrc_feed_count));
      check((last_count - first_count + 256) % 256 == rrc_feed_count % 256,
            "RRC_UNMATCHED did not grow by the number of messages, modulo 256");
    end
  endtask

  // One line of each partition below the 12-byte minimum, among lines that carry DTUs
  task automatic short_dtus_dropped();
    line_setting settings[16];
    int first_count;
    int last_count;
    note("DTUs of N = 4, R = 2, Q = 1 on lines 0 to 3 are dropped");
    ring_read(0, 'h101, first_count);
    disable_lines(16'h000f);
    for (int l = 0; l < 4; l++) settings[l] = setting(4, 2, 1, 4, 1, 1);
    setup_lines(settings, 16'h000f);
    queue_in_turn(16'hffff, 8);
    wait_recovered(20.0);
    wait_cycles(64);
    ring_read(0, 'h101, last_count);
    check((last_count - first_count + 256) % 256 == 32,
          $sformatf("FRAMING_ERRORS went from %0d to %0d over 32 DTUs of Q x N = 8",
                    first_count, last_count));
  endtask

  task automatic run_workload();
    line_setting settings[16];
    int rounds;
    int first;
    int last;
    longint bytes;
    real throughput;
    bit deep;

    power_up();
    for (int l = 0; l < 12; l++) settings[l] = setting(255, 16, 1, 7, 1, 1);
    settings[1].branches = 2;
    settings[1].depth = 8;
    settings[2].branches = 4;
    settings[2].depth = 4;
    settings[3].branches = 8;
    settings[3].depth = 2;
    settings[4].branches = 16;
    settings[5].branches = 3;
    settings[5].depth = 5;
    settings[6].branches = 5;
    settings[6].depth = 3;
    settings[8].branches = 2;
    settings[8].depth = 20;
    settings[9].branches = 6;
    settings[9].depth = 2;
    settings[10].branches = 12;
    settings[11].branches = 4;
    settings[12] = setting(128, 8, 2, 7, 4, 2);
    settings[13] = setting(200, 10, 1, 7, 2, 3);
    settings[14] = setting(96, 6, 2, 7, 8, 1);
    settings[15] = setting(128, 16, 2, 6, 2, 4);

    // Give line 15 a 16-entry DTU beside 8-entry ones, outside the full-rate condition
    deep = $test$plusargs("deep");
    if (deep) settings[15] = setting(255, 16, 2, 6, 2, 4);
    setup_lines(settings, 16'hffff);
    note("16 lines enabled, loading them in turn");

    // Keep the framer offering from the first DTU to the last
    rounds = 8;
    void'($value$plusargs("rounds=%d", rounds));
    queue_in_turn(16'hffff, rounds);
    wait_framer_empty(100.0);
    note($sformatf("framer offered %0d DTUs", accept_cycles.size()));

    // Measure from the end of the first round to the last DTU taken
    first = 15;
    last = accept_cycles.size() - 1;
    throughput = framer_throughput(first, last, bytes);

    // Cycles each line's DTUs took at the framer port, against Q x N + 1
    for (int l = 0; l < 16; l++) begin
      longint spent;
      int count;
      spent = 0;
      count = 0;
      for (int i = first + 1; i <= last; i++) begin
        if (accept_lines[i] == l) begin
          spent += accept_cycles[i] - accept_cycles[i - 1];
          count++;
        end
      end
      if (count > 0) begin
        note($sformatf("line %2d: %0.1f cycles per DTU at the framer port, %0d at full rate", l,
                       real'(spent) / count, settings[l].dtu_bytes() + 1));
      end
    end
    note($sformatf("measured %0d DTUs, %0d byte slots in %0d clk_core cycles", last - first,
                   bytes, accept_cycles[last] - accept_cycles[first]));
    if (deep) $display("FIGURE throughput_deep_pct %0.2f", throughput);
    else $display("FIGURE throughput_pct %0.2f", throughput);

    finish_checks(60.0);
    check_line_status();

    // Short DTUs at the full-rate limit, and below the minimum size
    if (deep) begin
      fork
        rrc_feeder();
      join_none
      short_dtu_throughput(12);
      short_dtu_throughput(13);
      short_dtu_throughput(16);
      short_dtus_dropped();

      // Short DTUs with RRC messages at their peak rate, spread over the lines and on line 0
      short_dtu_throughput(12, RRC_ANY_LINE);
      short_dtu_throughput(12, 0);
      finish_checks(30.0);
      check_line_status();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: random traffic, random mapper ready, framing errors, RRC messages
  // ---------------------------------------------------------------------------

  int paced_serials[16][$];
  bit ack_effective[int];
  bit random_producer_done = 0;

  function automatic line_setting random_setting();
    line_setting s;
    int words;
    int span_limit;
    s = new();
    s.r = $urandom_range(16, 0);
    s.n = $urandom_range(255, s.r + 3);
    words = (s.n + 31) / 32;
    s.q = $urandom_range((16 / words < 3) ? 16 / words : 3, 1);

    // Raise N to the 12-byte minimum without another draw, so each seed keeps its settings
    if (s.q * s.n < 12) s.n = (12 + s.q - 1) / s.q;

    s.window = $urandom_range(5, 2);
    s.branches = $urandom_range(16, 1);
    span_limit = 300;
    if (s.branches > 1) begin
      int limit;
      limit = span_limit / ((s.branches - 1) * s.branches);
      if (limit < 1) limit = 1;
      if (limit > 255) limit = 255;
      s.depth = $urandom_range(limit, 1);
    end else begin
      s.depth = $urandom_range(255, 1);
    end
    return s;
  endfunction

  // SID range of a paced line from its oldest DTU not yet acknowledged to its newest DTU.
  // Released entries inside the range count against the window, so the range is what must
  // stay below the window
  function automatic int paced_span(int l);
    int oldest;
    oldest = paced_serials[l].size();
    foreach (paced_serials[l][i]) begin
      if (!ack_effective.exists(paced_serials[l][i])) begin
        oldest = i;
        break;
      end
    end
    return paced_serials[l].size() - oldest;
  endfunction

  // Producer: paced lines never hold a full window, so no DTU of theirs is aged
  task automatic random_producer(bit [15:0] mask, int count);
    framing_t previous;
    previous = FRAME_NORMAL;
    for (int i = 0; i < count; i++) begin
      int l;
      int pick;
      framing_t framing;
      framer_dtu dtu;
      while (framer_queue.size() >= 3) wait_cycles(8);

      // Pick a line that may take another DTU
      l = -1;
      for (int attempt = 0; attempt < 64 && l < 0; attempt++) begin
        int candidate;
        candidate = $urandom_range(15, 0);
        if (!mask[candidate]) begin
          if ($urandom_range(99) < 4 && previous != FRAME_NO_EOP) l = candidate;
        end else if (!rrc_paced[candidate] || paced_span(candidate) < top_core[candidate].window - 1) begin
          l = candidate;
        end
        if (l < 0 && attempt % 16 == 15) wait_cycles(50);
      end
      if (l < 0) begin
        i--;
        continue;
      end

      // Pick the framing; a stray word may only follow a DTU that ended
      pick = $urandom_range(99);
      framing = FRAME_NORMAL;
      if (mask[l]) begin
        if (pick < 4) framing = FRAME_EARLY_EOP;
        else if (pick < 8) framing = FRAME_CUT;
        else if (pick < 12) framing = FRAME_NO_EOP;
        else if (pick < 15 && previous != FRAME_NO_EOP) begin
          dtu = queue_dtu(l, FRAME_STRAY, 0, 0);
          dtu.word_data = dtu.word_data[0:($urandom_range(2, 0))];
          dtu.word_sop = dtu.word_sop[0:dtu.word_data.size() - 1];
          dtu.word_eop = dtu.word_eop[0:dtu.word_data.size() - 1];
          foreach (dtu.word_eop[w]) dtu.word_eop[w] = 0;
        end
      end
      if (framing == FRAME_EARLY_EOP || framing == FRAME_NO_EOP) begin
        int full;
        full = (top_core[l].message_bytes() + 1) / 2;
        if (full < 2) framing = FRAME_NORMAL;
        dtu = queue_dtu(l, framing, (full < 2) ? 1 : $urandom_range(full - 1, 1), 0);
      end else begin
        dtu = queue_dtu(l, framing, 1, $urandom_range(3, 1));
      end
      if (mask[l] && rrc_paced[l]) paced_serials[l].push_back(dtu.serial);
      previous = framing;
    end
    // A DTU left open by a missing end needs a following first word
    if (previous == FRAME_NO_EOP) begin
      for (int l = 0; l < 16; l++) begin
        if (mask[l] && !rrc_paced[l]) begin
          void'(queue_dtu(l));
          break;
        end
      end
    end
    random_producer_done = 1;
  endtask

  function automatic int next_free_sid(int l, int ahead);
    int sid;
    sid = line_check[l].last_sid;
    for (int i = 0; i < ahead; i++) sid = next_sid(sid);
    return sid;
  endfunction

  // RRC sender for the paced lines: every message has a certain outcome
  task automatic random_rrc(bit [15:0] mask, bit [15:0] unused);
    int idle_rounds;
    idle_rounds = 0;
    forever begin
      int l;
      int pick;
      framer_dtu target;
      bit pending;
      wait_cycles($urandom_range(40, 4));
      l = $urandom_range(15, 0);
      pick = $urandom_range(99);

      // Messages that match nothing
      if (pick < 8 && unused != 0) begin
        int other;
        other = $urandom_range(15, 0);
        if (unused[other]) rrc_send(other, $urandom_range(255, 1), 1'($urandom()), 1);
        continue;
      end
      if (!rrc_paced[l]) continue;
      if (pick < 16) begin
        rrc_send(l, next_free_sid(l, 120), 1'($urandom()), 1);
        continue;
      end
      if (pick < 30) begin
        int done_sids[int];
        done_sids = acked[l];
        foreach (done_sids[sid]) begin
          if ($urandom_range(3) == 0) begin
            rrc_send(l, sid, 1'($urandom()), 1);
            break;
          end
        end
        continue;
      end

      // Oldest recovered DTU that is neither acknowledged nor waiting for its replay
      target = null;
      pending = 0;
      foreach (line_check[l].expected[i]) begin
        framer_dtu dtu;
        dtu = line_check[l].expected[i];
        if (!dtu.recovered) begin
          pending = 1;
          continue;
        end
        if (acked[l].exists(dtu.sid)) continue;
        if (line_check[l].replays_required.exists(dtu.sid) &&
            line_check[l].replays_required[dtu.sid] > 0) begin
          pending = 1;
          continue;
        end
        target = dtu;
        break;
      end
      if (target == null) begin
        if (random_producer_done && !pending) begin
          bit all_done;
          all_done = 1;
          for (int m = 0; m < 16; m++) begin
            if (!rrc_paced[m]) continue;
            foreach (line_check[m].expected[i]) begin
              if (!line_check[m].expected[i].recovered ||
                  !acked[m].exists(line_check[m].expected[i].sid)) all_done = 0;
            end
          end
          if (all_done) return;
        end
        continue;
      end
      if (pick < 50 && replays_seen(l, target.sid) == 0) begin
        rrc_send(l, target.sid, 1, 0);
        expect_replay(l, target.sid, 1);
      end else begin
        rrc_send(l, target.sid, 0, 0, (pick >= 90) ? $urandom_range(7, 1) : 0);
        acked[l][target.sid] = 1;
        fork
          begin
            automatic int serial = target.serial;
            automatic longint message_number = rrc_queued_count;
            wait (rrc_sent_count >= message_number);
            wait_cycles(100);
            ack_effective[serial] = 1;
          end
        join_none
      end
    end
  endtask

  task automatic run_random();
    line_setting settings[16];
    bit [15:0] mask;
    bit [15:0] unused;
    int entries;
    int window_sum;
    int window_limit;
    int count;

    power_up();

    // Random lines and settings within the limits of the specification
    mask = '0;
    while ($countones(mask) < 8) mask[$urandom_range(15, 0)] = 1'b1;
    unused = ~mask;
    entries = 16;
    window_sum = 0;
    for (int l = 0; l < 16; l++) begin
      settings[l] = random_setting();
      if (mask[l]) begin
        window_sum += settings[l].window;
        if (settings[l].entries() < entries) entries = settings[l].entries();
        rrc_paced[l] = ($urandom_range(1) == 1) && settings[l].window >= 3;
        note($sformatf("line %0d: %s%s", l, settings[l].image(), rrc_paced[l] ? ", RRC" : ""));
      end
    end
    window_limit = 127 - (4 * 16 + entries - 1) / entries;
    check(window_sum <= window_limit, $sformatf("window sum %0d over %0d", window_sum,
                                                window_limit));
    setup_lines(settings, mask);
    for (int k = 0; k < 4; k++) map_ready_percent[k] = $urandom_range(95, 30);
    framer_gap_percent = 20;

    count = 120;
    void'($value$plusargs("dtus=%d", count));
    fork
      random_producer(mask, count);
      random_rrc(mask, unused);
    join
    finish_checks(80.0);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run: ACK, NACK, replay and ageing
  // ---------------------------------------------------------------------------

  task automatic wait_replays(int l, real timeout_us);
    realtime start;
    start = $realtime;
    while (line_check[l].required_replays() > 0) begin
      if ($realtime - start > timeout_us * 1000.0) begin
        fail_now($sformatf("line %0d: %0d replays did not leave the block", l,
                           line_check[l].required_replays()));
      end
      wait_cycles(8);
    end
  endtask

  task automatic wait_offered(framer_dtu dtu);
    while (dtu.first_offered_cycle < 0) @(cycle_done);
  endtask

  task automatic wait_accepted(framer_dtu dtu);
    while (!dtu.accepted) @(cycle_done);
  endtask

  // NACK, then ACK of the same SID after the given number of clk_div4 cycles. In consecutive
  // cycles the ACK cancels the listed replay; later, the replay may have been committed
  task automatic send_spaced(int l, int sid, int spacing);
    rrc_send(l, sid, 1, 0);
    if (spacing > 0) begin
      wait (rrc_sent_count == rrc_queued_count);
      wait_cycles(4 * spacing - 4);
      expect_replay(l, sid, 0);
    end
    rrc_send(l, sid, 0, 0);
  endtask

  // Unmatched messages for line 0 on every clk_div4 edge while the framer offers DTUs of the
  // mask back to back. SID 0 is never held, so every message is counted
  task automatic rrc_full_rate(bit [15:0] mask, int count);
    int first_count;
    int last_count;
    note($sformatf("%0d RRC messages for line 0 on every clk_div4 edge, DTUs of lines %04h",
                   count, mask));
    ring_read(0, 'h100, first_count);
    traffic_mask = mask;
    traffic_on = 1;
    wait_cycles(400);
    for (int i = 0; i < count; i++) rrc_send(0, 0, 1'($urandom()), 1);
    wait_rrc_sent();
    traffic_on = 0;
    wait_recovered(20.0);
    wait_cycles(64);
    ring_read(0, 'h100, last_count);
    check((last_count - first_count + 256) % 256 == count % 256,
          $sformatf("RRC_UNMATCHED went from %0d to %0d over %0d messages", first_count,
                    last_count, count));
  endtask

  task automatic run_replay();
    line_setting settings[16];
    framer_dtu first;
    framer_dtu second;
    framer_dtu third;
    framer_dtu waiting;
    framer_dtu pause_dtu;
    framer_dtu pair[$];
    framer_dtu targets[4];
    int sid;
    int during_pause;
    longint pause_end;
    longint pause_words;

    power_up();
    settings[0] = setting(255, 16, 2, 6, 1, 1);
    settings[4] = setting(255, 16, 2, 6, 2, 3);
    settings[1] = setting(255, 16, 1, 4, 1, 1);
    settings[5] = setting(255, 16, 1, 1, 1, 1);
    settings[9] = setting(64, 8, 1, 4, 2, 2);
    setup_lines(settings, 16'h0233);

    // Messages before any DTU, and for a line never enabled
    note("unmatched messages");
    rrc_send(1, 9, 0, 1);
    rrc_send(9, 1, 1, 1);
    rrc_send(0, 200, 1, 1);

    // ACK, a second ACK, and a NACK after the ACK
    first = queue_dtu(1);
    wait_dtu_recovered(first, 10.0);
    rrc_send(1, first.sid, 0, 0);
    rrc_send(1, first.sid, 0, 1);
    rrc_send(1, first.sid, 1, 1);

    // One replay for a NACK, and one for two NACKs in a row
    note("NACK and replay");
    first = queue_dtu(1);
    second = queue_dtu(1);
    wait_dtu_recovered(second, 10.0);
    rrc_send(1, first.sid, 1, 0);
    expect_replay(1, first.sid, 1);
    rrc_send(1, second.sid, 1, 0);
    rrc_send(1, second.sid, 1, 0);
    expect_replay(1, second.sid, 1);
    wait_replays(1, 10.0);

    // ACK then NACK: the NACK finds nothing held. NACK then ACK: the ACK cancels the replay
    rrc_send(1, first.sid, 0, 0);
    rrc_send(1, first.sid, 1, 1);
    send_spaced(1, second.sid, 0);
    wait_rrc_sent();
    wait_cycles(1500);

    // Messages for a DTU still being written are counted and change nothing
    note("ACK and NACK during a write");
    third = queue_dtu(1);
    wait_offered(third);
    wait_cycles(80);
    check(!third.accepted, "DTU already taken whole before the ACK during its write");
    sid = sid_of_dtu(third);
    rrc_send(1, sid, 0, 1);
    rrc_send(1, sid, 1, 1);
    wait_dtu_recovered(third, 10.0);
    check(third.sid == sid, $sformatf("SID %0d, predicted %0d", third.sid, sid));
    rrc_send(1, third.sid, 1, 0);
    expect_replay(1, third.sid, 1);
    wait_replays(1, 10.0);

    // Stream 1 stalled: the first replay is committed and waits for credit, the second is
    // listed behind it. The ACK cancels the listed one; the committed one goes on
    note("ACK during a committed replay, ACK of a listed replay");
    map_stall[1] = 1;
    first = queue_dtu(1);
    second = queue_dtu(1);
    wait_accepted(second);
    wait_cycles(1200);
    rrc_send(1, sid_of_dtu(first), 1, 0);
    rrc_send(1, sid_of_dtu(second), 1, 0);
    wait_rrc_sent();
    wait_cycles(60);
    rrc_send(1, sid_of_dtu(second), 0, 0);
    rrc_send(1, sid_of_dtu(first), 0, 0);
    wait_rrc_sent();
    wait_cycles(60);
    expect_replay(1, sid_of_dtu(first), 1);
    map_stall[1] = 0;
    wait_dtu_recovered(second, 10.0);
    wait_replays(1, 10.0);
    wait_cycles(1500);
    rrc_send(1, first.sid, 1, 1);
    rrc_send(1, second.sid, 1, 1);

    // Window of one: the replay is committed while stream 1 stalls, and the next DTU of the
    // line, granted after it, ages the replayed DTU
    note("ageing of a DTU with a committed replay");
    map_stall[1] = 1;
    first = queue_dtu(5);
    second = queue_dtu(5);
    wait_accepted(second);
    wait_cycles(1200);
    rrc_send(5, sid_of_dtu(second), 1, 0);
    wait_rrc_sent();
    wait_cycles(60);
    waiting = queue_dtu(5);
    wait_offered(waiting);
    wait_cycles(400);
    expect_replay(5, sid_of_dtu(second), 1);
    map_stall[1] = 0;
    wait_dtu_recovered(waiting, 10.0);
    wait_replays(5, 10.0);
    rrc_send(5, second.sid, 1, 1);
    rrc_send(5, first.sid, 1, 1);

    // NACK of the held DTU close to the grant that ages it: the order is free
    note("NACK against ageing, order free");
    for (int offset = -6; offset <= 6; offset += 3) begin
      first = queue_dtu(5);
      wait_dtu_recovered(first, 10.0);
      wait_cycles(200);
      if (offset < 0) begin
        rrc_send(5, first.sid, 1, 2);
        expect_replay(5, first.sid, 0);
        wait_cycles(-offset);
        second = queue_dtu(5);
      end else begin
        second = queue_dtu(5);
        wait_offered(second);
        wait_cycles(offset);
        rrc_send(5, first.sid, 1, 2);
        expect_replay(5, first.sid, 0);
      end
      wait_dtu_recovered(second, 10.0);
      wait_cycles(600);
    end

    // Disable with a committed and a listed replay: the committed one is sent
    note("line disable with a committed and a listed replay");
    map_stall[1] = 1;
    first = queue_dtu(1);
    second = queue_dtu(1);
    wait_accepted(second);
    wait_cycles(1200);
    rrc_send(1, sid_of_dtu(first), 1, 0);
    rrc_send(1, sid_of_dtu(second), 1, 0);
    wait_rrc_sent();
    wait_cycles(60);
    expect_replay(1, sid_of_dtu(first), 1);
    ring_write(0, 8 * 1, 0);
    ring_flush();
    top_enable[1] = 0;
    map_stall[1] = 0;
    wait_dtu_recovered(second, 10.0);
    wait_replays(1, 10.0);
    wait_status(0, 8 * 1 + 5, 3, 2, 20.0, "line 1 top drain after disable");
    ring_write(2, 0, 0);
    ring_flush();
    part_enable[1] = 0;
    wait_status(2, 5, 3, 2, 20.0, "line 1 partition drain after disable");
    close_stream(1);
    wait_cycles(1000);

    // Enabled again, the line counts SIDs from 1
    enable_lines(16'h0002);
    first = queue_dtu(1);
    wait_dtu_recovered(first, 10.0);
    check(first.sid == 1, $sformatf("first SID after enable is %0d", first.sid));

    // Two Q=2 lines of one partition, each DTU the whole staging buffer, with a NACK
    note("two Q=2 lines of partition 0 with a NACK");
    for (int i = 0; i < 3; i++) begin
      pair.push_back(queue_dtu(0));
      pair.push_back(queue_dtu(4));
    end
    wait_dtu_recovered(pair[2], 20.0);
    rrc_send(0, pair[2].sid, 1, 0);
    expect_replay(0, pair[2].sid, 1);
    wait_dtu_recovered(pair[5], 20.0);
    wait_replays(0, 20.0);

    // ACKs one to four clk_div4 cycles after a NACK, around the commit of the replay
    note("ACKs racing the commit of a replay");
    targets[0] = pair[0];
    targets[1] = pair[1];
    targets[2] = pair[4];
    targets[3] = pair[3];
    for (int spacing = 0; spacing < 4; spacing++) begin
      send_spaced(targets[spacing].line, targets[spacing].sid, spacing);
      wait_rrc_sent();
      wait_cycles(40);
    end

    // Every later DTU needs all 16 credits of partition 0, so a lost credit stops them
    for (int i = 0; i < 2; i++) begin
      pair.push_back(queue_dtu(0));
      pair.push_back(queue_dtu(4));
    end
    wait_dtu_recovered(pair[$], 30.0);

    // Framer pause inside a DTU of line 1: the DTU is not started on stream 1 before it is
    // written whole, and line 9 of the same partition keeps flowing
    note("framer pause of 2 us inside a DTU");
    for (int i = 0; i < 6; i++) void'(queue_dtu(9));
    pause_dtu = queue_dtu(1);
    pause_dtu.pause_after_word = 40;
    pause_dtu.pause_cycles = longint'(2000.0 / period_ns);
    framer_pause_started = 0;
    while (framer_pause_started == 0) @(cycle_done);
    pause_end = framer_pause_started + pause_dtu.pause_cycles;
    pause_words = map_words_taken[1];
    while (cycle < pause_end) @(cycle_done);
    pause_words = map_words_taken[1] - pause_words;
    wait_dtu_recovered(pause_dtu, 20.0);
    during_pause = 0;
    foreach (streams[9].kinds[i]) begin
      if (streams[9].kinds[i] == 1 && streams[9].sop_cycles[i] > framer_pause_started &&
          streams[9].sop_cycles[i] < pause_end) during_pause++;
    end
    note($sformatf("during the pause stream 1 moved %0d words and started %0d data DTUs of line 9",
                   pause_words, during_pause));
    check(during_pause >= 1, "line 9 stopped while line 1 paused inside a DTU");
    check(pause_words >= (pause_end - framer_pause_started) / 4 * 9 / 10,
          "stream 1 stalled while line 1 paused inside a DTU");
    foreach (streams[1].kinds[i]) begin
      if (streams[1].kinds[i] == 1 && streams[1].sop_cycles[i] > framer_pause_started) begin
        check(streams[1].sop_cycles[i] >= pause_end,
              "line 1 DTU started on the stream before it was written whole");
      end
    end

    // A burst of messages at the full RRC rate that match nothing: the counter wraps
    note("unmatched counter wraps");
    for (int i = 0; i < 250; i++) rrc_send(13, i % 255 + 1, i % 2, 1);
    wait_rrc_sent();

    finish_checks(40.0);

    // Every slot comes back: each line drains when disabled
    for (int l = 0; l < 16; l++) begin
      if (top_enable[l]) disable_line(l);
    end
    check_line_status();

    // RRC messages at their peak rate beside a full framer, on one line and on eight
    for (int l = 0; l < 8; l++) settings[l] = setting(60, 8, 1, 3, 1, 1);
    setup_lines(settings, 16'h00ff);
    fork
      traffic_keeper();
    join_none
    rrc_full_rate(16'h0001, 15000);
    rrc_full_rate(16'h00ff, 8000);
    finish_checks(40.0);
    disable_lines(16'h00ff);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  task automatic wait_phase(int count);
    do @(cycle_done); while (phase != count);
  endtask

  // The ports must open after the pulse, and traffic resume
  task automatic check_reopened(bit [15:0] mask);
    longint words;
    longint valid_before[4];
    words = framer_words_taken;
    for (int k = 0; k < 4; k++) valid_before[k] = map_valid_cycles[k];
    for (int i = 0; i < 64 && framer_words_taken == words; i++) @(cycle_done);
    check(framer_words_taken > words, "framer port did not open after the alignment pulse");
    wait_cycles(1200);
    for (int k = 0; k < 4; k++) begin
      if ((mask & (16'h1111 << k)) != 0) begin
        check(map_valid_cycles[k] > valid_before[k],
              $sformatf("stream %0d did not restart after the reset", k));
      end
    end
  endtask

  task automatic core_reset_in_traffic(int count, int closed_cycles, bit [15:0] mask);
    note($sformatf("core reset in a cycle of count %0d, ports closed for %0d cycles", count,
                   closed_cycles));
    wait_phase(count);
    core_reset_begin();
    framer_restart();

    // Messages that arrive while the ports are closed are ignored
    rrc_send(0, 1, 1, 0);
    rrc_send(1, 2, 0, 0);
    rrc_send(2, 3, 1, 0);
    #(CORE_RESET_CYCLES * period_ns);
    core_reset_end();
    wait_cycles(closed_cycles);
    check(rrc_queue.size() == 0, "RRC messages not sent while the ports were closed");

    // An RRC message taken at the first clk_div4 edge by which every counter is surely in
    // phase, at the end of the twelfth cycle after the pulse, must be counted
    fork
      send_align(0);
      begin
        while (align_state != 3) @(cycle_done);
        while (cycle < align_cycle + 7) @(cycle_done);
        rrc_send(3, 50, 0, 1);
        if (trace) note("RRC message queued for the first clk_div4 edge after the ports open");
      end
    join
    phase_check = 1;
    check_reopened(mask);
  endtask

  // Mark what is in the block as possibly dropped, and stop offering new DTUs
  function automatic void in_flight_may_drop();
    framer_queue.delete();
    for (int l = 0; l < 16; l++) begin
      foreach (line_check[l].expected[i]) begin
        framer_dtu dtu;
        dtu = line_check[l].expected[i];
        if (!dtu.recovered && !dtu.may_drop) begin
          dtu.may_drop = 1;
          if (dtu.accepted) framing_uncertain++;
        end
      end
    end
  endfunction

  function automatic int recovered_total();
    int total;
    total = 0;
    for (int l = 0; l < 16; l++) total += line_check[l].new_count;
    return total;
  endfunction

  // First ring access once the reset has passed its synchronizer and pipeline
  task automatic ring_after_reset();
    int ctrl_id;
    int n_id;
    int depth_id;
    repeat (5) @(posedge clk_ring);
    ring_enable = 1;
    ctrl_id = ring_post(0, 0, 8 * 0, 0);
    n_id = ring_post(0, 0, 8 * 0 + 1, 0);
    depth_id = ring_post(2, 0, 8 * 0 + 4, 0);
    ring_flush();
    check(ring_result.exists(ctrl_id) && ring_result[ctrl_id] == 0,
          "LINE_CTRL not cleared by the ring reset");
    check(ring_result.exists(n_id) && ring_result[n_id] == 255,
          "LINE_N not at its reset value after the ring reset");
    check(ring_result.exists(depth_id) && ring_result[depth_id] == 1,
          "partition LINE_IL_M not at its reset value after the ring reset");
  endtask

  // With frames set, the pin falls as a ring request reaches the output register instead
  task automatic ring_reset_in_traffic(int count, line_setting settings[16], bit [15:0] mask,
                                       bit frames = 0);
    int recovered_before;
    traffic_on = 0;
    if (frames) begin
      note("ring reset with frames in flight");
      for (int i = 0; i < 4; i++) void'(ring_post(6, 0, i, 0));
      ring_reset_on_header = 1;
      wait (rst_ring_n == 1'b0);
    end else begin
      note($sformatf("ring reset in a cycle of count %0d", count));
      wait_phase(count);
      ring_reset_begin();
    end
    in_flight_may_drop();
    recovered_before = recovered_total();
    #(RING_RESET_CYCLES * 10.0);
    ring_reset_end();
    ring_after_reset();

    // Lines finish their DTUs with the configuration they had, then drain at both levels
    for (int l = 0; l < 16; l++) begin
      if (!mask[l]) continue;
      wait_status(0, 8 * l + 5, 3, 2, 20.0, $sformatf("line %0d top drain after ring reset", l));
      wait_status(part_of(l) + 1, 8 * local_of(l) + 5, 3, 2, 20.0,
                  $sformatf("line %0d partition drain after ring reset", l));
    end
    wait_cycles(200);
    note($sformatf("%0d DTUs left the block after the ring reset",
                   recovered_total() - recovered_before));
    check(recovered_total() > recovered_before,
          "no DTU in flight left the block after the ring reset");
    for (int l = 0; l < 16; l++) if (mask[l]) close_stream(l);
    check_counters();

    setup_lines(settings, mask);
    traffic_on = 1;
  endtask

  task automatic both_resets(int count, line_setting settings[16], bit [15:0] mask);
    note($sformatf("core and ring reset together in a cycle of count %0d", count));
    traffic_on = 0;
    wait_phase(count);
    framer_queue.delete();
    core_reset_begin();
    ring_reset_begin();
    framer_restart();
    fork
      begin
        #(CORE_RESET_CYCLES * period_ns);
        core_reset_end();
      end
      begin
        #(RING_RESET_CYCLES * 10.0);
        ring_reset_end();
      end
    join
    ring_after_reset();
    send_align(0);
    map_discard = 0;
    phase_check = 1;
    setup_lines(settings, mask);
    traffic_on = 1;
    check_reopened(mask);
  endtask

  task automatic run_resets();
    line_setting settings[16];
    bit [15:0] mask;
    framer_dtu granted;
    framer_dtu waiting;

    power_up();
    mask = 16'h00ff;
    for (int l = 0; l < 8; l++) settings[l] = setting(64, 8, 1, 4, 2, 2);
    settings[3] = setting(255, 16, 1, 4, 1, 1);
    settings[6] = setting(40, 4, 3, 4, 3, 2);
    setup_lines(settings, mask);
    for (int k = 0; k < 4; k++) map_ready_percent[k] = 80;
    traffic_mask = mask;
    traffic_on = 1;
    fork
      traffic_keeper();
    join_none
    wait_cycles(1500);

    for (int count = 0; count < 4; count++) begin
      core_reset_in_traffic(count, (count == 0) ? 300 : 12 + 3 * count, mask);
      check_counters();
    end
    for (int count = 0; count < 4; count++) begin
      ring_reset_in_traffic(count, settings, mask);
      wait_cycles(1200);
    end
    ring_reset_in_traffic(0, settings, mask, 1);
    wait_cycles(1200);
    both_resets(1, settings, mask);
    wait_cycles(1000);
    both_resets(3, settings, mask);
    wait_cycles(1000);
    traffic_on = 0;

    // Ring reset while a DTU of line 0 waits for credit. The DTU was reached, so it is still
    // granted with the next SID and leaves before the line reads drained at both levels
    note("ring reset while a DTU waits for its grant");
    wait_recovered(30.0);
    disable_line(0);
    write_line_config(0, setting(255, 16, 2, 4, 1, 1));
    ring_flush();
    enable_lines(16'h0001);
    hold_waiting_dtu(0, granted, waiting);
    ring_reset_begin();
    #(RING_RESET_CYCLES * 10.0);
    ring_reset_end();
    ring_after_reset();
    check_top_waiting(0, 2, 0, "drained after the ring reset while a DTU waits for its grant");
    map_stall[0] = 0;
    for (int l = 0; l < 16; l++) begin
      if (!mask[l]) continue;
      wait_status(0, 8 * l + 5, 3, 2, 20.0, $sformatf("line %0d top drain after ring reset", l));
      wait_status(part_of(l) + 1, 8 * local_of(l) + 5, 3, 2, 20.0,
                  $sformatf("line %0d partition drain after ring reset", l));
    end
    wait_cycles(200);
    check_waiting_sid(waiting, 4);
    for (int l = 0; l < 16; l++) if (mask[l]) close_stream(l);
    wait_cycles(1000);

    finish_checks(30.0);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run: alignment in and out of phase
  // ---------------------------------------------------------------------------

  task automatic run_align();
    line_setting settings[16];
    bit [15:0] mask;
    longint words;
    longint moved[4];

    power_up();
    mask = 16'h00ff;
    for (int l = 0; l < 8; l++) settings[l] = setting(128, 8, 1, 4, 4, 2);
    settings[2] = setting(255, 16, 1, 4, 1, 1);
    settings[5] = setting(50, 6, 2, 4, 2, 5);
    setup_lines(settings, mask);
    for (int k = 0; k < 4; k++) map_ready_percent[k] = 75;
    traffic_mask = mask;
    traffic_on = 1;
    fork
      traffic_keeper();
    join_none
    wait_cycles(1000);

    for (int round = 0; round < 2; round++) begin
      for (int count = 0; count < 4; count++) begin
        words = framer_words_taken;
        for (int k = 0; k < 4; k++) moved[k] = map_words_taken[k];
        send_align(count);
        note($sformatf("aligned with the counters at %0d", count));
        wait_cycles(400 + 97 * count);
        check(framer_words_taken > words, "framer port stopped after the alignment");
        for (int k = 0; k < 4; k++) begin
          check(map_words_taken[k] > moved[k],
                $sformatf("stream %0d stopped after the alignment", k));
        end
      end
    end

    traffic_on = 0;
    finish_checks(30.0);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // DTU waiting for its grant
  // ---------------------------------------------------------------------------

  // Two DTUs leave, then with the stream stalled the third takes every credit of the
  // partition and the fourth waits for credit at the head of the ingress. The DTUs must
  // each fill the staging buffer and be longer than the ingress FIFO
  task automatic hold_waiting_dtu(int l, output framer_dtu granted, output framer_dtu waiting);
    framer_dtu second;
    void'(queue_dtu(l));
    second = queue_dtu(l);
    wait_dtu_recovered(second, 20.0);
    map_stall[part_of(l)] = 1;
    granted = queue_dtu(l);
    waiting = queue_dtu(l);
    wait_accepted(granted);
    wait_offered(waiting);
    wait_cycles(1500);
    check(!waiting.accepted, $sformatf("line %0d DTU %0d taken whole with every credit held", l,
                                       waiting.serial));
    note($sformatf("line %0d: DTU %0d waits for credit behind SID %0d", l, waiting.serial,
                   sid_of_dtu(granted)));
  endtask

  // Compare the masked bits of a line's top LINE_STATUS
  task automatic check_top_status(int l, int mask, int value, string what);
    int status;
    ring_read(0, 8 * l + 5, status);
    check((status & mask) == value, $sformatf("line %0d top LINE_STATUS reads %0h %s", l,
                                              status, what));
  endtask

  // Read the status three times while the DTU still waits
  task automatic check_top_waiting(int l, int mask, int value, string what);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(300);
      check_top_status(l, mask, value, what);
    end
  endtask

  // Check the SID of a DTU that waited through a disable
  function automatic void check_waiting_sid(framer_dtu dtu, int sid);
    if (!dtu.recovered) begin
      fail($sformatf("line %0d DTU %0d, reached before the disable, never left the block",
                     dtu.line, dtu.serial));
    end else begin
      check(dtu.sid == sid, $sformatf("line %0d DTU %0d, reached before the disable, has SID %0d, expected %0d",
                                      dtu.line, dtu.serial, dtu.sid, sid));
    end
  endfunction

  // Wait until the port has taken the first word of a DTU
  task automatic wait_first_word(framer_dtu dtu, real timeout_us);
    realtime start;
    start = $realtime;
    while (!dtu.accepted && !(framer_current == dtu && framer_word > 0)) begin
      if ($realtime - start > timeout_us * 1000.0) begin
        fail_now($sformatf("first word of line %0d DTU %0d not taken within %0.1f us", dtu.line,
                           dtu.serial, timeout_us));
      end
      @(cycle_done);
    end
  endtask

  // Disable a line whose DTU waits at the ingress head
  // The waiting line needs short DTUs of 8 entries. Two of them take the partition's credit,
  // and the third is small enough to leave room in the ingress FIFO for the first words of the
  // DTU of line l behind it. That DTU is longer than the FIFO, so it cannot be taken whole
  // before its grant.
  task automatic disable_at_head(int waiter, int l, int sid);
    framer_dtu ahead[3];
    framer_dtu behind;
    int stream;
    int new_r;
    int read_r;
    stream = part_of(waiter);

    // Hold the waiter's DTU for credit, then offer line l's DTU behind it
    map_stall[stream] = 1;
    for (int i = 0; i < 3; i++) ahead[i] = queue_dtu(waiter);
    behind = queue_dtu(l);
    wait_first_word(behind, 20.0);
    wait_cycles(1500);
    check(!behind.accepted, $sformatf("line %0d DTU %0d taken whole while line %0d waits for credit",
                                      l, behind.serial, waiter));

    // Disable at the top while the DTU waits
    ring_write(0, 8 * l, 0);
    ring_flush();
    top_enable[l] = 0;

    // Write another R while the line drains. The node takes it, because the enable is 0, but
    // the core copy is loaded only as the line becomes active again, so the waiting DTU of the
    // old activation must still be coded with the old R.
    new_r = (top_ring[l].r + 4) % 17;
    ring_write(0, 8 * l + 2, new_r);
    ring_read(0, 8 * l + 2, read_r);
    check(read_r == new_r, $sformatf("line %0d LINE_R reads %0d after a write of %0d while it drains",
                                     l, read_r, new_r));
    top_ring[l].r = new_r;
    check_top_waiting(l, 3, 0, "while its DTU waits at the ingress head");

    // Release the stream and finish the documented sequence
    map_stall[stream] = 0;
    wait_status(0, 8 * l + 5, 2, 2, 20.0, $sformatf("line %0d top drain", l));
    check(behind.accepted, $sformatf("line %0d top reads drained before its DTU %0d was granted", l,
                                     behind.serial));
    wait_dtu_recovered(behind, 10.0);
    check_waiting_sid(behind, sid);
    ring_write(part_of(l) + 1, 8 * local_of(l), 0);
    ring_flush();
    part_enable[l] = 0;
    wait_status(part_of(l) + 1, 8 * local_of(l) + 5, 2, 2, 20.0,
                $sformatf("line %0d partition drain", l));
    close_stream(l);
    wait_dtu_recovered(ahead[2], 10.0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: configuration
  // ---------------------------------------------------------------------------

  task automatic run_config();
    line_setting settings[16];
    line_setting changed;
    int id_n;
    int id_branches;
    int id_unused;
    int id_far;
    framer_dtu first;
    framer_dtu granted;
    framer_dtu waiting;
    framer_dtu behind;
    framer_dtu lead[16];

    power_up();

    // Windows summing to 63 move twice between groups of four lines, each group filling them
    // with small DTUs. If a disabled line kept its held slots, the third group would find
    // every slot held and stop
    for (int group = 0; group < 3; group++) begin
      bit [15:0] mask;
      mask = 16'h000f << (4 * group);
      note($sformatf("full windows on lines %0d to %0d", 4 * group, 4 * group + 3));
      for (int l = 4 * group; l < 4 * group + 4; l++) begin
        settings[l] = setting(32, 4, 1, (l % 4 == 3) ? 15 : 16, 1 + group, 1);
      end
      setup_lines(settings, mask);
      queue_in_turn(mask, 20);
      wait_recovered(20.0);
      if (group < 2) begin
        for (int l = 4 * group; l < 4 * group + 4; l++) disable_line(l);
      end
    end

    // A write to the configuration of an active line is ignored at both levels
    note("write to the configuration of an active line");
    ring_write(0, 8 * 8 + 1, 100);
    ring_write(1, 8 * 2 + 3, 5);
    ring_flush();
    id_n = ring_post(0, 0, 8 * 8 + 1, 0);
    id_branches = ring_post(1, 0, 8 * 2 + 3, 0);
    ring_flush();
    check(ring_result[id_n] == 32, $sformatf("LINE_N of active line 8 reads %0d", ring_result[id_n]));
    check(ring_result[id_branches] == settings[8].branches,
          $sformatf("LINE_IL_I of active line 8 reads %0d", ring_result[id_branches]));
    queue_in_turn(16'h0100, 4);
    wait_recovered(10.0);

    // Reconfigure line 9 with the documented sequence while lines 8, 10 and 11 keep running
    note("reconfigure line 9 while lines 8, 10 and 11 run");
    traffic_mask = 16'h0d00;
    traffic_on = 1;
    fork
      traffic_keeper();
    join_none
    wait_cycles(500);
    disable_line(9);
    changed = setting(200, 12, 2, 8, 4, 3);
    write_line_config(9, changed);
    ring_flush();
    enable_lines(16'h0200);
    for (int i = 0; i < 3; i++) void'(queue_dtu(9));
    wait_cycles(3000);
    traffic_on = 0;
    wait_recovered(20.0);

    // Enable written again while line 10 drains: taken once drained, SIDs from 1
    note("enable of line 10 written while it drains");
    for (int i = 0; i < 6; i++) begin
      framer_dtu dtu;
      dtu = queue_dtu(10);
      dtu.may_drop = 1;
    end
    wait_cycles(400);
    ring_write(0, 8 * 10, 0);
    ring_write(0, 8 * 10, 1);
    ring_flush();
    line_check[10].allow_restart(next_serial);
    wait_status(0, 8 * 10 + 5, 1, 1, 20.0, "line 10 active again after draining");
    wait_recovered(20.0);
    first = queue_dtu(10);
    wait_dtu_recovered(first, 10.0);
    check(first.sid == 1, $sformatf("line 10 counts on from SID %0d after it became active again",
                                    first.sid));

    // Line 0 disabled at the top while its fourth DTU waits for credit. That DTU was reached,
    // so it is still granted with SID 4, and the top reads drained only after it has been sent
    note("line 0 disabled while a DTU waits for its grant");
    settings[0] = setting(255, 16, 2, 4, 1, 1);
    settings[1] = setting(255, 16, 2, 4, 1, 1);
    setup_lines(settings, 16'h0003);
    hold_waiting_dtu(0, granted, waiting);
    behind = queue_dtu(1);
    ring_write(0, 8 * 0, 0);
    ring_flush();
    top_enable[0] = 0;
    check_top_waiting(0, 2, 0, "drained while a DTU waits for its grant");

    // Finish the documented sequence, after which stream 0 carries nothing of line 0
    map_stall[0] = 0;
    wait_status(0, 8 * 0 + 5, 2, 2, 40.0, "line 0 top drain");
    check(waiting.accepted, "line 0 top reads drained before its waiting DTU was granted");
    ring_write(1, 8 * 0, 0);
    ring_flush();
    part_enable[0] = 0;
    wait_status(1, 8 * 0 + 5, 2, 2, 40.0, "line 0 partition drain");
    close_stream(0);
    settings[0] = setting(100, 16, 4, 4, 1, 1);
    write_line_config(0, settings[0]);
    ring_flush();
    wait_cycles(2000);
    check_waiting_sid(waiting, 4);
    wait_dtu_recovered(behind, 10.0);

    // Disabled and enabled again while a DTU waits: the line stays inactive until that DTU has
    // taken SID 4 of the old activation and been sent, and the new activation starts at SID 1
    note("line 0 disabled and enabled again while a DTU waits for its grant");
    enable_lines(16'h0001);
    hold_waiting_dtu(0, granted, waiting);
    ring_write(0, 8 * 0, 0);
    ring_write(0, 8 * 0, 1);
    ring_flush();
    line_check[0].allow_restart(next_serial);
    check_top_waiting(0, 2, 0, "drained while a DTU of its old activation waits for its grant");
    map_stall[0] = 0;
    wait_dtu_recovered(waiting, 20.0);
    check_waiting_sid(waiting, 4);
    wait_status(0, 8 * 0 + 5, 1, 1, 40.0, "line 0 active again");
    first = queue_dtu(0);
    wait_dtu_recovered(first, 10.0);
    check(first.sid == 1, $sformatf("line 0 new activation starts at SID %0d", first.sid));

    // Lines 1 to 15 each disabled with a DTU at the ingress head, behind a DTU of line 0 that
    // waits for credit. An ACKed DTU before it leaves the line owning no slot, so only the
    // reached DTU keeps the top from reading drained
    note("lines 1 to 15 disabled while a DTU waits at the ingress head");
    disable_lines(16'h0f03);
    settings[0] = setting(18, 16, 8, 4, 1, 1);
    for (int l = 1; l < 16; l++) settings[l] = setting(64, 8, 1, 4, 1, 1);
    setup_lines(settings, 16'hffff);
    for (int l = 1; l < 16; l++) lead[l] = queue_dtu(l);
    wait_recovered(20.0);
    for (int l = 1; l < 16; l++) rrc_send(l, lead[l].sid, 0, 0);
    wait_rrc_sent();
    for (int l = 1; l < 16; l++) begin
      note($sformatf("line %0d disabled behind a DTU of line 0", l));
      disable_at_head(0, l, next_sid(lead[l].sid));
    end

    // Line 0 the same way, behind a DTU of line 4
    note("line 0 disabled behind a DTU of line 4");
    disable_line(0);
    settings[0] = setting(64, 8, 1, 4, 1, 1);
    settings[4] = setting(18, 16, 8, 4, 1, 1);
    setup_lines(settings, 16'h0011);
    lead[0] = queue_dtu(0);
    wait_dtu_recovered(lead[0], 10.0);
    rrc_send(0, lead[0].sid, 0, 0);
    wait_rrc_sent();
    disable_at_head(4, 0, next_sid(lead[0].sid));

    // Unused addresses read 0 and ignore writes; a request past the last node comes back
    note("unused addresses, and a request past the last node");
    ring_write(0, 'h102, 'h1234);
    ring_write(0, 8 * 4 + 6, 'h55);
    ring_write(3, 8 * 3 + 7, 'h66);
    ring_write(6, 'h10, 'h77);
    id_n = ring_post(0, 0, 'h102, 0);
    id_branches = ring_post(0, 0, 8 * 4 + 6, 0);
    id_unused = ring_post(3, 0, 8 * 3 + 7, 0);
    id_far = ring_post(2, 0, 'h40, 0);
    ring_flush();
    check(ring_result[id_n] == 0 && ring_result[id_branches] == 0 && ring_result[id_unused] == 0 &&
          ring_result[id_far] == 0, "an unused register address did not read 0");

    // 260 dropped DTUs on a line that is not enabled: the framing counter wraps
    note("framing error counter wraps");
    for (int i = 0; i < 260; i++) void'(queue_dtu(15, FRAME_EARLY_EOP, 1, 0));
    wait_framer_empty(20.0);

    finish_checks(30.0);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run: counterexample scenarios of the queue models
  // ---------------------------------------------------------------------------

  // Stream position of the given occurrence of a SID on a line, or -1
  function automatic int position_of(int l, int sid, int occurrence);
    int seen;
    seen = 0;
    foreach (streams[l].sids[i]) begin
      if (streams[l].sids[i] == sid) begin
        seen++;
        if (seen == occurrence) return i;
      end
    end
    return -1;
  endfunction

  task automatic run_models();
    line_setting settings[16];
    framer_dtu first;
    framer_dtu second;
    framer_dtu third;
    framer_dtu held;
    framer_dtu last;
    int windows[16];
    longint start;
    longint limit;

    power_up();
    windows = '{2, 2, 2, 1, 12, 0, 4, 2, 12, 0, 0, 4, 0, 0, 0, 0};
    for (int l = 0; l < 16; l++) begin
      if (windows[l] > 0) settings[l] = setting(64, 16, 1, windows[l], 1, 1);
    end
    settings[6] = setting(12, 0, 1, 4, 1, 1);
    setup_lines(settings, 16'h09df);

    // 1: each DTU granted while the one before is still being packed or sent, window of one
    note("queue model scenario 1: ageing before the first read");
    first = queue_dtu(3);
    second = queue_dtu(3);
    third = queue_dtu(3);
    wait_dtu_recovered(second, 10.0);
    rrc_send(3, 1, 1, 1);
    wait_dtu_recovered(third, 10.0);
    check(first.sid == 1 && second.sid == 2 && third.sid == 3, "line 3 SIDs not 1, 2, 3");

    // 2: NACK then ACK while line 4's committed replay waits for credit, so the replay of
    // line 0 stays listed and the ACK cancels it
    note("queue model scenario 2: NACK then ACK of one SID");
    first = queue_dtu(0);
    wait_dtu_recovered(first, 10.0);
    held = queue_dtu(4);
    wait_dtu_recovered(held, 10.0);
    map_stall[0] = 1;
    for (int i = 0; i < 8; i++) last = queue_dtu(4);
    wait_accepted(last);
    wait_cycles(400);
    rrc_send(4, held.sid, 1, 0);
    expect_replay(4, held.sid, 1);
    wait_rrc_sent();
    wait_cycles(40);
    rrc_send(0, first.sid, 1, 0);
    rrc_send(0, first.sid, 0, 0);
    wait_rrc_sent();
    wait_cycles(40);
    map_stall[0] = 0;
    second = queue_dtu(0);
    wait_dtu_recovered(second, 10.0);
    wait_replays(4, 10.0);
    check(second.sid == 2, $sformatf("line 0 second DTU has SID %0d", second.sid));

    // 3: ACK and NACK right after the last framer word, while the DTU is being written
    note("queue model scenario 3: ACK during the write");
    first = queue_dtu(7);
    wait_accepted(first);
    rrc_send(7, 1, 0, 1);
    rrc_send(7, 1, 1, 1);
    wait_dtu_recovered(first, 10.0);
    second = queue_dtu(7);
    wait_dtu_recovered(second, 10.0);
    rrc_send(7, 1, 1, 0);
    expect_replay(7, 1, 1);
    wait_replays(7, 10.0);

    // 4: ACK 50 ns after the NACK of a DTU whose replay waits for credit, then 20 DTUs that
    // need every credit of partition 0 back
    note("queue model scenario 4: ACK after the commit");
    map_stall[0] = 1;
    held = queue_dtu(8);
    for (int i = 0; i < 7; i++) last = queue_dtu(8);
    wait_accepted(last);
    wait_cycles(400);
    rrc_send(8, sid_of_dtu(held), 1, 0);
    expect_replay(8, sid_of_dtu(held), 1);
    wait_rrc_sent();
    wait_cycles(longint'(50.0 / period_ns));
    rrc_send(8, sid_of_dtu(held), 0, 0);
    wait_rrc_sent();
    map_stall[0] = 0;
    wait_replays(8, 10.0);
    start = cycle;
    for (int i = 0; i < 20; i++) last = queue_dtu(8);
    wait_dtu_recovered(last, 10.0);
    limit = 20 * 128 * 5 / 4 + 600;
    note($sformatf("20 DTUs of line 8 took %0d cycles after the replay", cycle - start));
    check(cycle - start <= limit, $sformatf("20 DTUs of line 8 took %0d cycles, more than %0d",
                                            cycle - start, limit));

    // 5: NACK and the next DTU in the same clk_div4 cycle: the replay goes first
    note("queue model scenario 5: new DTU against the replay");
    first = queue_dtu(11);
    wait_dtu_recovered(first, 10.0);
    wait_cycles(100);
    rrc_send(11, first.sid, 1, 0);
    expect_replay(11, first.sid, 1);
    second = queue_dtu(11);
    wait_dtu_recovered(second, 10.0);
    wait_replays(11, 10.0);
    check(position_of(11, first.sid, 2) >= 0 &&
          position_of(11, first.sid, 2) < position_of(11, second.sid, 1),
          "line 11: the next DTU left ahead of the replay");

    // 6: DTUs of line 6 at the smallest size that the limits accept (Q x N = 12) back to
    // back, with RRC messages for line 6 and DTUs of other lines in between
    note("queue model scenario 6: short DTUs with RRC messages");
    for (int i = 0; i < 48; i++) begin
      void'(queue_dtu(6));
      if (i % 6 == 0) begin
        void'(queue_dtu(1));
        void'(queue_dtu(2));
      end
      if (i % 3 == 0) rrc_send(6, 200 + i, i % 2, 1);
    end
    wait_framer_empty(20.0);
    wait_recovered(20.0);

    // 7: NACKs for two lines in consecutive clk_div4 cycles: one replay each
    note("queue model scenario 7: two commits back to back");
    first = queue_dtu(2);
    second = queue_dtu(1);
    wait_dtu_recovered(first, 10.0);
    wait_dtu_recovered(second, 10.0);
    rrc_send(2, first.sid, 1, 0);
    rrc_send(1, second.sid, 1, 0);
    expect_replay(2, first.sid, 1);
    expect_replay(1, second.sid, 1);
    wait_replays(2, 10.0);
    wait_replays(1, 10.0);

    finish_checks(30.0);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run: Reed-Solomon vectors, limits of the configuration, SID wrap
  // ---------------------------------------------------------------------------

  typedef struct {
    int n;
    int r;
    byte unsigned codeword[$];
  } rs_vector_t;

  rs_vector_t vectors[$];

  function automatic int hex_value(string token);
    int value;
    value = 0;
    for (int i = 0; i < token.len(); i++) begin
      byte character;
      character = token[i];
      value = value * 16;
      if (character >= "0" && character <= "9") value += character - "0";
      else if (character >= "a" && character <= "f") value += character - "a" + 10;
      else if (character >= "A" && character <= "F") value += character - "A" + 10;
      else return -1;
    end
    return value;
  endfunction

  // Lines of the form: vector N R followed by the N codeword bytes in hex
  task automatic read_vectors(string path);
    int file;
    string text;
    string tokens[$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(text, file)) begin
      string token;
      tokens.delete();
      token = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "#") break;
        if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
          if (token.len() > 0) tokens.push_back(token);
          token = "";
        end else begin
          token = {token, string'(text[i])};
        end
      end
      if (token.len() > 0) tokens.push_back(token);
      if (tokens.size() == 0) continue;
      if (tokens[0] != "vector" || tokens.size() < 3) begin
        fail($sformatf("%s: unreadable line: %s", path, text));
        continue;
      end
      begin
        rs_vector_t vector;
        vector.n = tokens[1].atoi();
        vector.r = tokens[2].atoi();
        for (int i = 3; i < tokens.size(); i++) begin
          int value;
          value = hex_value(tokens[i]);
          if (value < 0 || value > 255) fail($sformatf("%s: bad byte %s", path, tokens[i]));
          vector.codeword.push_back(byte'(value));
        end
        if (vector.codeword.size() != vector.n) begin
          fail($sformatf("%s: vector has %0d bytes, N is %0d", path, vector.codeword.size(),
                         vector.n));
        end else begin
          vectors.push_back(vector);
        end
      end
    end
    $fclose(file);
    note($sformatf("read %0d vectors from %s", vectors.size(), path));
  endtask

  // Queue a Q=2 DTU whose second codeword carries the vector's message
  function automatic framer_dtu queue_vector_dtu(int l, rs_vector_t vector);
    framer_dtu dtu;
    int k_bytes;
    dtu = new_dtu(l);
    k_bytes = vector.n - vector.r;
    for (int b = 0; b < k_bytes; b++) dtu.offered[k_bytes + b] = vector.codeword[b];
    dtu.frame(FRAME_NORMAL, 1, 0);
    framer_queue.push_back(dtu);
    return dtu;
  endfunction

  task automatic run_vectors();
    line_setting settings[16];
    framer_dtu vector_dtus[$];
    int vector_lines[$];
    int wrap_line;
    int wrap_count;

    read_vectors("tests/cases/rs_vectors.txt");
    check(vectors.size() >= 2, "fewer than two RS vectors");

    // The model against the published vectors
    foreach (vectors[v]) begin
      byte_list_t message;
      byte_list_t parity;
      byte_list_t expected;
      for (int b = 0; b < vectors[v].n - vectors[v].r; b++) message.push_back(vectors[v].codeword[b]);
      for (int b = vectors[v].n - vectors[v].r; b < vectors[v].n; b++) expected.push_back(vectors[v].codeword[b]);
      parity = rs_code::parity(message, vectors[v].r);
      check(parity == expected, $sformatf("model parity differs from vector %0d", v));
    end

    power_up();

    // One Q=2 line per vector size, and lines at the limits of the configuration
    settings[0] = setting(vectors[0].n, vectors[0].r, 2, 8, 1, 1);
    settings[4] = setting(vectors[1].n, vectors[1].r, 2, 8, 1, 1);
    // The wrap line has N = R + 2 in three codewords, the 12 bytes that Q x N must reach
    wrap_line = 2;
    settings[2] = setting(4, 2, 3, 16, 1, 1);
    settings[5] = setting(20, 0, 1, 7, 2, 1);
    settings[9] = setting(32, 16, 16, 16, 16, 1);
    settings[7] = setting(18, 16, 1, 8, 12, 31);
    setup_lines(settings, 16'h02b5);

    // Published vectors in the second codeword
    foreach (vectors[v]) begin
      int l;
      l = -1;
      for (int m = 0; m < 16; m++) begin
        if (m == 0 || m == 4) begin
          if (settings[m].n == vectors[v].n && settings[m].r == vectors[v].r) l = m;
        end
      end
      if (l < 0) continue;
      vector_dtus.push_back(queue_vector_dtu(l, vectors[v]));
      vector_lines.push_back(v);
    end

    // SID wrap with an all-zero payload: a data DTU never looks idle
    wrap_count = 300;
    for (int i = 0; i < wrap_count; i++) begin
      void'(queue_dtu(wrap_line, FRAME_NORMAL, 1, 0, 0));
      if (i % 60 == 0) begin
        void'(queue_dtu(5));
        void'(queue_dtu(9));
        void'(queue_dtu(7));
      end
    end

    wait_recovered(60.0);

    // The block's codewords against the published bytes themselves
    foreach (vector_dtus[i]) begin
      rs_vector_t vector;
      framer_dtu dtu;
      byte_list_t coded;
      bit same;
      dtu = vector_dtus[i];
      vector = vectors[vector_lines[i]];
      if (!dtu.recovered) continue;
      coded = line_check[dtu.line].coded_by_sid[dtu.sid];
      same = 1;
      for (int b = 0; b < vector.n; b++) if (coded[vector.n + b] != vector.codeword[b]) same = 0;
      check(same, $sformatf("second codeword on line %0d differs from vector %0d", dtu.line,
                            vector_lines[i]));
      note($sformatf("vector %0d (N=%0d R=%0d) matches on line %0d", vector_lines[i], vector.n,
                     vector.r, dtu.line));
    end
    check(line_check[wrap_line].new_count == wrap_count,
          $sformatf("line %0d: %0d of %0d zero-payload DTUs recovered", wrap_line,
                    line_check[wrap_line].new_count, wrap_count));

    finish_checks(30.0);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run: corner settings
  // ---------------------------------------------------------------------------

  task automatic run_corners();
    line_setting settings[16];
    framer_dtu held[$];
    framer_dtu dtu;
    framer_dtu turn_dtus[$];
    int turn_lines[3] = '{1, 9, 13};

    power_up();

    // Line 3 fills almost all of its interleaver memory. Lines 12 and 14 use every branch
    settings[3] = setting(255, 16, 1, 4, 16, 17);
    settings[5] = setting(33, 4, 1, 8, 1, 1);
    settings[6] = setting(32, 4, 1, 16, 1, 1);
    settings[12] = setting(255, 16, 1, 4, 16, 1);
    settings[14] = setting(255, 16, 1, 4, 16, 4);
    setup_lines(settings, 16'h5068);

    note("deep interleaver on line 3, 16 branches on lines 12 and 14");
    for (int i = 0; i < 12; i++) begin
      void'(queue_dtu(3));
      if (i < 6) begin
        void'(queue_dtu(12));
        void'(queue_dtu(14));
      end
    end
    wait_recovered(80.0);

    // Restart lines 12 and 14 with data still in their interleavers. Every branch must
    // start again from its base and send zero until it has filled
    note("lines 12 and 14 disabled and enabled again");
    for (int i = 0; i < 4; i++) begin
      void'(queue_dtu(12));
      void'(queue_dtu(14));
    end
    wait_framer_empty(20.0);
    disable_line(12);
    disable_line(14);
    enable_lines(16'h5000);
    for (int i = 0; i < 6; i++) begin
      void'(queue_dtu(12));
      void'(queue_dtu(14));
    end
    wait_recovered(40.0);

    // N = 33 needs two words per codeword. A burst on line 5 alone fills the staging
    // buffer of partition 1, so a DTU counted as one word would overrun it
    note("burst of N = 33 DTUs on line 5");
    for (int i = 0; i < 30; i++) void'(queue_dtu(5));
    wait_recovered(40.0);

    // Window of 16 on line 6: ACK SIDs 2 to 8, then SID 1. The oldest held entry is then
    // SID 9, and NACKs of SIDs 9 to 13 must each be replayed
    note("window of 16 with the entries behind the oldest acknowledged");
    for (int i = 0; i < 16; i++) held.push_back(queue_dtu(6));
    wait_dtu_recovered(held[15], 20.0);
    wait_cycles(400);
    for (int i = 1; i < 8; i++) rrc_send(6, held[i].sid, 0, 0);
    rrc_send(6, held[0].sid, 0, 0);
    for (int i = 8; i < 13; i++) begin
      rrc_send(6, held[i].sid, 1, 0);
      expect_replay(6, held[i].sid, 1);
    end
    wait_rrc_sent();
    wait_replays(6, 20.0);

    // Later NACKs of acknowledged SIDs match nothing
    rrc_send(6, held[0].sid, 1, 1);
    rrc_send(6, held[4].sid, 1, 1);
    wait_rrc_sent();

    // Stream 1 stalled with partition 1 full. Line 9 commits its replay first, and lines 1
    // and 13 list theirs while it waits for credit. Each DTU fills the staging buffer, so
    // the stream carries the replays in commit order, which takes turns after line 9
    note("replays of three lines of partition 1 take turns");
    settings[1] = setting(255, 16, 2, 4, 1, 1);
    settings[9] = setting(255, 16, 2, 4, 1, 1);
    settings[13] = setting(255, 16, 2, 4, 1, 1);
    setup_lines(settings, 16'h2202);
    turn_dtus.delete();
    foreach (turn_lines[i]) turn_dtus.push_back(queue_dtu(turn_lines[i]));
    foreach (turn_dtus[i]) wait_dtu_recovered(turn_dtus[i], 20.0);
    map_stall[1] = 1;
    dtu = queue_dtu(13);
    wait_accepted(dtu);
    wait_cycles(1200);
    replay_lines.delete();
    rrc_send(9, turn_dtus[1].sid, 1, 0);
    wait_rrc_sent();
    wait_cycles(60);
    rrc_send(1, turn_dtus[0].sid, 1, 0);
    rrc_send(13, turn_dtus[2].sid, 1, 0);
    wait_rrc_sent();
    wait_cycles(60);
    foreach (turn_dtus[i]) expect_replay(turn_lines[i], turn_dtus[i].sid, 1);
    map_stall[1] = 0;
    foreach (turn_lines[i]) wait_replays(turn_lines[i], 20.0);
    wait_dtu_recovered(dtu, 20.0);
    note($sformatf("replays reached stream 1 from lines %p", replay_lines));
    check(replay_lines.size() == 3 && replay_lines[0] == 9 && replay_lines[1] == 13 &&
          replay_lines[2] == 1, "replays of lines 9, 1 and 13 not sent in the order 9, 13, 1");

    // Well-formed DTUs of line 15, which was never set up, and of line 13, disabled with a
    // valid setting, are dropped and counted
    note("DTUs of lines that are not enabled");
    disable_line(13);
    for (int i = 0; i < 3; i++) begin
      void'(queue_dtu(15));
      void'(queue_dtu(13));
      void'(queue_dtu(5));
    end
    wait_framer_empty(20.0);

    finish_checks(40.0);
    check_line_status();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    read_options();
    void'($urandom(seed));
    rs_code::build_tables();
    note($sformatf("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "replay": run_replay();
      "resets": run_resets();
      "align": run_align();
      "config": run_config();
      "corners": run_corners();
      "vectors": run_vectors();
      "models": run_models();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

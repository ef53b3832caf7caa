// Ingress, arbiter and encoder bench
`timescale 1ns / 1ps

module rsi_front_tb;

  import rsi_pkg::*;

  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_DTUS = 4096;
  localparam int MAX_CODED = 1 << 20;

  // Clocks: clk_div2 rises with every second clk_core edge
  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  logic div2_tick = 1'b0;
  logic core_rst = 1'b1;
  logic ports_open = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      if (div2_tick) begin
        clk_div2 = 1'b1;
      end
      #0.5;
      clk_core = 1'b0;
      clk_div2 = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    div2_tick <= !div2_tick;
    cycle <= cycle + 1;
  end

  // Units under test
  logic                    fr_valid = 1'b0;
  logic                    fr_ready;
  logic [15:0]             fr_data = '0;
  logic [3:0]              fr_line = '0;
  logic                    fr_sop = 1'b0;
  logic                    fr_eop = 1'b0;
  logic [LINES-1:0]        line_active = '0;
  logic [LINES-1:0][7:0]   cfg_n;
  logic [LINES-1:0][4:0]   cfg_r;
  logic [LINES-1:0][4:0]   cfg_q;
  logic                    head_valid;
  logic [3:0]              head_line;
  logic                    head_first;
  logic                    head_take;
  logic [LINES-1:0]        lines_reached;
  logic [LINES-1:0]        lines_waiting;
  logic                    start;
  logic [7:0]              start_sid;
  logic                    msg_valid;
  logic [7:0]              msg_byte;
  logic                    msg_ready;
  logic [7:0]              count_framing;
  logic                    enc_start;
  logic [3:0]              enc_line;
  logic [7:0]              enc_n;
  logic [4:0]              enc_r;
  logic [4:0]              enc_q;
  logic [6:0]              enc_slot;
  logic                    enc_ready;
  logic                    free_valid = 1'b0;
  logic [6:0]              free_slot = '0;
  logic                    grant_valid;
  logic [3:0]              grant_line;
  logic [7:0]              grant_sid;
  logic [4:0]              grant_words;
  logic                    grant_first;
  logic                    replay_valid = 1'b0;
  logic [3:0]              replay_line = '0;
  logic [4:0]              replay_words = '0;
  logic                    replay_ack;
  logic [GROUPS-1:0]       credit_return = '0;
  logic                    cb_valid;
  logic [7:0]              cb_byte;
  logic                    cb_cw_last;
  logic                    cb_dtu_last;
  logic [6:0]              cb_slot;

  rsi_ingress u_ingress (
    .clk_core(clk_core),
    .clk_div2(clk_div2),
    .core_rst(core_rst),
    .div2_tick(div2_tick),
    .ports_open(ports_open),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_data(fr_data),
    .fr_line(fr_line),
    .fr_sop(fr_sop),
    .fr_eop(fr_eop),
    .line_active(line_active),
    .cfg_n(cfg_n),
    .cfg_r(cfg_r),
    .cfg_q(cfg_q),
    .head_valid(head_valid),
    .head_line(head_line),
    .head_first(head_first),
    .head_take(head_take),
    .lines_reached(lines_reached),
    .start(start),
    .start_sid(start_sid),
    .msg_valid(msg_valid),
    .msg_byte(msg_byte),
    .msg_ready(msg_ready),
    .count_framing(count_framing)
  );

  rsi_arbiter u_arbiter (
    .clk_core(clk_core),
    .core_rst(core_rst),
    .div2_tick(div2_tick),
    .cfg_n(cfg_n),
    .cfg_r(cfg_r),
    .cfg_q(cfg_q),
    .head_valid(head_valid),
    .head_line(head_line),
    .head_first(head_first),
    .head_take(head_take),
    .lines_waiting(lines_waiting),
    .start(start),
    .start_sid(start_sid),
    .enc_start(enc_start),
    .enc_line(enc_line),
    .enc_n(enc_n),
    .enc_r(enc_r),
    .enc_q(enc_q),
    .enc_slot(enc_slot),
    .enc_ready(enc_ready),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .grant_valid(grant_valid),
    .grant_line(grant_line),
    .grant_sid(grant_sid),
    .grant_words(grant_words),
    .grant_first(grant_first),
    .replay_valid(replay_valid),
    .replay_line(replay_line),
    .replay_words(replay_words),
    .replay_ack(replay_ack),
    .credit_return(credit_return)
  );

  rsi_rs_encoder u_encoder (
    .clk_core(clk_core),
    .core_rst(core_rst),
    .enc_start(enc_start),
    .enc_line(enc_line),
    .enc_n(enc_n),
    .enc_r(enc_r),
    .enc_q(enc_q),
    .enc_slot(enc_slot),
    .enc_ready(enc_ready),
    .msg_valid(msg_valid),
    .msg_byte(msg_byte),
    .msg_ready(msg_ready),
    .cb_valid(cb_valid),
    .cb_byte(cb_byte),
    .cb_cw_last(cb_cw_last),
    .cb_dtu_last(cb_dtu_last),
    .cb_slot(cb_slot)
  );

  int errors = 0;

  task automatic fail(string text);
    if (errors < 20) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // GF(256) reference by log tables and long division
  int gf_exp[0:511];
  int gf_log[0:255];

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void encode(input int message[], input int r, output int codeword[]);
    int gen[0:16];
    int next[0:16];
    int k;
    k = message.size();
    codeword = new[k + r];
    for (int i = 0; i <= 16; i++) begin
      gen[i] = 0;
    end
    gen[0] = 1;
    for (int root_index = 0; root_index < r; root_index++) begin
      for (int i = 0; i <= root_index + 1; i++) begin
        next[i] = (i <= root_index ? gen[i] : 0) ^ (i > 0 ? gf_mul(gen[i-1], gf_exp[root_index]) : 0);
      end
      for (int i = 0; i <= root_index + 1; i++) begin
        gen[i] = next[i];
      end
    end
    for (int i = 0; i < k + r; i++) begin
      codeword[i] = i < k ? message[i] : 0;
    end
    for (int i = 0; i < k; i++) begin
      int lead;
      lead = codeword[i];
      if (lead != 0) begin
        for (int j = 1; j <= r; j++) begin
          codeword[i+j] = codeword[i+j] ^ gf_mul(lead, gen[j]);
        end
      end
    end
    for (int i = 0; i < k; i++) begin
      codeword[i] = message[i];
    end
  endfunction

  // Line configuration of the bench
  int line_n[LINES];
  int line_r[LINES];
  int line_q[LINES];
  int next_sid[LINES];
  bit line_fresh[LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      cfg_n[line] = 8'(line_n[line]);
      cfg_r[line] = 5'(line_r[line]);
      cfg_q[line] = 5'(line_q[line]);
    end
  end

  function automatic bit shape_ok(int line);
    int words;
    words = line_q[line] * ((line_n[line] + 31) / 32);
    return line_r[line] <= 16 && line_n[line] >= line_r[line] + 2 && line_q[line] * line_n[line] >= 12
           && words <= 16 && words <= STAGE_DEPTH;
  endfunction

  task automatic set_line(int line, int n, int r, int q);
    line_n[line] = n;
    line_r[line] = r;
    line_q[line] = q;
  endtask

  // Disable a line for a few cycles, which restarts its SIDs at 1
  task automatic restart_line(int line);
    line_active[line] = 1'b0;
    repeat (4) @(negedge clk_core);
    line_active[line] = 1'b1;
    next_sid[line] = 1;
    line_fresh[line] = 1'b1;
  endtask

  // Framer word list and the expected results
  logic [15:0] word_data[MAX_WORDS];
  logic [3:0]  word_line[MAX_WORDS];
  bit          word_sop[MAX_WORDS];
  bit          word_eop[MAX_WORDS];
  int          word_count = 0;
  int          word_index = 0;

  int expect_line[MAX_DTUS];
  int expect_sid[MAX_DTUS];
  int expect_words[MAX_DTUS];
  bit expect_first[MAX_DTUS];
  int expect_dtus = 0;
  int expect_framing = 0;
  bit expect_drop = 1'b0;

  byte unsigned coded_byte[MAX_CODED];
  bit           coded_cw_last[MAX_CODED];
  bit           coded_dtu_last[MAX_CODED];
  int           coded_dtu[MAX_CODED];
  int           coded_count = 0;
  int           coded_checked = 0;

  // Queue up one DTU: word_total words, fr_eop on word eop_at (-1 for none)
  task automatic add_dtu(int line, int word_total, int eop_at);
    int data_bytes[];
    int needed;
    int kept;
    bit error_seen;
    int message[];
    int codeword[];
    int k;

    kept = (eop_at >= 0 && eop_at < word_total) ? eop_at + 1 : word_total;
    data_bytes = new[2 * kept];
    for (int i = 0; i < word_total; i++) begin
      word_data[word_count] = 16'($urandom);
      word_line[word_count] = i == 0 ? 4'(line) : 4'($urandom);
      word_sop[word_count] = i == 0;
      word_eop[word_count] = i == eop_at;
      if (i < kept) begin
        data_bytes[2*i] = int'(word_data[word_count][15:8]);
        data_bytes[2*i+1] = int'(word_data[word_count][7:0]);
      end
      word_count++;
    end

    if (!line_active[line] || !shape_ok(line) || expect_drop) begin
      expect_framing++;
      return;
    end

    k = line_n[line] - line_r[line];
    needed = line_q[line] * k;
    error_seen = !(eop_at == kept - 1 && kept == (needed + 1) / 2);
    if (error_seen) begin
      expect_framing++;
    end

    expect_line[expect_dtus] = line;
    expect_sid[expect_dtus] = next_sid[line];
    expect_words[expect_dtus] = line_q[line] * ((line_n[line] + 31) / 32);
    expect_first[expect_dtus] = line_fresh[line];
    next_sid[line] = next_sid[line] == 255 ? 1 : next_sid[line] + 1;
    line_fresh[line] = 1'b0;

    message = new[k];
    for (int codeword_index = 0; codeword_index < line_q[line]; codeword_index++) begin
      for (int i = 0; i < k; i++) begin
        int position;
        position = codeword_index * k + i;
        if (position == 0) begin
          message[i] = expect_sid[expect_dtus];
        end else if (position < 2 * kept) begin
          message[i] = data_bytes[position];
        end else begin
          message[i] = 0;
        end
      end
      encode(message, line_r[line], codeword);
      for (int i = 0; i < line_n[line]; i++) begin
        coded_byte[coded_count] = byte'(codeword[i]);
        coded_cw_last[coded_count] = i == line_n[line] - 1;
        coded_dtu_last[coded_count] = i == line_n[line] - 1 && codeword_index == line_q[line] - 1;
        coded_dtu[coded_count] = expect_dtus;
        coded_count++;
      end
    end
    expect_dtus++;
  endtask

  // A well-formed DTU of the line's own length
  task automatic add_good_dtu(int line);
    int needed;
    needed = line_q[line] * (line_n[line] - line_r[line]);
    add_dtu(line, (needed + 1) / 2, (needed + 1) / 2 - 1);
  endtask

  task automatic add_stray_word();
    word_data[word_count] = 16'($urandom);
    word_line[word_count] = 4'($urandom);
    word_sop[word_count] = 1'b0;
    word_eop[word_count] = 1'($urandom);
    word_count++;
  endtask

  // Framer: offers words on clk_div2 with optional gaps
  int framer_gap_percent = 0;

  always @(posedge clk_div2) begin
    int next_index;
    next_index = word_index;
    if (fr_valid && fr_ready) begin
      next_index = word_index + 1;
    end
    word_index <= next_index;
    fr_valid <= next_index < word_count && $urandom_range(0, 99) >= framer_gap_percent;
    fr_data <= word_data[next_index];
    fr_line <= word_line[next_index];
    fr_sop <= word_sop[next_index];
    fr_eop <= word_eop[next_index];
  end

  // The first clk_div2 edge of a reset clears fr_ready
  logic reset_seen = 1'b1;

  always @(posedge clk_div2) begin
    if ((reset_seen || !ports_open) && fr_ready) begin
      fail("fr_ready high in reset or before the ports open");
    end
    reset_seen <= core_rst;
  end

  // Queue controller model: free slots and replays on clk_div2
  bit   slots_enabled = 1'b1;
  int   slot_next = 0;
  int   grant_slot[MAX_DTUS];
  int   grants_seen = 0;
  int   replay_acks = 0;
  longint grant_cycle[MAX_DTUS];
  longint replay_ack_cycle = 0;

  always @(posedge clk_div2) begin
    if (!core_rst && grant_valid) begin
      if (!free_valid) begin
        fail("grant without a free slot offered");
      end
      if (grants_seen >= expect_dtus) begin
        fail($sformatf("unexpected grant of line %0d", grant_line));
      end else if (int'(grant_line) != expect_line[grants_seen]
                   || int'(grant_sid) != expect_sid[grants_seen]
                   || int'(grant_words) != expect_words[grants_seen]
                   || grant_first != expect_first[grants_seen]) begin
        fail($sformatf("grant %0d: line %0d sid %0d words %0d first %0b, expected %0d %0d %0d %0b", grants_seen,
                       grant_line, grant_sid, grant_words, grant_first, expect_line[grants_seen],
                       expect_sid[grants_seen], expect_words[grants_seen], expect_first[grants_seen]));
      end
      grant_slot[grants_seen] = int'(free_slot);
      grant_cycle[grants_seen] = cycle;
      grants_seen++;
      free_valid <= 1'b0;
    end else if (!free_valid && slots_enabled) begin
      free_valid <= 1'b1;
      free_slot <= 7'(slot_next);
      slot_next = (slot_next + 37) % 128;
    end else if (!slots_enabled) begin
      free_valid <= 1'b0;
    end
    if (!core_rst && replay_ack) begin
      if (!replay_valid) begin
        fail("replay_ack without a replay waiting");
      end
      replay_acks++;
      replay_ack_cycle = cycle;
      replay_valid <= 1'b0;
    end
  end

  // Pulses last one clk_div2 cycle and change only on clk_div2 edges
  logic grant_valid_before;
  logic replay_ack_before;
  bit   last_edge_div2;

  always @(posedge clk_div2) begin
    if (!core_rst && grant_valid && grant_valid_before) begin
      fail("grant_valid high for two clk_div2 cycles");
    end
    if (!core_rst && replay_ack && replay_ack_before) begin
      fail("replay_ack high for two clk_div2 cycles");
    end
    grant_valid_before <= grant_valid;
    replay_ack_before <= replay_ack;
  end

  logic [15:0] queue_side;
  logic [15:0] queue_side_before;

  assign queue_side = {grant_valid, grant_line, grant_sid[3:0], grant_words, replay_ack, grant_first};

  always @(negedge clk_core) begin
    if (!core_rst && queue_side != queue_side_before && !last_edge_div2) begin
      fail("queue signals changed off a clk_div2 edge");
    end
    queue_side_before <= queue_side;
  end

  always @(posedge clk_core) begin
    last_edge_div2 <= div2_tick;
  end

  // First cycle in which a new grant is seen
  longint grant_rise_cycle = 0;
  logic   grant_valid_seen = 1'b0;

  always @(posedge clk_core) begin
    if (grant_valid && !grant_valid_seen) begin
      grant_rise_cycle <= cycle;
    end
    grant_valid_seen <= grant_valid;
  end

  // Partition model: returns each reserved credit after a delay
  int     return_delay = 100;
  bit     returns_enabled[GROUPS];
  longint return_due[GROUPS][$];
  int     outstanding[GROUPS];
  int     outstanding_peak = 0;
  longint credit_return_cycle = 0;

  task automatic reserve(int group, int words);
    for (int i = 0; i < words; i++) begin
      return_due[group].push_back(cycle + longint'(return_delay + 4 * i));
    end
    outstanding[group] += words;
    if (outstanding[group] > outstanding_peak) begin
      outstanding_peak = outstanding[group];
    end
    if (outstanding[group] > STAGE_DEPTH) begin
      fail($sformatf("partition %0d holds %0d credits", group, outstanding[group]));
    end
  endtask

  always @(posedge clk_div2) begin
    if (!core_rst && grant_valid) begin
      reserve(int'(grant_line[1:0]), int'(grant_words));
    end
    if (!core_rst && replay_ack) begin
      reserve(int'(replay_line[1:0]), int'(replay_words));
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (returns_enabled[group] && return_due[group].size() > 0 && return_due[group][0] <= cycle) begin
        void'(return_due[group].pop_front());
        outstanding[group]--;
        credit_return[group] <= 1'b1;
        if (group == 1) begin
          credit_return_cycle = cycle;
        end
      end else begin
        credit_return[group] <= 1'b0;
      end
    end
  end

  // Check the reached lines that hold drained low
  // Every DTU from the head of the ingress until the clk_div2 edge that takes
  // its grant must show its line in lines_reached or lines_waiting, and a line
  // shown for long must have a DTU that is still to be granted.
  int heads_taken = 0;
  int shown_cycles[LINES];

  always @(posedge clk_core) begin
    if (!core_rst && head_valid && head_take) begin
      heads_taken <= heads_taken + 1;
    end
  end

  always @(negedge clk_core) begin
    logic [LINES-1:0] pending;
    logic [LINES-1:0] owed;
    logic [LINES-1:0] shown;
    pending = '0;
    owed = '0;
    shown = lines_reached | lines_waiting;
    if (!core_rst && head_valid) begin
      if (heads_taken >= expect_dtus || int'(head_line) != expect_line[heads_taken]) begin
        fail($sformatf("head of line %0d at the ingress, expected DTU %0d", head_line, heads_taken));
      end
    end
    for (int i = grants_seen; i < expect_dtus; i++) begin
      owed[expect_line[i]] = 1'b1;
      if (i < heads_taken + int'(head_valid)) begin
        pending[expect_line[i]] = 1'b1;
      end
    end
    for (int line = 0; line < LINES; line++) begin
      shown_cycles[line] = shown[line] ? shown_cycles[line] + 1 : 0;
      if (!core_rst && pending[line] && !shown[line]) begin
        fail($sformatf("line %0d has a reached DTU but shows none", line));
      end
      if (!core_rst && shown_cycles[line] > 8 && !owed[line]) begin
        fail($sformatf("line %0d shows a reached DTU but has none to grant", line));
      end
    end
  end

  // The framing count crosses as a Gray code, so it steps by at most one
  logic [7:0] framing_before = '0;
  logic       reset_before = 1'b1;

  always @(negedge clk_core) begin
    if (!core_rst && !reset_before && 8'(count_framing - framing_before) > 8'd1) begin
      fail($sformatf("count_framing stepped from %0d to %0d", framing_before, count_framing));
    end
    framing_before <= count_framing;
    reset_before <= core_rst;
  end

  // Start cycles of the encoder, for the spacing runs
  longint start_cycles[$];

  always @(posedge clk_core) begin
    if (!core_rst && enc_start) begin
      start_cycles.push_back(cycle);
    end
  end

  // Coded byte scoreboard
  int     run_first = 0;
  int     run_bubbles = 0;
  longint first_byte_cycle = 0;
  longint last_byte_cycle = 0;

  always @(posedge clk_core) begin
    if (!core_rst && cb_valid) begin
      if (coded_checked >= coded_count) begin
        fail($sformatf("unexpected coded byte %02x", cb_byte));
      end else begin
        if (cb_byte != coded_byte[coded_checked] || cb_cw_last != coded_cw_last[coded_checked]
            || cb_dtu_last != coded_dtu_last[coded_checked]) begin
          fail($sformatf("coded byte %0d of DTU %0d: %02x %0b %0b, expected %02x %0b %0b",
                         coded_checked, coded_dtu[coded_checked], cb_byte, cb_cw_last, cb_dtu_last,
                         coded_byte[coded_checked], coded_cw_last[coded_checked],
                         coded_dtu_last[coded_checked]));
        end
        if (coded_dtu[coded_checked] >= grants_seen) begin
          fail($sformatf("DTU %0d encoded before its grant", coded_dtu[coded_checked]));
        end else if (int'(cb_slot) != grant_slot[coded_dtu[coded_checked]]) begin
          fail($sformatf("DTU %0d in slot %0d, granted %0d", coded_dtu[coded_checked], cb_slot,
                         grant_slot[coded_dtu[coded_checked]]));
        end
      end
      if (coded_checked == run_first) begin
        first_byte_cycle = cycle;
      end
      last_byte_cycle = cycle;
      coded_checked <= coded_checked + 1;
    end else if (!core_rst && coded_checked > run_first && coded_checked < coded_count) begin
      run_bubbles++;
    end
  end

  task automatic wait_idle(int limit);
    int cycles;
    cycles = 0;
    while ((coded_checked < coded_count || word_index < word_count || grants_seen < expect_dtus)
           && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    repeat (40) @(negedge clk_core);
    if (coded_checked != coded_count || grants_seen != expect_dtus) begin
      fail($sformatf("stalled: %0d of %0d coded bytes, %0d of %0d grants, %0d of %0d words",
                     coded_checked, coded_count, grants_seen, expect_dtus, word_index, word_count));
    end
    if (int'(count_framing) != expect_framing % 256) begin
      fail($sformatf("framing errors %0d, expected %0d", count_framing, expect_framing % 256));
    end
  endtask

  task automatic begin_run();
    run_first = coded_count;
    run_bubbles = 0;
  endtask

  // Both framing events in one cycle, to show that the case was reached
  int framing_pairs = 0;

  always @(posedge clk_core) begin
    if (!core_rst && u_ingress.head_drop && u_ingress.fetch_error) begin
      framing_pairs++;
    end
  end

  // Tests
  int spacing_n[5] = '{12, 13, 14, 16, 20};
  int run_bytes = 0;
  int run_changes;
  int throughput_x10;

  initial begin
    gf_exp[0] = 1;
    for (int i = 1; i < 512; i++) begin
      gf_exp[i] = gf_exp[i-1] << 1;
      if (gf_exp[i] >= 256) begin
        gf_exp[i] = gf_exp[i] ^ 'h11d;
      end
    end
    for (int i = 0; i < 255; i++) begin
      gf_log[gf_exp[i]] = i;
    end
    for (int line = 0; line < LINES; line++) begin
      set_line(line, 255, 16, 1);
      next_sid[line] = 1;
      line_fresh[line] = 1'b1;
    end
    for (int group = 0; group < GROUPS; group++) begin
      returns_enabled[group] = 1'b1;
      outstanding[group] = 0;
    end

    // Reset, then open the ports
    repeat (12) @(negedge clk_core);
    core_rst = 1'b0;
    repeat (6) @(negedge clk_core);
    if (fr_ready) begin
      fail("fr_ready high before ports_open");
    end
    ports_open = 1'b1;
    line_active = '1;

    // Framing rules on line 5: N = 12, R = 6, K = 6 (three words)
    $display("front: framing rules");
    framer_gap_percent = 20;
    set_line(5, 12, 6, 1);
    set_line(9, 13, 8, 1);
    set_line(6, 255, 16, 16);
    line_active[7] = 1'b0;
    add_good_dtu(5);
    add_dtu(5, 2, 1);
    add_dtu(5, 5, 4);
    add_stray_word();
    add_stray_word();
    add_dtu(5, 2, -1);
    add_good_dtu(9);
    add_dtu(7, 3, 2);
    add_dtu(5, 3, -1);
    add_good_dtu(5);
    add_dtu(6, 4, 3);
    add_dtu(5, 1, 0);
    add_dtu(5, 8, 7);
    add_good_dtu(9);
    add_dtu(9, 3, 2);
    add_good_dtu(5);
    wait_idle(20000);
    $display("front: %0d DTUs granted, %0d framing errors counted", grants_seen, count_framing);

    // SID wrap: 260 short DTUs on line 2, then restart after a disable
    $display("front: SID wrap");
    framer_gap_percent = 0;
    set_line(2, 12, 10, 1);
    for (int i = 0; i < 260; i++) begin
      add_good_dtu(2);
    end
    wait_idle(40000);
    restart_line(2);
    add_good_dtu(2);
    add_good_dtu(2);
    wait_idle(2000);
    $display("front: %0d DTUs granted, last SID of line 2 was %0d", grants_seen, grant_sid);

    // Slot stall: no grant while the queue offers no slot
    $display("front: slot stall");
    slots_enabled = 1'b0;
    repeat (8) @(negedge clk_core);
    set_line(3, 100, 8, 1);
    add_good_dtu(3);
    repeat (300) @(negedge clk_core);
    if (grants_seen != expect_dtus - 1) begin
      fail("grant without a free slot");
    end
    slots_enabled = 1'b1;
    wait_idle(2000);

    // Credit stall and the return latency
    $display("front: credit stall");
    returns_enabled[1] = 1'b0;
    set_line(1, 255, 16, 2);
    add_good_dtu(1);
    add_good_dtu(1);
    while (grants_seen < expect_dtus - 1 || !head_valid) begin
      @(negedge clk_core);
    end
    repeat (100) @(negedge clk_core);
    if (grants_seen != expect_dtus - 1) begin
      fail("grant beyond the partition's credit");
    end
    returns_enabled[1] = 1'b1;
    while (grants_seen < expect_dtus) begin
      @(negedge clk_core);
    end
    repeat (4) @(negedge clk_core);
    $display("front: grant seen %0d clk_core cycles after the last credit pulse was set",
             grant_rise_cycle - credit_return_cycle);
    if (grant_rise_cycle - credit_return_cycle > 3 || grant_rise_cycle < credit_return_cycle) begin
      fail("credit return took more than 5 cycles from the partition pin");
    end
    wait_idle(4000);

    // Replay priority: partition 1 has a replay waiting for credit
    $display("front: replay priority");
    returns_enabled[1] = 1'b0;
    set_line(1, 64, 8, 1);
    set_line(5, 64, 8, 1);
    set_line(2, 64, 8, 1);
    add_good_dtu(1);
    add_good_dtu(1);
    add_good_dtu(1);
    add_good_dtu(1);
    add_good_dtu(1);
    add_good_dtu(1);
    add_good_dtu(1);
    add_good_dtu(1);
    while (grants_seen < expect_dtus) begin
      @(negedge clk_core);
    end
    @(negedge clk_div2);
    replay_line = 4'd9;
    replay_words = 5'd4;
    replay_valid = 1'b1;
    add_good_dtu(2);
    add_good_dtu(5);
    add_good_dtu(2);
    repeat (600) @(negedge clk_core);
    if (grants_seen != expect_dtus - 2 || replay_acks != 0) begin
      fail($sformatf("replay order: %0d grants of %0d, %0d replays", grants_seen, expect_dtus, replay_acks));
    end
    returns_enabled[1] = 1'b1;
    while (replay_acks == 0) begin
      @(negedge clk_core);
    end
    if (grants_seen != expect_dtus - 2) begin
      fail("new DTU of a partition granted ahead of its replay");
    end
    wait_idle(4000);
    if (grant_cycle[grants_seen-2] < replay_ack_cycle) begin
      fail("new DTU granted before the replay took its credit");
    end

    // Disable while DTUs wait
    // The two reached DTUs are still granted with their SIDs, the third is dropped.
    $display("front: disable while DTUs wait");
    set_line(12, 12, 4, 1);
    restart_line(12);
    add_good_dtu(12);
    add_good_dtu(12);
    add_good_dtu(12);
    wait_idle(2000);
    slots_enabled = 1'b0;
    repeat (8) @(negedge clk_core);
    add_good_dtu(12);
    add_good_dtu(12);
    expect_drop = 1'b1;
    add_good_dtu(12);
    expect_drop = 1'b0;
    repeat (100) @(negedge clk_core);
    if (!head_valid || head_line != 4'd12) begin
      fail("second DTU of line 12 not at the ingress head");
    end
    line_active[12] = 1'b0;
    repeat (100) @(negedge clk_core);
    if (grants_seen != expect_dtus - 2) begin
      fail("grant without a free slot");
    end
    slots_enabled = 1'b1;
    wait_idle(2000);
    $display("front: line 12 granted SID %0d last while disabled", grant_sid);

    // Disable and enable again while DTUs wait
    // The reached DTUs keep the old SID sequence, and the next DTU starts a new one.
    $display("front: disable and enable again while DTUs wait");
    restart_line(12);
    add_good_dtu(12);
    add_good_dtu(12);
    wait_idle(2000);
    slots_enabled = 1'b0;
    repeat (8) @(negedge clk_core);
    add_good_dtu(12);
    add_good_dtu(12);
    repeat (100) @(negedge clk_core);
    restart_line(12);
    add_good_dtu(12);
    add_good_dtu(12);
    repeat (100) @(negedge clk_core);
    if (grants_seen != expect_dtus - 4) begin
      fail("grant without a free slot");
    end
    slots_enabled = 1'b1;
    wait_idle(2000);

    // Ring reset while DTUs wait, so every line falls at once
    $display("front: ring reset while DTUs wait");
    for (int line = 4; line < 8; line++) begin
      set_line(line, 12, 4, 1);
    end
    slots_enabled = 1'b0;
    repeat (8) @(negedge clk_core);
    add_good_dtu(4);
    add_good_dtu(5);
    expect_drop = 1'b1;
    add_good_dtu(6);
    add_good_dtu(7);
    expect_drop = 1'b0;
    repeat (100) @(negedge clk_core);
    line_active = '0;
    repeat (100) @(negedge clk_core);
    slots_enabled = 1'b1;
    wait_idle(2000);
    if ((lines_reached | lines_waiting) != '0) begin
      fail("lines still show reached DTUs after their grants");
    end
    line_active = '1;
    for (int line = 0; line < LINES; line++) begin
      next_sid[line] = 1;
      line_fresh[line] = 1'b1;
    end
    for (int line = 4; line < 8; line++) begin
      add_good_dtu(line);
    end
    wait_idle(2000);

    // Throughput: 16 lines in turn, N up to 255, Q = 1 and 2
    framer_gap_percent = 0;
    return_delay = 300;
    line_active = '1;
    for (int shape = 0; shape < 3; shape++) begin
      for (int line = 0; line < LINES; line++) begin
        if (shape == 0) begin
          set_line(line, 255, 16, 1);
        end else if (shape == 1) begin
          set_line(line, 240, 8, 2);
        end else begin
          set_line(line, 255, 0, 1);
        end
      end
      $display("front: sustained load, 16 lines in turn, N %0d, R %0d, Q %0d", line_n[0], line_r[0], line_q[0]);
      begin_run();
      run_bytes = 0;
      run_changes = 0;
      for (int i = 0; i < 64; i++) begin
        add_good_dtu(i % LINES);
        run_changes += i > 0;
      end
      wait_idle(100000);
      run_bytes = coded_count - run_first;
      throughput_x10 = int'(1000 * longint'(run_bytes + run_changes) / (last_byte_cycle - first_byte_cycle + 1));
      $display("front: %0d coded bytes, %0d line changes, %0d cycles, %0d bubbles, peak credit held %0d",
               run_bytes, run_changes, last_byte_cycle - first_byte_cycle + 1, run_bubbles, outstanding_peak);
      $display("FIGURE throughput_pct %0d.%0d", throughput_x10 / 10, throughput_x10 % 10);
      if (throughput_x10 < 990) begin
        fail("throughput below 99");
      end
      if (run_bubbles != run_changes) begin
        fail($sformatf("%0d bubbles for %0d line changes", run_bubbles, run_changes));
      end
    end

    // Start spacing of short DTUs with credit and slots always there
    return_delay = 40;
    foreach (spacing_n[shape]) begin
      for (int mode = 0; mode < 3; mode++) begin
        int n;
        bit alternate;
        longint widest;
        int limit;
        n = spacing_n[shape];
        alternate = mode == 1;
        if (mode == 2 && n != 12) begin
          continue;
        end
        set_line(0, n, 2, 1);
        set_line(1, n, 2, 1);
        set_line(3, n, 2, 1);
        start_cycles.delete();
        for (int i = 0; i < 40; i++) begin
          if (mode == 2) begin
            add_dtu(i % 2, 1, 0);
          end else begin
            add_good_dtu(alternate ? i % 2 : 3);
          end
        end
        wait_idle(4000);
        widest = 0;
        for (int i = 4; i < start_cycles.size(); i++) begin
          if (start_cycles[i] - start_cycles[i-1] > widest) begin
            widest = start_cycles[i] - start_cycles[i-1];
          end
        end
        limit = n + (mode == 0 ? 0 : 1);
        $display("front: start spacing N %0d, %s: at most %0d cycles over %0d starts, limit %0d", n,
                 mode == 0 ? "one line" : mode == 1 ? "alternating lines" : "one word each, alternating",
                 widest, start_cycles.size() - 4, limit);
        if (start_cycles.size() != 40 || widest > limit) begin
          fail($sformatf("start spacing %0d above %0d for N %0d", widest, limit, n));
        end
      end
    end

    // A padded DTU ends its fetch while the next DTUs are dropped, so both
    // framing events can fall in one cycle for some N
    $display("front: framing events in one cycle");
    framing_pairs = 0;
    line_active[11] = 1'b0;
    for (int n = 12; n < 32; n++) begin
      set_line(10, n, 2, 1);
      add_dtu(10, 1, 0);
      for (int i = 0; i < 10; i++) begin
        add_dtu(11, 1, 0);
      end
      wait_idle(2000);
    end
    line_active[11] = 1'b1;
    next_sid[11] = 1;
    line_fresh[11] = 1'b1;
    $display("front: %0d cycles with both framing events, count %0d", framing_pairs, count_framing);
    if (framing_pairs == 0) begin
      fail("no cycle had both framing events");
    end

    // DTUs under 12 bytes are dropped and counted
    $display("front: DTUs under 12 bytes");
    set_line(10, 11, 2, 1);
    set_line(11, 12, 2, 1);
    set_line(12, 6, 2, 2);
    set_line(13, 3, 1, 3);
    set_line(14, 4, 2, 3);
    set_line(15, 5, 3, 2);
    for (int i = 0; i < 2; i++) begin
      for (int line = 10; line < 16; line++) begin
        add_good_dtu(line);
      end
    end
    wait_idle(4000);
    $display("front: %0d DTUs granted, %0d framing errors counted", grants_seen, count_framing);

    // Core reset in mid-traffic, then traffic again
    $display("front: core reset in mid-traffic");
    for (int line = 0; line < LINES; line++) begin
      set_line(line, 100, 10, 1);
    end
    add_good_dtu(4);
    add_good_dtu(5);
    repeat (60) @(negedge clk_core);
    core_rst = 1'b1;
    repeat (12) @(negedge clk_core);
    word_index = word_count;
    coded_checked = coded_count;
    grants_seen = expect_dtus;
    heads_taken = expect_dtus;
    expect_framing = 0;
    for (int line = 0; line < LINES; line++) begin
      next_sid[line] = 1;
      line_fresh[line] = 1'b1;
    end
    for (int group = 0; group < GROUPS; group++) begin
      return_due[group].delete();
      outstanding[group] = 0;
    end
    core_rst = 1'b0;
    repeat (4) @(negedge clk_core);
    add_good_dtu(4);
    add_good_dtu(8);
    wait_idle(4000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Credit and slot arbiter
module rsi_arbiter (
  input  logic                              clk_core,
  input  logic                              core_rst,
  input  logic                              div2_tick,
  input  logic [rsi_pkg::LINES-1:0][7:0]    cfg_n,
  input  logic [rsi_pkg::LINES-1:0][4:0]    cfg_r,
  input  logic [rsi_pkg::LINES-1:0][4:0]    cfg_q,
  input  logic                              head_valid,
  input  logic [3:0]                        head_line,
  input  logic                              head_first,
  output logic                              head_take,
  output logic [rsi_pkg::LINES-1:0]         lines_waiting,
  output logic                              start,
  output logic [7:0]                        start_sid,
  output logic                              enc_start,
  output logic [3:0]                        enc_line,
  output logic [7:0]                        enc_n,
  output logic [4:0]                        enc_r,
  output logic [4:0]                        enc_q,
  output logic [6:0]                        enc_slot,
  input  logic                              enc_ready,
  input  logic                              free_valid,
  input  logic [6:0]                        free_slot,
  output logic                              grant_valid,
  output logic [3:0]                        grant_line,
  output logic [7:0]                        grant_sid,
  output logic [4:0]                        grant_words,
  output logic                              grant_first,
  input  logic                              replay_valid,
  // verilator lint_off UNUSEDSIGNAL
  // Only the partition of a replay matters for credit.
  input  logic [3:0]                        replay_line,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]                        replay_words,
  output logic                              replay_ack,
  input  logic [rsi_pkg::GROUPS-1:0]        credit_return
);

  import rsi_pkg::LINES;
  import rsi_pkg::GROUPS;
  import rsi_pkg::STAGE_DEPTH;

  localparam int CREDIT_BITS = $clog2(STAGE_DEPTH + 1);

  typedef logic [CREDIT_BITS-1:0] credit_t;

  // Queue signals are sampled once, in the first cycle after a clk_div2 edge
  logic after_div2_edge;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      after_div2_edge <= 1'b0;
    end else begin
      after_div2_edge <= div2_tick;
    end
  end

  // Waiting stage: take a head, size it, and hold it until its grant
  logic       wait_valid;
  logic       wait_sized;
  logic       wait_first;
  logic [3:0] wait_line;
  logic [7:0] wait_n;
  logic [4:0] wait_r;
  logic [4:0] wait_q;
  logic [3:0] words_per_codeword;
  logic [4:0] dtu_words;
  logic [1:0] dtu_group;
  logic       grant_take;
  logic       replay_take;

  assign head_take = head_valid && !wait_valid;
  assign dtu_group = wait_line[1:0];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      wait_valid <= 1'b0;
      wait_sized <= 1'b0;
    end else if (head_take) begin
      wait_valid <= 1'b1;
      wait_sized <= 1'b0;
    end else if (grant_take) begin
      wait_valid <= 1'b0;
    end else if (wait_valid) begin
      wait_sized <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_take) begin
      wait_line <= head_line;
      wait_first <= head_first;
      wait_n <= cfg_n[head_line];
      wait_r <= cfg_r[head_line];
      wait_q <= cfg_q[head_line];
      words_per_codeword <= {1'b0, cfg_n[head_line][7:5]} + {3'b000, cfg_n[head_line][4:0] != 5'd0};
    end
    if (wait_valid && !wait_sized) begin
      dtu_words <= 5'(wait_q * words_per_codeword);
    end
  end

  // Granted stage: hold the granted DTU until the encoder takes it
  logic enc_valid;

  assign enc_start = enc_valid && enc_ready;
  assign start = enc_start;
  assign start_sid = grant_sid;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      enc_valid <= 1'b0;
    end else if (grant_take) begin
      enc_valid <= 1'b1;
    end else if (enc_start) begin
      enc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_take) begin
      enc_line <= wait_line;
      enc_n <= wait_n;
      enc_r <= wait_r;
      enc_q <= wait_q;
    end
  end

  // Free slot offered by the queue, ignored during and after each grant
  logic       free_seen;
  logic [6:0] free_slot_seen;
  logic       grant_hold;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      free_seen <= 1'b0;
    end else if (after_div2_edge) begin
      free_seen <= free_valid && !grant_valid && !grant_hold;
    end else if (grant_take) begin
      free_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (after_div2_edge) begin
      free_slot_seen <= free_slot;
    end
  end

  // Committed replay waiting for credit
  logic       replay_seen;
  logic [1:0] replay_group;
  logic [4:0] replay_words_seen;
  logic       replay_hold;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      replay_seen <= 1'b0;
    end else if (after_div2_edge) begin
      replay_seen <= replay_valid && !replay_ack && !replay_hold;
    end else if (replay_take) begin
      replay_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (after_div2_edge) begin
      replay_group <= replay_line[1:0];
      replay_words_seen <= replay_words;
    end
  end

  // Credit per partition
  credit_t [GROUPS-1:0] credit;
  logic    [GROUPS-1:0] credit_seen;

  assign credit_seen = after_div2_edge ? credit_return : '0;

  // The replay takes credit first and holds back new DTUs of its partition
  assign replay_take = div2_tick && replay_seen
                       && 32'(credit[replay_group]) >= 32'(replay_words_seen);
  // start_sid is read from grant_sid, so the next grant waits until the
  // granted DTU has started.
  assign grant_take = div2_tick && wait_valid && wait_sized && !enc_valid && free_seen
                      && 32'(credit[dtu_group]) >= 32'(dtu_words)
                      && !(replay_seen && replay_group == dtu_group);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      credit <= {GROUPS{credit_t'(STAGE_DEPTH)}};
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        credit[group] <= credit[group] + credit_t'(credit_seen[group])
                         - (grant_take && dtu_group == 2'(group) ? credit_t'(dtu_words) : '0)
                         - (replay_take && replay_group == 2'(group) ? credit_t'(replay_words_seen) : '0);
      end
    end
  end

  // Arm the checks once a reset has been seen
  // The flag starts low so that no check judges the power-up state.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && !core_rst) begin
      for (int group = 0; group < GROUPS; group++) begin
        assert (32'(credit[group]) <= STAGE_DEPTH);
      end
    end
  end

  // Next SID per line
  // The SID sequence restarts with the first DTU reached in each activation
  // of its line, not at the activation itself, because DTUs reached before
  // a disable are still granted and keep the old sequence.
  logic [LINES-1:0][7:0] next_sid;
  logic [7:0]            sid;

  assign sid = wait_first ? 8'd1 : next_sid[wait_line];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      next_sid <= {LINES{8'd1}};
    end else if (grant_take) begin
      next_sid[wait_line] <= sid == 8'd255 ? 8'd1 : sid + 8'd1;
    end
  end

  // Pulses to the queue controller, one clk_div2 cycle each
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      grant_valid <= 1'b0;
      grant_hold <= 1'b0;
      replay_ack <= 1'b0;
      replay_hold <= 1'b0;
    end else if (div2_tick) begin
      grant_valid <= grant_take;
      grant_hold <= grant_valid;
      replay_ack <= replay_take;
      replay_hold <= replay_ack;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_take) begin
      grant_line <= wait_line;
      grant_sid <= sid;
      grant_words <= dtu_words;
      grant_first <= wait_first;
      enc_slot <= free_slot_seen;
    end
  end

  // Lines with a DTU taken and not yet granted, or granted in this clk_div2
  // cycle. The queue controller counts the grant from the next edge.
  always_comb begin
    lines_waiting = '0;
    if (wait_valid) begin
      lines_waiting[wait_line] = 1'b1;
    end
    if (grant_valid) begin
      lines_waiting[grant_line] = 1'b1;
    end
  end

endmodule

// Framer port and message bytes
module rsi_ingress (
  input  logic                                  clk_core,
  input  logic                                  clk_div2,
  input  logic                                  core_rst,
  input  logic                                  div2_tick,
  input  logic                                  ports_open,
  input  logic                                  fr_valid,
  output logic                                  fr_ready,
  input  logic [15:0]                           fr_data,
  input  logic [3:0]                            fr_line,
  input  logic                                  fr_sop,
  input  logic                                  fr_eop,
  input  logic [rsi_pkg::LINES-1:0]             line_active,
  input  logic [rsi_pkg::LINES-1:0][7:0]        cfg_n,
  input  logic [rsi_pkg::LINES-1:0][4:0]        cfg_r,
  input  logic [rsi_pkg::LINES-1:0][4:0]        cfg_q,
  output logic                                  head_valid,
  output logic [3:0]                            head_line,
  output logic                                  head_first,
  input  logic                                  head_take,
  output logic [rsi_pkg::LINES-1:0]             lines_reached,
  input  logic                                  start,
  input  logic [7:0]                            start_sid,
  output logic                                  msg_valid,
  output logic [7:0]                            msg_byte,
  input  logic                                  msg_ready,
  output logic [7:0]                            count_framing
);

  import rsi_pkg::LINES;
  import rsi_pkg::MAX_PARITY;
  import rsi_pkg::SLOT_WORDS;
  import rsi_pkg::STAGE_DEPTH;

  // A DTU must fit one slot and the staging buffer of its partition
  localparam int MAX_DTU_WORDS = STAGE_DEPTH < SLOT_WORDS ? STAGE_DEPTH : SLOT_WORDS;

  // The queue controller takes three events per DTU, and RRC messages may
  // take every second cycle of it, so a DTU must last six clk_div2 cycles.
  localparam int MIN_DTU_BYTES = 12;

  // Three entries take the words still in flight when fr_ready falls. The
  // rest let the next DTU's head be found and granted while the current DTU
  // drains, which keeps the encoder busy across DTU boundaries.
  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  // Heads taken by the arbiter and not yet started, one per arbiter stage
  localparam int TAKEN_DEPTH = 2;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  typedef struct packed {
    logic [15:0] data;
    logic [3:0]  line;
    logic        sop;
    logic        eop;
  } word_t;

  // Port registers
  logic  port_valid;
  logic  port_ready;
  word_t port_word;

  always_ff @(posedge clk_div2) begin
    port_valid <= fr_valid;
    port_word <= '{data: fr_data, line: fr_line, sop: fr_sop, eop: fr_eop};
  end

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= fr_ready;
    end
  end

  // Word FIFO, written on clk_div2
  word_t    fifo [DEPTH];
  pointer_t write_pointer;
  pointer_t read_pointer;
  pointer_t read_pointer_div2;
  pointer_t write_pointer_core;
  pointer_t fill;
  logic     port_take;

  assign port_take = port_valid && port_ready;
  assign fill = write_pointer - read_pointer_div2;

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      write_pointer <= '0;
      fr_ready <= 1'b0;
    end else begin
      if (port_take) begin
        write_pointer <= write_pointer + 1'b1;
      end
      fr_ready <= ports_open
                  && 32'(fill) + 32'(port_take) + 32'(fr_ready) < DEPTH;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (port_take) begin
      fifo[write_pointer[POINTER_BITS-2:0]] <= port_word;
    end
  end

  // Arm the checks once a reset has been seen
  // The flag starts low so that no check judges the power-up state.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_seen && !core_rst && port_take) begin
      assert (fill != pointer_t'(DEPTH));
    end
  end

  // Pointer crossings, each flop to flop
  logic after_div2_edge;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      after_div2_edge <= 1'b0;
      read_pointer_div2 <= '0;
      write_pointer_core <= '0;
    end else begin
      after_div2_edge <= div2_tick;
      if (div2_tick) begin
        read_pointer_div2 <= read_pointer;
      end
      if (after_div2_edge) begin
        write_pointer_core <= write_pointer;
      end
    end
  end

  // Head search: find the next first word and check its line
  typedef enum logic [2:0] {
    SCAN,
    LOOKUP,
    SHAPE,
    PRODUCT,
    DECIDE,
    HEAD
  } head_state_t;

  head_state_t head_state;
  pointer_t    scan_pointer;
  pointer_t    head_pointer;
  word_t       scan_word;
  logic [7:0]  head_low_byte;
  logic        head_eop;
  logic        look_active;
  logic        look_first;
  logic [7:0]  look_n;
  logic [4:0]  look_r;
  logic [4:0]  look_q;
  logic [7:0]  look_k;
  logic [3:0]  look_words_per_codeword;
  logic        shape_ok;
  logic [7:0]  look_words;
  logic        size_ok;
  logic [9:0]  product_low;
  logic [9:0]  product_high;
  logic [9:0]  head_bytes;
  logic        head_accept;
  logic        head_drop;

  assign scan_word = fifo[scan_pointer[POINTER_BITS-2:0]];
  assign head_valid = head_state == HEAD;
  assign head_first = look_first;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      head_state <= SCAN;
      scan_pointer <= '0;
    end else begin
      case (head_state)
        SCAN: begin
          if (scan_pointer != write_pointer_core) begin
            if (scan_word.sop) begin
              head_state <= LOOKUP;
            end else begin
              scan_pointer <= scan_pointer + 1'b1;
            end
          end
        end
        LOOKUP: head_state <= SHAPE;
        SHAPE: head_state <= PRODUCT;
        PRODUCT: head_state <= DECIDE;
        DECIDE: begin
          if (head_accept) begin
            head_state <= HEAD;
          end else begin
            head_state <= SCAN;
            scan_pointer <= scan_pointer + 1'b1;
          end
        end
        default: begin
          if (head_take) begin
            head_state <= SCAN;
            scan_pointer <= scan_pointer + 1'b1;
          end
        end
      endcase
    end
  end

  // Drop DTUs of inactive lines, and of lines set outside the limits so
  // that such a line cannot block the others
  assign head_accept = shape_ok && size_ok && look_active && look_words <= 8'(MAX_DTU_WORDS);
  assign head_drop = head_state == DECIDE && !head_accept;

  // Look up the line and size the DTU, one step per cycle
  always_ff @(posedge clk_core) begin
    if (head_state == SCAN) begin
      head_pointer <= scan_pointer;
      head_line <= scan_word.line;
      head_low_byte <= scan_word.data[7:0];
      head_eop <= scan_word.eop;
    end
    if (head_state == LOOKUP) begin
      look_active <= line_active[head_line];
      look_n <= cfg_n[head_line];
      look_r <= cfg_r[head_line];
      look_q <= cfg_q[head_line];
    end
    if (head_state == SHAPE) begin
      look_k <= look_n - {3'b000, look_r};
      look_words_per_codeword <= {1'b0, look_n[7:5]} + {3'b000, look_n[4:0] != 5'd0};
      shape_ok <= look_r <= 5'(MAX_PARITY) && look_n >= 8'(look_r) + 8'd2;
    end
    if (head_state == PRODUCT) begin
      look_words <= look_q * look_words_per_codeword;
      size_ok <= 13'(look_q) * 13'(look_n) >= 13'(MIN_DTU_BYTES);
      product_low <= (look_q[0] ? 10'(look_k) : 10'd0)
                     + (look_q[1] ? 10'(look_k) << 1 : 10'd0)
                     + (look_q[2] ? 10'(look_k) << 2 : 10'd0);
      product_high <= (look_q[3] ? 10'(look_k) << 3 : 10'd0)
                      + (look_q[4] ? 10'(look_k) << 4 : 10'd0);
    end
    if (head_state == DECIDE) begin
      head_bytes <= product_low + product_high;
    end
  end

  // Lines with a DTU between its look-up and the arbiter
  always_comb begin
    lines_reached = '0;
    if (head_state == LOOKUP) begin
      lines_reached[head_line] = line_active[head_line];
    end else if (head_state != SCAN) begin
      lines_reached[head_line] = look_active;
    end
  end

  // Mark the first DTU reached in each activation of a line
  // A DTU dropped by its shape gives the mark back, because it takes no SID.
  logic [LINES-1:0] active_before;
  logic [LINES-1:0] fresh;
  logic [LINES-1:0] fresh_now;

  assign fresh_now = fresh | (line_active & ~active_before);

  always_ff @(posedge clk_core) begin
    active_before <= line_active;
    if (core_rst) begin
      fresh <= '1;
    end else begin
      fresh <= fresh_now;
      if (head_state == LOOKUP && line_active[head_line]) begin
        fresh[head_line] <= 1'b0;
      end
      if (head_drop && look_active && look_first) begin
        fresh[head_line] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_state == LOOKUP) begin
      look_first <= fresh_now[head_line];
    end
  end

  // Taken heads wait here for their start, oldest first
  typedef struct packed {
    pointer_t   pointer;
    logic [9:0] bytes;
    logic       eop;
    logic [7:0] low_byte;
  } taken_t;

  localparam int TAKEN_BITS = $clog2(TAKEN_DEPTH) + 1;

  taken_t                taken [TAKEN_DEPTH];
  logic [TAKEN_BITS-1:0] taken_write;
  logic [TAKEN_BITS-1:0] taken_read;
  logic                  taken_empty;
  taken_t                oldest;

  assign taken_empty = taken_write == taken_read;
  assign oldest = taken[taken_read[TAKEN_BITS-2:0]];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      taken_write <= '0;
      taken_read <= '0;
    end else begin
      if (head_take) begin
        taken_write <= taken_write + 1'b1;
      end
      if (start) begin
        taken_read <= taken_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_take) begin
      taken[taken_write[TAKEN_BITS-2:0]] <= '{pointer: head_pointer, bytes: head_bytes, eop: head_eop,
                                             low_byte: head_low_byte};
    end
  end

  // Fetch the words of the started DTU into a two-byte register
  logic        fetch_active;
  logic [9:0]  fetch_left;
  logic        source_done;
  logic        padded;
  logic [15:0] read_data;
  logic        read_sop;
  logic        read_eop;
  logic        read_available;
  logic [1:0]  pair_valid;
  logic [7:0]  pair_high;
  logic [7:0]  pair_low;
  logic        message_space;
  logic        byte_move;
  logic        pair_free;
  logic        fetch_load;
  logic        fetch_pad;
  logic        fetch_end;
  logic        fetch_error;

  assign read_data = fifo[read_pointer[POINTER_BITS-2:0]].data;
  assign read_sop = fifo[read_pointer[POINTER_BITS-2:0]].sop;
  assign read_eop = fifo[read_pointer[POINTER_BITS-2:0]].eop;
  assign read_available = read_pointer != write_pointer_core;

  assign message_space = !msg_valid || msg_ready;
  assign byte_move = message_space && pair_valid != 2'b00;
  assign pair_free = pair_valid == 2'b00 || (byte_move && pair_valid != 2'b11);

  assign fetch_pad = source_done || (read_available && read_sop);
  assign fetch_load = fetch_active && fetch_left != 10'd0 && pair_free
                      && (fetch_pad || read_available);
  assign fetch_end = fetch_active && fetch_left == 10'd0;
  assign fetch_error = fetch_end && (padded || !source_done);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fetch_active <= 1'b0;
      read_pointer <= '0;
      pair_valid <= 2'b00;
      msg_valid <= 1'b0;
    end else begin
      // Move one byte towards the encoder
      if (message_space) begin
        msg_valid <= start || pair_valid != 2'b00;
      end
      if (byte_move) begin
        pair_valid <= {1'b0, pair_valid[1] & pair_valid[0]};
      end

      if (start) begin
        fetch_active <= 1'b1;
        read_pointer <= oldest.pointer + 1'b1;
        pair_valid <= 2'b01;
      end else if (fetch_load) begin
        if (!fetch_pad) begin
          read_pointer <= read_pointer + 1'b1;
        end
        pair_valid <= fetch_left == 10'd1 ? 2'b10 : 2'b11;
      end else if (fetch_end) begin
        fetch_active <= 1'b0;
      end else if (!fetch_active) begin
        // Drop the tail of a cut DTU, stray words and dropped DTUs, but
        // keep every word of a taken head
        read_pointer <= taken_empty ? scan_pointer : oldest.pointer;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      fetch_left <= oldest.bytes - 10'd2;
      source_done <= oldest.eop;
      padded <= 1'b0;
      pair_low <= oldest.low_byte;
    end else if (fetch_load) begin
      fetch_left <= fetch_left == 10'd1 ? 10'd0 : fetch_left - 10'd2;
      source_done <= fetch_pad || read_eop;
      padded <= padded || fetch_pad;
      pair_high <= fetch_pad ? 8'h00 : read_data[15:8];
      pair_low <= fetch_pad ? 8'h00 : read_data[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      msg_byte <= start_sid;
    end else if (byte_move) begin
      msg_byte <= pair_valid[1] ? pair_high : pair_low;
    end
  end

  // Framing errors: dropped, padded and cut DTUs
  // The count crosses to clk_ring as a Gray code, so it steps by one at a
  // time. A drop and a fetch error in one cycle hold the second event for
  // the next cycle, which never has an event of its own.
  logic [1:0] framing_events;
  logic       framing_held;

  assign framing_events = 2'(head_drop) + 2'(fetch_error) + 2'(framing_held);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      count_framing <= '0;
      framing_held <= 1'b0;
    end else begin
      count_framing <= count_framing + 8'(framing_events != 2'd0);
      framing_held <= framing_events > 2'd1;
    end
  end

  // Check the start, the taken heads and the pointer order
  always_ff @(posedge clk_core) begin
    if (reset_seen && !core_rst) begin
      if (start) begin
        assert (!taken_empty);
        assert (!fetch_active && pair_valid == 2'b00 && message_space);
      end
      if (head_take) begin
        assert (head_valid);
        assert (start || taken_write != {~taken_read[TAKEN_BITS-1], taken_read[TAKEN_BITS-2:0]});
      end
      assert (!(framing_held && (head_drop || fetch_error)));
      assert (pointer_t'(scan_pointer - read_pointer) <= pointer_t'(DEPTH));
    end
  end

endmodule

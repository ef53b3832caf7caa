// Ingress against a copy with the write pointer crossing changed

// Clock of the solver's steps, replaced by its read_verilog model before the proof
(* blackbox *)
module formal_step_clock (
  output logic clk
);
endmodule

module ingress_pointer_copy (
  input  logic                       reset_request,
  input  logic                       align_in,
  input  logic                       fr_valid,
  input  logic [15:0]                fr_data,
  input  logic [3:0]                 fr_line,
  input  logic                       fr_sop,
  input  logic                       fr_eop,
  input  logic [15:0]                line_active,
  input  logic [15:0][7:0]           cfg_n,
  input  logic [15:0][4:0]           cfg_r,
  input  logic [15:0][4:0]           cfg_q,
  input  logic                       head_take,
  input  logic                       start,
  input  logic [7:0]                 start_sid,
  input  logic                       msg_ready
);

  // Run clk_core from the solver's step
  logic clk_core;

  formal_step_clock u_step_clock (
    .clk(clk_core)
  );

  // Hold the reset pin low for at least 8 cycles after each request, two clk_div4 periods,
  // the minimum that every unit sees
  logic [3:0] reset_left = 4'd0;
  logic       rst_core_n;

  assign rst_core_n = reset_left == 4'd0;

  always_ff @(posedge clk_core) begin
    if (reset_request) begin
      reset_left <= 4'd8;
    end else if (reset_left != 4'd0) begin
      reset_left <= reset_left - 4'd1;
    end
  end

  // Phase counter and division gates, functional mode
  logic clk_div2;
  logic core_rst;
  logic div2_tick;
  logic ports_open;

  rsi_clocks #(.TOP(1'b0)) u_clocks (
    .clk_core(clk_core),
    .clk_ring(1'b0),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .rst_core_n(rst_core_n),
    .rst_ring_n(1'b1),
    .align_in(align_in),
    .clk_core_root(),
    .clk_ring_root(),
    .clk_div2(clk_div2),
    .clk_div4(),
    .core_rst(core_rst),
    .ring_rst(),
    .div2_tick(div2_tick),
    .div4_tick(),
    .ports_open(ports_open),
    .part_rst_core_n(),
    .part_rst_ring_n(),
    .part_align()
  );

  // Both copies see the same inputs
  logic [39:0] reference_out;
  logic [39:0] copy_out;

  `INGRESS_REFERENCE u_reference (
    .clk_core(clk_core),
    .clk_div2(clk_div2),
    .core_rst(core_rst),
    .div2_tick(div2_tick),
    .ports_open(ports_open),
    .fr_valid(fr_valid),
    .fr_ready(reference_out[0]),
    .fr_data(fr_data),
    .fr_line(fr_line),
    .fr_sop(fr_sop),
    .fr_eop(fr_eop),
    .line_active(line_active),
    .cfg_n(cfg_n),
    .cfg_r(cfg_r),
    .cfg_q(cfg_q),
    .head_valid(reference_out[1]),
    .head_line(reference_out[5:2]),
    .head_first(reference_out[6]),
    .head_take(head_take),
    .lines_reached(reference_out[22:7]),
    .start(start),
    .start_sid(start_sid),
    .msg_valid(reference_out[23]),
    .msg_byte(reference_out[31:24]),
    .msg_ready(msg_ready),
    .count_framing(reference_out[39:32])
  );

  `INGRESS_COPY u_copy (
    .clk_core(clk_core),
    .clk_div2(clk_div2),
    .core_rst(core_rst),
    .div2_tick(div2_tick),
    .ports_open(ports_open),
    .fr_valid(fr_valid),
    .fr_ready(copy_out[0]),
    .fr_data(fr_data),
    .fr_line(fr_line),
    .fr_sop(fr_sop),
    .fr_eop(fr_eop),
    .line_active(line_active),
    .cfg_n(cfg_n),
    .cfg_r(cfg_r),
    .cfg_q(cfg_q),
    .head_valid(copy_out[1]),
    .head_line(copy_out[5:2]),
    .head_first(copy_out[6]),
    .head_take(head_take),
    .lines_reached(copy_out[22:7]),
    .start(start),
    .start_sid(start_sid),
    .msg_valid(copy_out[23]),
    .msg_byte(copy_out[31:24]),
    .msg_ready(msg_ready),
    .count_framing(copy_out[39:32])
  );

  // Every output in every step, valid or not
  always_comb begin
    assert (copy_out == reference_out);
  end

`ifdef INGRESS_LEMMAS
  // Assert the register pairs equal and the reference's early copy current between edges.
  // These are proved with the outputs and only shorten the search.
  logic registers_equal;
  logic fifo_equal;

  always_comb begin
    fifo_equal = 1'b1;
    for (int entry = 0; entry < 16; entry++) begin
      fifo_equal &= u_reference.fifo[entry] == u_copy.fifo[entry];
    end
    registers_equal = fifo_equal
      && u_reference.port_valid == u_copy.port_valid
      && u_reference.port_ready == u_copy.port_ready
      && u_reference.port_word == u_copy.port_word
      && u_reference.write_pointer == u_copy.write_pointer
      && u_reference.fr_ready == u_copy.fr_ready
      && u_reference.reset_seen == u_copy.reset_seen
      && u_reference.after_div2_edge == u_copy.after_div2_edge
      && u_reference.read_pointer_div2 == u_copy.read_pointer_div2
      && u_reference.write_pointer_core == u_copy.write_pointer_core
      && u_reference.head_state == u_copy.head_state
      && u_reference.scan_pointer == u_copy.scan_pointer
      && u_reference.head_pointer == u_copy.head_pointer
      && u_reference.head_line == u_copy.head_line
      && u_reference.head_low_byte == u_copy.head_low_byte
      && u_reference.head_eop == u_copy.head_eop
      && u_reference.look_active == u_copy.look_active
      && u_reference.look_first == u_copy.look_first
      && u_reference.look_n == u_copy.look_n
      && u_reference.look_r == u_copy.look_r
      && u_reference.look_q == u_copy.look_q
      && u_reference.look_k == u_copy.look_k
      && u_reference.look_words_per_codeword == u_copy.look_words_per_codeword
      && u_reference.shape_ok == u_copy.shape_ok
      && u_reference.look_words == u_copy.look_words
      && u_reference.size_ok == u_copy.size_ok
      && u_reference.product_low == u_copy.product_low
      && u_reference.product_high == u_copy.product_high
      && u_reference.head_bytes == u_copy.head_bytes
      && u_reference.active_before == u_copy.active_before
      && u_reference.fresh == u_copy.fresh
      && u_reference.taken[0] == u_copy.taken[0]
      && u_reference.taken[1] == u_copy.taken[1]
      && u_reference.taken_write == u_copy.taken_write
      && u_reference.taken_read == u_copy.taken_read
      && u_reference.fetch_active == u_copy.fetch_active
      && u_reference.fetch_left == u_copy.fetch_left
      && u_reference.source_done == u_copy.source_done
      && u_reference.padded == u_copy.padded
      && u_reference.read_pointer == u_copy.read_pointer
      && u_reference.pair_valid == u_copy.pair_valid
      && u_reference.pair_high == u_copy.pair_high
      && u_reference.pair_low == u_copy.pair_low
      && u_reference.msg_valid == u_copy.msg_valid
      && u_reference.msg_byte == u_copy.msg_byte
      && u_reference.count_framing == u_copy.count_framing
      && u_reference.framing_held == u_copy.framing_held;
    assert (registers_equal);
    if (!core_rst && !u_reference.after_div2_edge) begin
      assert (u_reference.write_pointer_early == u_reference.write_pointer);
    end
  end
`endif

endmodule

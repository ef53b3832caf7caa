// Clocks, resets and alignment
module rsi_clocks #(
  parameter bit TOP = 1'b1
) (
  input  logic clk_core,
  input  logic clk_ring,
  // verilator lint_off UNUSEDSIGNAL
  // Only the top muxes scan_clk in. The partition ties it low.
  input  logic scan_clk,
  // verilator lint_on UNUSEDSIGNAL
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic align_in,
  output logic clk_core_root,
  output logic clk_ring_root,
  output logic clk_div2,
  output logic clk_div4,
  output logic core_rst,
  output logic ring_rst,
  output logic div2_tick,
  output logic div4_tick,
  output logic ports_open,
  output logic part_rst_core_n,
  output logic part_rst_ring_n,
  output logic part_align
);

  logic core_rst_n_stage2;
  logic ring_rst_n_stage2;
  logic align_stage3;
  logic align_stage4;

  // Clock roots, synchronizers and port stages
  if (TOP) begin : g_top
    logic core_sync_n;
    logic ring_sync_n;
    logic core_rst_n_stage1;
    logic ring_rst_n_stage1;
    logic align_stage1;
    logic align_stage2;

    rsi_clock_mux u_core_mux (
      .clk0(clk_core),
      .clk1(scan_clk),
      .select(test_mode),
      .clk_out(clk_core_root)
    );

    rsi_clock_mux u_ring_mux (
      .clk0(clk_ring),
      .clk1(scan_clk),
      .select(test_mode),
      .clk_out(clk_ring_root)
    );

    rsi_reset_sync u_core_reset_sync (
      .clk(clk_core_root),
      .rst_n(rst_core_n),
      .test_mode(test_mode),
      .rst_n_out(core_sync_n)
    );

    rsi_reset_sync u_ring_reset_sync (
      .clk(clk_ring_root),
      .rst_n(rst_ring_n),
      .test_mode(test_mode),
      .rst_n_out(ring_sync_n)
    );

    always_ff @(posedge clk_core_root) begin
      core_rst_n_stage1 <= core_sync_n;
      core_rst_n_stage2 <= core_rst_n_stage1;
      align_stage1 <= align_in;
      align_stage2 <= align_stage1;
      align_stage3 <= align_stage2;
    end

    always_ff @(posedge clk_ring_root) begin
      ring_rst_n_stage1 <= ring_sync_n;
      ring_rst_n_stage2 <= ring_rst_n_stage1;
    end

    assign part_rst_core_n = core_rst_n_stage1;
    assign part_rst_ring_n = ring_rst_n_stage1;
    assign part_align = align_stage2;
  end else begin : g_partition
    assign clk_core_root = clk_core;
    assign clk_ring_root = clk_ring;

    // The top drives these pins from its first reset stage and second align stage,
    // so they join the pipelines one stage further on.
    always_ff @(posedge clk_core_root) begin
      core_rst_n_stage2 <= rst_core_n;
      align_stage3 <= align_in;
    end

    always_ff @(posedge clk_ring_root) begin
      ring_rst_n_stage2 <= rst_ring_n;
    end

    assign part_rst_core_n = 1'b1;
    assign part_rst_ring_n = 1'b1;
    assign part_align = 1'b0;
  end

  // Last pipeline stages
  logic core_rst_previous;

  always_ff @(posedge clk_core_root) begin
    core_rst <= !core_rst_n_stage2;
    core_rst_previous <= core_rst;
    align_stage4 <= align_stage3;
  end

  always_ff @(posedge clk_ring_root) begin
    ring_rst <= !ring_rst_n_stage2;
  end

  // Phase counter and hold
  logic [1:0] count;
  logic [1:0] hold;
  logic       holding;
  logic       align_taken;
  logic [1:0] count_next;
  logic [1:0] hold_next;

  assign holding = hold != 2'd0;
  assign align_taken = align_stage4 && !core_rst && !holding;

  // Load 0 as the reset arrives and again in its last cycle, and keep
  // counting through it. The second load gives the counter a known value
  // after a power-on reset, where no reset edge is seen.
  always_comb begin
    count_next = count + 2'd1;
    hold_next = 2'd0;
    if (core_rst) begin
      if (!core_rst_previous || core_rst_n_stage2) begin
        count_next = 2'd0;
      end
    end else if (holding) begin
      count_next = count;
      hold_next = hold - 2'd1;
    end else if (align_stage4) begin
      hold_next = count;
    end
  end

  always_ff @(posedge clk_core_root) begin
    count <= count_next;
    hold <= hold_next;
  end

  // Register the gate enables. They are forced low while the counter holds,
  // because a held odd count would otherwise pass a clk_div2 edge every cycle.
  always_ff @(posedge clk_core_root) begin
    div2_tick <= count_next[0] && hold_next == 2'd0;
    div4_tick <= count_next == 2'd3 && hold_next == 2'd0;
  end

  // Open the ports once aligned
  always_ff @(posedge clk_core_root) begin
    if (core_rst) begin
      ports_open <= 1'b0;
    end else if (hold == 2'd1 || (align_taken && count == 2'd0)) begin
      ports_open <= 1'b1;
    end
  end

  // Division gates
  rsi_clock_gate u_div2_gate (
    .clk(clk_core_root),
    .enable(div2_tick),
    .test_enable(test_mode),
    .gated_clk(clk_div2)
  );

  rsi_clock_gate u_div4_gate (
    .clk(clk_core_root),
    .enable(div4_tick),
    .test_enable(test_mode),
    .gated_clk(clk_div4)
  );

  // Check divided edge spacing
  logic       div2_history;
  logic [2:0] div4_history;

  // Arm the checks once a reset has been seen
  // The flag starts low so that no check judges the power-up state.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core_root) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core_root) begin
    div2_history <= div2_tick;
    div4_history <= {div4_history[1:0], div4_tick};
    if (reset_seen && !core_rst && div2_tick) begin
      assert (!div2_history);
    end
    if (reset_seen && !core_rst && div4_tick) begin
      assert (div4_history == 3'b000);
    end
  end

endmodule

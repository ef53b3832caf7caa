// RSI block top level
module rsi_top (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        align,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The top's own chains 0 to 3 are stitched after synthesis.
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out,
  input  logic        fr_valid,
  output logic        fr_ready,
  input  logic [15:0] fr_data,
  input  logic [3:0]  fr_line,
  input  logic        fr_sop,
  input  logic        fr_eop,
  input  logic        rrc_valid,
  input  logic [15:0] rrc_data,
  output logic        map0_valid,
  input  logic        map0_ready,
  output logic [15:0] map0_data,
  output logic [1:0]  map0_line,
  output logic        map0_sop,
  output logic        map1_valid,
  input  logic        map1_ready,
  output logic [15:0] map1_data,
  output logic [1:0]  map1_line,
  output logic        map1_sop,
  output logic        map2_valid,
  input  logic        map2_ready,
  output logic [15:0] map2_data,
  output logic [1:0]  map2_line,
  output logic        map2_sop,
  output logic        map3_valid,
  input  logic        map3_ready,
  output logic [15:0] map3_data,
  output logic [1:0]  map3_line,
  output logic        map3_sop,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  import rsi_pkg::LINES;
  import rsi_pkg::GROUPS;
  import rsi_pkg::BANKS;

  // Clocks, resets and alignment
  logic clk_core_root;
  logic clk_ring_root;
  logic clk_div2;
  logic clk_div4;
  logic core_rst;
  logic ring_rst;
  logic div2_tick;
  logic ports_open;
  logic part_rst_core_n;
  logic part_rst_ring_n;
  logic part_align;

  // verilator lint_off UNUSEDSIGNAL
  // No top unit counts clk_div4 cycles on clk_core.
  logic div4_tick;
  // verilator lint_on UNUSEDSIGNAL

  rsi_clocks #(.TOP(1'b1)) u_clocks (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .align_in(align),
    .clk_core_root(clk_core_root),
    .clk_ring_root(clk_ring_root),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .core_rst(core_rst),
    .ring_rst(ring_rst),
    .div2_tick(div2_tick),
    .div4_tick(div4_tick),
    .ports_open(ports_open),
    .part_rst_core_n(part_rst_core_n),
    .part_rst_ring_n(part_rst_ring_n),
    .part_align(part_align)
  );

  // Register ring node and line configuration
  logic                  ring_forward_valid;
  logic [15:0]           ring_forward_data;
  logic                  ring_return_valid;
  logic [15:0]           ring_return_data;
  logic [7:0]            count_unmatched;
  logic [7:0]            count_framing;
  logic [LINES-1:0]      line_drained;
  logic [LINES-1:0]      line_active;
  logic [LINES-1:0][7:0] cfg_n;
  logic [LINES-1:0][4:0] cfg_r;
  logic [LINES-1:0][4:0] cfg_q;
  logic [LINES-1:0][4:0] cfg_window;

  // verilator lint_off UNUSEDSIGNAL
  // The interleaver settings are used in the partitions only.
  logic [LINES-1:0][4:0] unused_il_branches;
  logic [LINES-1:0][7:0] unused_il_depth;
  // verilator lint_on UNUSEDSIGNAL

  rsi_ring_node #(.TOP(1'b1)) u_ring (
    .clk_ring(clk_ring_root),
    .ring_rst(ring_rst),
    .clk_core(clk_core_root),
    .core_rst(core_rst),
    .clk_div2(clk_div2),
    .ring_return_valid(ring_return_valid),
    .ring_return_data(ring_return_data),
    .count_unmatched(count_unmatched),
    .count_framing(count_framing),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_forward_valid(ring_forward_valid),
    .ring_forward_data(ring_forward_data),
    .line_drained(line_drained),
    .line_active(line_active),
    .cfg_n(cfg_n),
    .cfg_r(cfg_r),
    .cfg_q(cfg_q),
    .cfg_window(cfg_window),
    .cfg_il_branches(unused_il_branches),
    .cfg_il_depth(unused_il_depth)
  );

  // Framer port and message bytes
  logic             head_valid;
  logic [3:0]       head_line;
  logic             head_first;
  logic             head_take;
  logic [LINES-1:0] lines_reached;
  logic             start;
  logic [7:0]       start_sid;
  logic             msg_valid;
  logic [7:0]       msg_byte;
  logic             msg_ready;

  rsi_ingress u_ingress (
    .clk_core(clk_core_root),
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

  // Credit, slot and encoder arbitration
  logic              enc_start;
  logic [3:0]        enc_line;
  logic [7:0]        enc_n;
  logic [4:0]        enc_r;
  logic [4:0]        enc_q;
  logic [6:0]        enc_slot;
  logic              enc_ready;
  logic              free_valid;
  logic [6:0]        free_slot;
  logic              grant_valid;
  logic [3:0]        grant_line;
  logic [7:0]        grant_sid;
  logic [4:0]        grant_words;
  logic              grant_first;
  logic [LINES-1:0]  lines_waiting;
  logic              replay_valid;
  logic [3:0]        replay_line;
  logic [4:0]        replay_words;
  logic              replay_ack;
  logic [GROUPS-1:0] credit_return;

  rsi_arbiter u_arbiter (
    .clk_core(clk_core_root),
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

  // Reed-Solomon encoder
  logic       cb_valid;
  logic [7:0] cb_byte;
  logic       cb_cw_last;
  logic       cb_dtu_last;
  logic [6:0] cb_slot;

  rsi_rs_encoder u_encoder (
    .clk_core(clk_core_root),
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

  // Slot word packer
  logic         wr_valid;
  logic [6:0]   wr_slot;
  logic [3:0]   wr_word;
  logic [255:0] wr_data;
  logic         wr_ready;
  logic         written_valid;
  logic [6:0]   written_slot;

  rsi_packer u_packer (
    .clk_core(clk_core_root),
    .clk_div2(clk_div2),
    .core_rst(core_rst),
    .div2_tick(div2_tick),
    .cb_valid(cb_valid),
    .cb_byte(cb_byte),
    .cb_cw_last(cb_cw_last),
    .cb_dtu_last(cb_dtu_last),
    .cb_slot(cb_slot),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .written_valid(written_valid),
    .written_slot(written_slot)
  );

  // RRC message decoder
  logic       rrc_msg_valid;
  logic       rrc_msg_nack;
  logic [3:0] rrc_msg_line;
  logic [7:0] rrc_msg_sid;
  logic       rrc_msg_pop;

  rsi_rrc u_rrc (
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .core_rst(core_rst),
    .ports_open(ports_open),
    .rrc_valid(rrc_valid),
    .rrc_data(rrc_data),
    .rrc_msg_valid(rrc_msg_valid),
    .rrc_msg_nack(rrc_msg_nack),
    .rrc_msg_line(rrc_msg_line),
    .rrc_msg_sid(rrc_msg_sid),
    .rrc_msg_pop(rrc_msg_pop)
  );

  // Retransmission queue controller
  logic [LINES-1:0] queue_drained;
  logic             send_valid;
  logic [6:0]       send_slot;
  logic [3:0]       send_line;
  logic [4:0]       send_words;
  logic             sent_valid;
  logic [6:0]       sent_slot;
  logic [3:0]       sent_line;

  rsi_queue_ctrl u_queue (
    .clk_div2(clk_div2),
    .core_rst(core_rst),
    .line_active(line_active),
    .cfg_window(cfg_window),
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
    .written_valid(written_valid),
    .written_slot(written_slot),
    .send_valid(send_valid),
    .send_slot(send_slot),
    .send_line(send_line),
    .send_words(send_words),
    .sent_valid(sent_valid),
    .sent_slot(sent_slot),
    .sent_line(sent_line),
    .rrc_msg_valid(rrc_msg_valid),
    .rrc_msg_nack(rrc_msg_nack),
    .rrc_msg_line(rrc_msg_line),
    .rrc_msg_sid(rrc_msg_sid),
    .rrc_msg_pop(rrc_msg_pop),
    .line_drained(queue_drained),
    .count_unmatched(count_unmatched)
  );

  // Drained status of the top
  // A DTU reached by the ingress is granted even after its line is
  // disabled, so the line is not drained until the queue controller holds
  // its grant. The ring node registers this before its synchronizer.
  assign line_drained = queue_drained & ~lines_reached & ~lines_waiting;

  // Transmit engine, queue banks and partition buses
  logic [BANKS-1:0]         bank_ce;
  logic [BANKS-1:0]         bank_we;
  logic [BANKS-1:0][7:0]    bank_addr;
  logic [BANKS-1:0][255:0]  bank_wdata;
  logic [BANKS-1:0][255:0]  bank_rdata;
  logic [GROUPS-1:0]        qb_valid;
  logic [GROUPS-1:0][63:0]  qb_data;
  logic [GROUPS-1:0][1:0]   qb_line;
  logic [GROUPS-1:0]        qb_first;
  logic [GROUPS-1:0]        qb_last;
  logic [GROUPS-1:0]        cr_valid;

  rsi_transmit u_transmit (
    .clk_div2(clk_div2),
    .core_rst(core_rst),
    .send_valid(send_valid),
    .send_slot(send_slot),
    .send_line(send_line),
    .send_words(send_words),
    .sent_valid(sent_valid),
    .sent_slot(sent_slot),
    .sent_line(sent_line),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .qb_valid(qb_valid),
    .qb_data(qb_data),
    .qb_line(qb_line),
    .qb_first(qb_first),
    .qb_last(qb_last),
    .cr_valid(cr_valid),
    .credit_return(credit_return)
  );

  rsi_sram_256x256 u_bank0 (
    .clk(clk_div2),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  rsi_sram_256x256 u_bank1 (
    .clk(clk_div2),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  rsi_sram_256x256 u_bank2 (
    .clk(clk_div2),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  rsi_sram_256x256 u_bank3 (
    .clk(clk_div2),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  rsi_sram_256x256 u_bank4 (
    .clk(clk_div2),
    .ce(bank_ce[4]),
    .we(bank_we[4]),
    .addr(bank_addr[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  rsi_sram_256x256 u_bank5 (
    .clk(clk_div2),
    .ce(bank_ce[5]),
    .we(bank_we[5]),
    .addr(bank_addr[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  rsi_sram_256x256 u_bank6 (
    .clk(clk_div2),
    .ce(bank_ce[6]),
    .we(bank_we[6]),
    .addr(bank_addr[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  rsi_sram_256x256 u_bank7 (
    .clk(clk_div2),
    .ce(bank_ce[7]),
    .we(bank_we[7]),
    .addr(bank_addr[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // Line-group partitions, chained on the ring in order
  logic [GROUPS-2:0]       ring_link_valid;
  logic [GROUPS-2:0][15:0] ring_link_data;

  rsi_line_group u_group0 (
    .clk_core(clk_core_root),
    .clk_ring(clk_ring_root),
    .align_in(part_align),
    .rst_core_n(part_rst_core_n),
    .rst_ring_n(part_rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .qb_valid(qb_valid[0]),
    .qb_data(qb_data[0]),
    .qb_line(qb_line[0]),
    .qb_first(qb_first[0]),
    .qb_last(qb_last[0]),
    .cr_valid(cr_valid[0]),
    .map_valid(map0_valid),
    .map_ready(map0_ready),
    .map_data(map0_data),
    .map_line(map0_line),
    .map_sop(map0_sop),
    .ring_in_valid(ring_forward_valid),
    .ring_in_data(ring_forward_data),
    .ring_out_valid(ring_link_valid[0]),
    .ring_out_data(ring_link_data[0])
  );

  rsi_line_group u_group1 (
    .clk_core(clk_core_root),
    .clk_ring(clk_ring_root),
    .align_in(part_align),
    .rst_core_n(part_rst_core_n),
    .rst_ring_n(part_rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .qb_valid(qb_valid[1]),
    .qb_data(qb_data[1]),
    .qb_line(qb_line[1]),
    .qb_first(qb_first[1]),
    .qb_last(qb_last[1]),
    .cr_valid(cr_valid[1]),
    .map_valid(map1_valid),
    .map_ready(map1_ready),
    .map_data(map1_data),
    .map_line(map1_line),
    .map_sop(map1_sop),
    .ring_in_valid(ring_link_valid[0]),
    .ring_in_data(ring_link_data[0]),
    .ring_out_valid(ring_link_valid[1]),
    .ring_out_data(ring_link_data[1])
  );

  rsi_line_group u_group2 (
    .clk_core(clk_core_root),
    .clk_ring(clk_ring_root),
    .align_in(part_align),
    .rst_core_n(part_rst_core_n),
    .rst_ring_n(part_rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .qb_valid(qb_valid[2]),
    .qb_data(qb_data[2]),
    .qb_line(qb_line[2]),
    .qb_first(qb_first[2]),
    .qb_last(qb_last[2]),
    .cr_valid(cr_valid[2]),
    .map_valid(map2_valid),
    .map_ready(map2_ready),
    .map_data(map2_data),
    .map_line(map2_line),
    .map_sop(map2_sop),
    .ring_in_valid(ring_link_valid[1]),
    .ring_in_data(ring_link_data[1]),
    .ring_out_valid(ring_link_valid[2]),
    .ring_out_data(ring_link_data[2])
  );

  rsi_line_group u_group3 (
    .clk_core(clk_core_root),
    .clk_ring(clk_ring_root),
    .align_in(part_align),
    .rst_core_n(part_rst_core_n),
    .rst_ring_n(part_rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .qb_valid(qb_valid[3]),
    .qb_data(qb_data[3]),
    .qb_line(qb_line[3]),
    .qb_first(qb_first[3]),
    .qb_last(qb_last[3]),
    .cr_valid(cr_valid[3]),
    .map_valid(map3_valid),
    .map_ready(map3_ready),
    .map_data(map3_data),
    .map_line(map3_line),
    .map_sop(map3_sop),
    .ring_in_valid(ring_link_valid[2]),
    .ring_in_data(ring_link_data[2]),
    .ring_out_valid(ring_return_valid),
    .ring_out_data(ring_return_data)
  );

  // Tie off the top's own chains
  assign scan_out[3:0] = '0;

endmodule

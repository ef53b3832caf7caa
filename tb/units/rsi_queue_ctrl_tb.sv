// Queue controller unit bench
`timescale 1ns/1ps

module rsi_queue_ctrl_tb;
  import rsi_pkg::*;

  localparam int PARTITION_CREDIT = STAGE_DEPTH;

  logic                  clk_div2 = 1'b0;
  logic                  core_rst = 1'b1;
  logic [LINES-1:0]      line_active;
  logic [LINES-1:0][4:0] cfg_window;
  logic [LINES-1:0]      line_drained;
  logic [7:0]            count_unmatched;
  logic                  free_valid;
  logic [6:0]            free_slot;
  logic                  grant_valid;
  logic [3:0]            grant_line;
  logic [7:0]            grant_sid;
  logic [4:0]            grant_words;
  logic                  grant_first;
  logic                  replay_valid;
  logic [3:0]            replay_line;
  logic [4:0]            replay_words;
  logic                  replay_ack;
  logic                  written_valid;
  logic [6:0]            written_slot;
  logic                  send_valid;
  logic [6:0]            send_slot;
  logic [3:0]            send_line;
  logic [4:0]            send_words;
  logic                  sent_valid;
  logic [6:0]            sent_slot;
  logic [3:0]            sent_line;
  logic                  rrc_msg_valid;
  logic                  rrc_msg_nack;
  logic [3:0]            rrc_msg_line;
  logic [7:0]            rrc_msg_sid;
  logic                  rrc_msg_pop;

  always #1 clk_div2 = ~clk_div2;

  rsi_queue_ctrl dut (.*);

  // ------------------------------------------------------------------
  // Bench state

  int errors = 0;
  int cycle = 0;
  string test_name = "";
  realtime test_start = 0.0;

  // configuration
  bit [LINES-1:0] active;
  int window_of [LINES];
  int words_of [LINES];

  // agents
  bit hold_packer = 1'b0;
  bit hold_transmit = 1'b0;
  bit hold_credit = 1'b0;
  int packer_delay = 2;
  int transmit_delay = 4;
  int drain_delay = 6;
  int grant_queue [$];
  int packer_queue [$];
  int packer_ready [$];
  int transmit_queue [4][$];
  int transmit_ready [4][$];
  int drain_time [$];
  int drain_part [$];
  int drain_words [$];
  int credit [4];
  int rrc_queue [$];
  bit grant_last = 1'b0;
  bit ack_last = 1'b0;
  int sent_turn = 0;

  // arbiter timing of rsi_arbiter: free_valid is seen one cycle ahead of
  // the grant, and not in a grant cycle or the cycle after it
  bit arbiter_registered = 1'b0;
  bit free_seen = 1'b0;
  int grant_cycles [$];

  // transmit bus rate: a DTU ends no sooner than four beats per word after
  // the last one of its partition
  bit bus_paced = 1'b0;
  int bus_next [4];

  // RRC decoder: eight messages behind the one it offers
  int rrc_pushed = 0;
  int rrc_popped = 0;
  int rrc_overflows = 0;
  int rrc_most = 0;
  int first_sent_sid [LINES][$];
  int first_sent_cycle [LINES][$];

  // activations: a re-enabled line's first grant carries grant_first, and
  // stale grants keep the last activation's SIDs
  bit first_due [LINES];
  int stale_due [LINES];
  int stale_sid [LINES];
  int line_generation [LINES];
  int restarts = 0;
  int slot_generation [SLOTS];

  // reference of every slot
  bit owned [SLOTS];
  bit write_due [SLOTS];
  int read_due [SLOTS];
  bit first_requested [SLOTS];
  bit ever_sent [SLOTS];
  bit after_commit [SLOTS];
  int slot_dtu_line [SLOTS];
  int slot_dtu_sid [SLOTS];
  bit content_valid [SLOTS];
  int content_line [SLOTS];
  int content_sid [SLOTS];
  int last_slot = 0;
  int last_sid = 0;

  // reference of every line
  int next_sid [LINES];
  int expect_new_sid [LINES];
  bit nacked [LINES][256];
  int replay_credit_due [LINES];
  bit replay_owed [LINES];
  int replay_sends [LINES];
  int new_sends [LINES];
  bit replay_seen = 1'b0;
  bit replay_valid_last = 1'b0;

  function automatic int sid_next(int sid);
    return sid == 255 ? 1 : sid + 1;
  endfunction

  function automatic int sid_step(int sid, int steps);
    int result;
    result = sid;
    for (int index = 0; index < steps; index++) begin
      result = sid_next(result);
    end
    return result;
  endfunction

  task automatic error(string message);
    errors++;
    $display("ERROR %0d ns, test %s: %s", $time, test_name, message);
  endtask

  // ------------------------------------------------------------------
  // Bench step, once per cycle between the DUT's edges

  task automatic observe_send();
    int slot;
    int line;
    slot = send_slot;
    line = send_line;
    if (!owned[slot] || !content_valid[slot]) begin
      error($sformatf("send for slot %0d that holds no written DTU", slot));
      return;
    end
    if (content_line[slot] != line) begin
      error($sformatf("send of slot %0d names line %0d, slot holds line %0d", slot, line, content_line[slot]));
    end
    if (send_words != 5'(words_of[line])) begin
      error($sformatf("send of slot %0d has %0d words, line %0d has %0d", slot, send_words, line, words_of[line]));
    end
    if (!first_requested[slot]) begin
      first_requested[slot] = 1'b1;
      new_sends[line]++;
      if (slot_generation[slot] == line_generation[line]) begin
        if (content_sid[slot] != expect_new_sid[line]) begin
          error($sformatf("new DTU of line %0d sent with SID %0d, expected SID %0d", line, content_sid[slot], expect_new_sid[line]));
        end
        expect_new_sid[line] = sid_next(content_sid[slot]);
      end
      if (after_commit[slot] && replay_owed[line]) begin
        error($sformatf("new DTU SID %0d of line %0d sent ahead of a committed replay", content_sid[slot], line));
      end
    end else begin
      replay_sends[line]++;
      if (replay_credit_due[line] == 0) begin
        error($sformatf("replay of line %0d sent without reserved credit", line));
      end else begin
        replay_credit_due[line]--;
      end
      if (!ever_sent[slot]) begin
        error($sformatf("replay of slot %0d before its first transmission", slot));
      end
      if (!nacked[line][content_sid[slot]]) begin
        error($sformatf("replay of line %0d SID %0d that was never NACKed", line, content_sid[slot]));
      end
      replay_owed[line] = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        if (owned[other] && slot_dtu_line[other] == line) begin
          after_commit[other] = 1'b0;
        end
      end
    end
    read_due[slot]++;
    transmit_queue[line % 4].push_back(slot);
    transmit_ready[line % 4].push_back(cycle + transmit_delay);
  endtask

  task automatic check_offer(int slot, string what);
    if (write_due[slot]) begin
      error($sformatf("%s slot %0d while its DTU is still being written", what, slot));
    end
    if (read_due[slot] != 0) begin
      error($sformatf("%s slot %0d while a read of it is still due", what, slot));
    end
  endtask

  task automatic bench_step();
    cycle++;

    // outputs of the last edge
    if (send_valid) begin
      observe_send();
    end
    if (replay_valid && !replay_valid_last) begin
      replay_owed[replay_line] = 1'b1;
      replay_seen = 1'b1;
    end
    replay_valid_last = replay_valid;
    if (free_valid) begin
      check_offer(free_slot, "offered");
    end

    // credit returns
    for (int index = drain_time.size() - 1; index >= 0; index--) begin
      if (drain_time[index] <= cycle) begin
        credit[drain_part[index]] += drain_words[index];
        drain_time.delete(index);
        drain_part.delete(index);
        drain_words.delete(index);
      end
    end

    // arbiter: replay credit first, then a new DTU
    grant_valid = 1'b0;
    replay_ack = 1'b0;
    if (replay_valid && !ack_last && !hold_credit && credit[replay_line % 4] >= words_of[replay_line]) begin
      replay_ack = 1'b1;
      credit[replay_line % 4] -= words_of[replay_line];
      replay_credit_due[replay_line]++;
    end
    if ((arbiter_registered ? free_seen : free_valid && !grant_last) && grant_queue.size() != 0) begin
      int line;
      line = grant_queue[0];
      if (credit[line % 4] >= words_of[line] && !(replay_valid && replay_line % 4 == line % 4)) begin
        void'(grant_queue.pop_front());
        grant_valid = 1'b1;
        grant_line = 4'(line);
        grant_words = 5'(words_of[line]);
        grant_cycles.push_back(cycle);
        if (stale_due[line] != 0) begin
          stale_due[line]--;
          grant_sid = 8'(stale_sid[line]);
          grant_first = 1'b0;
          slot_generation[free_slot] = line_generation[line] - 1;
          slot_dtu_sid[free_slot] = stale_sid[line];
          last_sid = stale_sid[line];
          stale_sid[line] = sid_next(stale_sid[line]);
        end else begin
          grant_sid = 8'(next_sid[line]);
          grant_first = first_due[line];
          if (first_due[line] && dut.win_count[line] != '0) begin
            restarts++;
          end
          first_due[line] = 1'b0;
          slot_generation[free_slot] = line_generation[line];
          slot_dtu_sid[free_slot] = next_sid[line];
          last_sid = next_sid[line];
          next_sid[line] = sid_next(next_sid[line]);
        end
        credit[line % 4] -= words_of[line];
        check_offer(free_slot, "granted");
        owned[free_slot] = 1'b1;
        write_due[free_slot] = 1'b1;
        first_requested[free_slot] = 1'b0;
        ever_sent[free_slot] = 1'b0;
        content_valid[free_slot] = 1'b0;
        after_commit[free_slot] = replay_owed[line];
        slot_dtu_line[free_slot] = line;
        last_slot = free_slot;
        packer_queue.push_back(free_slot);
        packer_ready.push_back(cycle + packer_delay);
      end
    end
    free_seen = free_valid && !grant_valid && !grant_last;
    grant_last = grant_valid;
    ack_last = replay_ack;

    // packer: DTUs finish in grant order
    written_valid = 1'b0;
    if (!hold_packer && packer_queue.size() != 0 && packer_ready[0] <= cycle) begin
      int slot;
      slot = packer_queue.pop_front();
      void'(packer_ready.pop_front());
      written_valid = 1'b1;
      written_slot = 7'(slot);
      write_due[slot] = 1'b0;
      content_valid[slot] = 1'b1;
      content_line[slot] = slot_dtu_line[slot];
      content_sid[slot] = slot_dtu_sid[slot];
    end

    // transmit: one partition finishes a DTU per cycle
    sent_valid = 1'b0;
    if (!hold_transmit) begin
      for (int step = 0; step < 4 && !sent_valid; step++) begin
        int part;
        part = (sent_turn + step) % 4;
        if (transmit_queue[part].size() != 0 && transmit_ready[part][0] <= cycle &&
            (!bus_paced || bus_next[part] <= cycle)) begin
          int slot;
          slot = transmit_queue[part].pop_front();
          void'(transmit_ready[part].pop_front());
          sent_valid = 1'b1;
          sent_slot = 7'(slot);
          sent_line = 4'(content_line[slot]);
          read_due[slot]--;
          if (!ever_sent[slot]) begin
            first_sent_sid[content_line[slot]].push_back(content_sid[slot]);
            first_sent_cycle[content_line[slot]].push_back(cycle);
          end
          ever_sent[slot] = 1'b1;
          bus_next[part] = cycle + 4 * words_of[content_line[slot]];
          drain_time.push_back(cycle + drain_delay);
          drain_part.push_back(part);
          drain_words.push_back(words_of[content_line[slot]]);
          sent_turn = part + 1;
        end
      end
    end

    // RRC decoder head
    rrc_msg_valid = rrc_queue.size() != 0;
    if (rrc_queue.size() != 0) begin
      rrc_msg_nack = rrc_queue[0][15];
      rrc_msg_line = 4'(rrc_queue[0] >> 8);
      rrc_msg_sid = 8'(rrc_queue[0]);
    end

    line_active = active;
    for (int line = 0; line < LINES; line++) begin
      cfg_window[line] = 5'(window_of[line]);
    end
  endtask

  always @(negedge clk_div2) begin
    bench_step();
  end

  // The decoder drops its head at the edge where the controller pops it
  always @(posedge clk_div2) begin
    if (rrc_msg_pop) begin
      if (rrc_queue.size() == 0) begin
        error("pop of an empty RRC queue");
      end else begin
        void'(rrc_queue.pop_front());
        rrc_popped++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_div2);
    #0.1;
  endtask

  task automatic reset_all();
    core_rst = 1'b1;
    grant_queue.delete();
    packer_queue.delete();
    packer_ready.delete();
    for (int part = 0; part < 4; part++) begin
      transmit_queue[part].delete();
      transmit_ready[part].delete();
      credit[part] = PARTITION_CREDIT;
    end
    drain_time.delete();
    drain_part.delete();
    drain_words.delete();
    rrc_queue.delete();
    rrc_pushed = 0;
    rrc_popped = 0;
    rrc_overflows = 0;
    rrc_most = 0;
    arbiter_registered = 1'b0;
    bus_paced = 1'b0;
    grant_cycles.delete();
    for (int part = 0; part < 4; part++) begin
      bus_next[part] = 0;
    end
    restarts = 0;
    hold_packer = 1'b0;
    hold_transmit = 1'b0;
    hold_credit = 1'b0;
    packer_delay = 2;
    transmit_delay = 4;
    drain_delay = 6;
    for (int slot = 0; slot < SLOTS; slot++) begin
      owned[slot] = 1'b0;
      write_due[slot] = 1'b0;
      read_due[slot] = 0;
      first_requested[slot] = 1'b0;
      ever_sent[slot] = 1'b0;
      after_commit[slot] = 1'b0;
      content_valid[slot] = 1'b0;
    end
    for (int line = 0; line < LINES; line++) begin
      active[line] = 1'b1;
      window_of[line] = 8;
      words_of[line] = 1;
      next_sid[line] = 1;
      expect_new_sid[line] = 1;
      replay_credit_due[line] = 0;
      replay_owed[line] = 1'b0;
      replay_sends[line] = 0;
      new_sends[line] = 0;
      for (int sid = 0; sid < 256; sid++) begin
        nacked[line][sid] = 1'b0;
      end
      first_sent_sid[line].delete();
      first_sent_cycle[line].delete();
      first_due[line] = 1'b1;
      stale_due[line] = 0;
      line_generation[line] = 0;
    end
    replay_seen = 1'b0;
    wait_cycles(12);
    core_rst = 1'b0;
    wait_cycles(2);
  endtask

  task automatic start_test(string name);
    test_name = name;
    test_start = $realtime;
    $display("test %s: start", name);
    reset_all();
  endtask

  // Grant one DTU of a line and return its slot and SID
  task automatic grant_dtu(int line, output int slot, output int sid);
    int guard;
    grant_queue.push_back(line);
    guard = 0;
    while (grant_queue.size() != 0 && guard < 200) begin
      wait_cycles(1);
      guard++;
    end
    if (guard >= 200) begin
      error($sformatf("no grant for line %0d", line));
    end
    slot = last_slot;
    sid = last_sid;
  endtask

  task automatic message(bit nack, int line, int sid);
    if (nack) begin
      nacked[line][sid] = 1'b1;
    end
    rrc_queue.push_back((int'(nack) << 15) | (line << 8) | sid);
    rrc_pushed++;
  endtask

  // Message arriving at the decoder's port, which holds eight behind the
  // one it offers
  task automatic port_message(bit nack, int line, int sid);
    if (rrc_queue.size() >= 9) begin
      rrc_overflows++;
      if (rrc_overflows == 1) begin
        error($sformatf("RRC decoder overflow at message %0d, %0d waiting", rrc_pushed, rrc_queue.size()));
      end
    end
    message(nack, line, sid);
    if (rrc_queue.size() > rrc_most) begin
      rrc_most = rrc_queue.size();
    end
  endtask

  // Enable a line again: its SIDs restart at 1 and its next grant is the
  // first of the activation
  task automatic enable_line(int line);
    active[line] = 1'b1;
    next_sid[line] = 1;
    expect_new_sid[line] = 1;
    first_due[line] = 1'b1;
    line_generation[line]++;
  endtask

  function automatic bit busy();
    bit result;
    result = grant_queue.size() != 0 || packer_queue.size() != 0 || rrc_queue.size() != 0 ||
             drain_time.size() != 0 || replay_valid;
    for (int part = 0; part < 4; part++) begin
      result = result || transmit_queue[part].size() != 0;
    end
    return result;
  endfunction

  // Wait until the bench has had nothing in flight for 30 cycles, which
  // covers the controller's own latency from an event to its send request.
  task automatic wait_quiet(int limit = 3000);
    int count;
    int idle;
    count = 0;
    idle = 0;
    while (idle < 30 && count < limit) begin
      wait_cycles(1);
      count++;
      idle = busy() ? 0 : idle + 1;
    end
    if (idle < 30) begin
      error("traffic did not finish");
    end
  endtask

  task automatic expect_unmatched(int count);
    if (count_unmatched != 8'(count)) begin
      error($sformatf("unmatched count %0d, expected %0d", count_unmatched, count));
    end
  endtask

  task automatic expect_replays(int line, int count);
    if (replay_sends[line] != count) begin
      error($sformatf("line %0d sent %0d replays, expected %0d", line, replay_sends[line], count));
    end
  endtask

  task automatic expect_drained(int line, bit drained);
    if (line_drained[line] != drained) begin
      error($sformatf("line %0d drained is %0d, expected %0d", line, line_drained[line], drained));
    end
  endtask

  // Disable every line, wait for the slots to drain, and check the credit
  task automatic finish_test();
    wait_quiet();
    for (int line = 0; line < LINES; line++) begin
      active[line] = 1'b0;
    end
    wait_cycles(300);
    wait_quiet();
    for (int line = 0; line < LINES; line++) begin
      expect_drained(line, 1'b1);
      if (replay_credit_due[line] != 0) begin
        error($sformatf("line %0d holds replay credit with no replay sent", line));
      end
    end
    for (int part = 0; part < 4; part++) begin
      if (credit[part] != PARTITION_CREDIT) begin
        error($sformatf("partition %0d has %0d credits, expected %0d", part, credit[part], PARTITION_CREDIT));
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_due[slot] || read_due[slot] != 0) begin
        error($sformatf("slot %0d still has a write or read due", slot));
      end
    end
    $display("test %s: done, %0d errors so far", test_name, errors);
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_basic();
    int slot;
    int sid;
    start_test("basic");
    window_of[3] = 4;
    words_of[3] = 8;
    for (int index = 0; index < 6; index++) begin
      grant_dtu(3, slot, sid);
    end
    wait_quiet();
    for (int index = 3; index <= 6; index++) begin
      message(1'b0, 3, index);
    end
    expect_drained(3, 1'b0);
    wait_quiet();
    expect_unmatched(0);
    expect_drained(3, 1'b1);
    expect_replays(3, 0);
    finish_test();
  endtask

  // A new grant ages a DTU that transmit has not read yet
  task automatic test_ageing_before_read();
    int slot_a;
    int slot_b;
    int sid;
    start_test("ageing before the first read");
    window_of[0] = 1;
    hold_transmit = 1'b1;
    grant_dtu(0, slot_a, sid);
    wait_cycles(8);
    grant_dtu(0, slot_b, sid);
    wait_cycles(30);
    if (read_due[slot_a] == 0) begin
      error("the aged DTU was not waiting for transmit");
    end
    hold_transmit = 1'b0;
    wait_quiet();
    message(1'b1, 0, 1);
    wait_quiet();
    expect_unmatched(1);
    expect_replays(0, 0);
    finish_test();
  endtask

  // A NACK lists a replay and the ACK right behind it cancels it
  task automatic test_nack_then_ack();
    int slot;
    int sid;
    start_test("NACK then ACK");
    window_of[1] = 2;
    grant_dtu(1, slot, sid);
    wait_quiet();
    message(1'b1, 1, sid);
    message(1'b0, 1, sid);
    wait_quiet();
    expect_replays(1, 0);
    expect_unmatched(0);
    if (replay_seen) begin
      error("a cancelled replay was committed");
    end
    finish_test();
  endtask

  // The listed replay waits behind another line's replay, then an ACK comes
  task automatic test_listed_replay_acked();
    int slot_a;
    int slot_b;
    int sid_a;
    int sid_b;
    start_test("ACK of a listed replay");
    window_of[2] = 2;
    window_of[6] = 2;
    grant_dtu(2, slot_a, sid_a);
    grant_dtu(6, slot_b, sid_b);
    wait_quiet();
    hold_credit = 1'b1;
    message(1'b1, 2, sid_a);
    wait_cycles(10);
    message(1'b1, 6, sid_b);
    wait_cycles(10);
    message(1'b0, 6, sid_b);
    wait_cycles(10);
    hold_credit = 1'b0;
    wait_quiet();
    expect_replays(2, 1);
    expect_replays(6, 0);
    expect_unmatched(0);
    finish_test();
  endtask

  // ACK and NACK of a DTU still being written, then sent once
  task automatic test_ack_during_write();
    int slot;
    int sid;
    start_test("ACK during write");
    window_of[5] = 2;
    hold_packer = 1'b1;
    grant_dtu(5, slot, sid);
    message(1'b0, 5, sid);
    message(1'b1, 5, sid);
    wait_cycles(20);
    expect_unmatched(2);
    hold_transmit = 1'b1;
    hold_packer = 1'b0;
    wait_cycles(20);
    message(1'b0, 5, sid);
    wait_cycles(20);
    expect_unmatched(3);
    hold_transmit = 1'b0;
    wait_quiet();
    message(1'b1, 5, sid);
    wait_quiet();
    expect_replays(5, 1);
    expect_unmatched(3);
    finish_test();
  endtask

  // An ACK or ageing after the commit lets the replay go on
  task automatic test_ack_after_commit();
    int slot;
    int sid;
    start_test("ACK after commit");
    window_of[7] = 1;
    grant_dtu(7, slot, sid);
    wait_quiet();
    hold_credit = 1'b1;
    message(1'b1, 7, sid);
    wait_cycles(10);
    if (!replay_valid) begin
      error("no committed replay");
    end
    message(1'b0, 7, sid);
    for (int index = 0; index < 20; index++) begin
      wait_cycles(1);
      if (free_valid && free_slot == 7'(slot)) begin
        error("slot of a committed replay offered");
      end
    end
    hold_credit = 1'b0;
    wait_quiet();
    expect_replays(7, 1);
    expect_unmatched(0);

    // ageing of a DTU whose replay transmit has not sent yet
    grant_dtu(7, slot, sid);
    wait_quiet();
    hold_transmit = 1'b1;
    message(1'b1, 7, sid);
    wait_cycles(20);
    grant_dtu(7, slot, sid);
    wait_cycles(20);
    hold_transmit = 1'b0;
    wait_quiet();
    expect_replays(7, 2);
    finish_test();
  endtask

  // The replay's credit arrives while sents are pending and the next DTU
  // of the line is written at once
  task automatic test_credit_before_written();
    int slot;
    int sid;
    start_test("credit before written");
    window_of[4] = 4;
    window_of[5] = 4;
    window_of[6] = 4;
    window_of[7] = 4;
    grant_dtu(4, slot, sid);
    wait_quiet();
    hold_credit = 1'b1;
    message(1'b1, 4, sid);
    wait_cycles(10);
    hold_transmit = 1'b1;
    grant_dtu(5, slot, sid);
    grant_dtu(6, slot, sid);
    grant_dtu(7, slot, sid);
    wait_cycles(10);
    packer_delay = 0;
    transmit_delay = 0;
    hold_transmit = 1'b0;
    hold_credit = 1'b0;
    grant_queue.push_back(4);
    wait_quiet();
    expect_replays(4, 1);
    finish_test();
  endtask

  // Two lines commit replays back to back. After reset the commit turn
  // starts at line 0, so line 1 is taken while line 2's commit is still in
  // the write stage.
  task automatic test_two_commits();
    int slot;
    int sid_a;
    int sid_b;
    start_test("two commits");
    window_of[1] = 4;
    window_of[2] = 4;
    grant_dtu(1, slot, sid_a);
    grant_dtu(2, slot, sid_b);
    wait_quiet();
    message(1'b1, 2, sid_b);
    message(1'b1, 1, sid_a);
    wait_quiet();
    expect_replays(1, 1);
    expect_replays(2, 1);
    message(1'b1, 1, sid_a);
    message(1'b1, 2, sid_b);
    wait_quiet();
    expect_replays(1, 2);
    expect_replays(2, 2);
    finish_test();
  endtask

  // The packer reports written right behind a grant that an RRC message delays
  task automatic test_written_behind_grant();
    int slot;
    int sid;
    start_test("written behind its grant");
    window_of[3] = 4;
    grant_dtu(3, slot, sid);
    wait_quiet();
    packer_delay = 0;
    message(1'b1, 3, 200);
    grant_queue.push_back(3);
    wait_quiet();
    expect_unmatched(1);
    finish_test();
  endtask

  // Cases of the interface's collision table
  task automatic test_collisions();
    int slot;
    int sid;
    int sid_b;
    int unmatched;
    start_test("collisions");
    window_of[0] = 4;
    window_of[4] = 1;
    for (int index = 0; index < 4; index++) begin
      grant_dtu(0, slot, sid);
    end
    wait_quiet();

    // ACK then NACK: the NACK is counted
    message(1'b0, 0, 1);
    message(1'b1, 0, 1);
    wait_quiet();
    expect_unmatched(1);
    expect_replays(0, 0);

    // two NACKs: one replay, not counted
    message(1'b1, 0, 2);
    message(1'b1, 0, 2);
    wait_quiet();
    expect_unmatched(1);
    expect_replays(0, 1);

    // NACK of an unknown SID, of SID 0, and of a SID not yet granted
    message(1'b1, 0, 77);
    message(1'b1, 0, 0);
    message(1'b1, 0, 5);
    message(1'b0, 11, 3);
    wait_quiet();
    expect_unmatched(5);

    // NACK of a DTU aged out in the same cycle: no replay either way
    grant_dtu(4, slot, sid_b);
    wait_quiet();
    unmatched = count_unmatched;
    hold_credit = 1'b1;
    message(1'b1, 4, sid_b);
    grant_queue.push_back(4);
    wait_cycles(20);
    hold_credit = 1'b0;
    wait_quiet();
    expect_replays(4, 0);
    if (count_unmatched != 8'(unmatched) && count_unmatched != 8'(unmatched + 1)) begin
      error("NACK against ageing counted more than once");
    end
    finish_test();
  endtask

  // Disable with a committed and a listed replay
  task automatic test_disable_with_replays();
    int slot;
    int sids [4];
    start_test("disable with replays");
    window_of[6] = 4;
    for (int index = 0; index < 4; index++) begin
      grant_dtu(6, slot, sids[index]);
    end
    wait_quiet();
    hold_credit = 1'b1;
    message(1'b1, 6, sids[1]);
    wait_cycles(10);
    message(1'b1, 6, sids[2]);
    wait_cycles(10);
    active[6] = 1'b0;
    wait_cycles(20);
    expect_drained(6, 1'b0);
    hold_credit = 1'b0;
    wait_quiet();
    expect_replays(6, 1);
    expect_drained(6, 1'b1);
    expect_unmatched(0);

    // enable again: SIDs restart at 1
    enable_line(6);
    grant_dtu(6, slot, sids[0]);
    wait_quiet();
    expect_drained(6, 1'b0);
    finish_test();
  endtask

  // SIDs wrap from 255 to 1 inside a full window of 16
  task automatic test_sid_wrap();
    int slot;
    int sid;
    start_test("SID wrap");
    window_of[12] = 16;
    next_sid[12] = 250;
    expect_new_sid[12] = 250;
    for (int index = 0; index < 20; index++) begin
      grant_dtu(12, slot, sid);
    end
    wait_quiet();
    message(1'b1, 12, 3);
    message(1'b1, 12, 255);
    message(1'b1, 12, 254);
    message(1'b0, 12, 255);
    message(1'b1, 12, 251);
    wait_quiet();
    expect_replays(12, 2);
    expect_unmatched(1);
    message(1'b0, 12, 4);
    message(1'b0, 12, 6);
    message(1'b0, 12, 5);
    message(1'b0, 12, 254);
    message(1'b1, 12, 4);
    wait_quiet();
    expect_unmatched(2);
    finish_test();
  endtask

  // Random traffic on many lines
  task automatic test_random(int seed_value);
    int slot;
    int sid;
    int line;
    int window_sum;
    int replays;
    start_test($sformatf("random %0d", seed_value));
    void'($urandom(seed_value));
    arbiter_registered = 1'($urandom_range(0, 1));
    bus_paced = 1'($urandom_range(0, 1));
    window_sum = 0;
    for (int index = 0; index < LINES; index++) begin
      window_of[index] = 1 + $urandom_range(0, 5);
      words_of[index] = 1 + $urandom_range(0, 7);
      window_sum += window_of[index];
    end
    for (int step = 0; step < 600; step++) begin
      int choice;
      choice = $urandom_range(0, 99);
      line = $urandom_range(0, LINES - 1);
      if (choice < 30 && grant_queue.size() < 4 && active[line]) begin
        grant_queue.push_back(line);
      end else if (choice < 60) begin
        message(1'($urandom_range(0, 1)), line, sid_step(next_sid[line], 255 - $urandom_range(1, 8)));
      end else if (choice < 63) begin
        hold_credit = !hold_credit;
      end else if (choice < 66) begin
        hold_transmit = !hold_transmit;
      end else if (choice < 69) begin
        packer_delay = $urandom_range(0, 6);
        transmit_delay = $urandom_range(0, 8);
      end else if (choice < 70 && active[line]) begin
        active[line] = 1'b0;
        grant_queue.delete();

        // enable some lines again before their windows have drained
        if ($urandom_range(0, 1) == 1) begin
          wait_cycles($urandom_range(1, 2));
          enable_line(line);
          grant_queue.push_back(line);
        end
      end else if (choice < 74 && !active[line] && line_drained[line]) begin
        enable_line(line);
      end else if (choice < 75 && !active[line]) begin
        enable_line(line);
      end
      wait_cycles($urandom_range(0, 3));
    end
    hold_credit = 1'b0;
    hold_transmit = 1'b0;
    replays = 0;
    for (int index = 0; index < LINES; index++) begin
      replays += replay_sends[index];
    end
    $display("test %s: window sum %0d, %0d replays, unmatched count %0d, %0d first grants with entries left",
             test_name, window_sum, replays, count_unmatched, restarts);
    finish_test();
  endtask

  // RRC messages of one line at the decoder's peak rate while DTUs of that
  // line are granted, written and sent. A committed replay of line 1 that
  // waits for credit keeps every commit out, so that each message has one
  // answer: a NACK followed by an ACK of one SID is cancelled, an ACK
  // followed by a NACK counts the NACK, and SID 0 is counted.
  task automatic test_rrc_peak();
    int slot;
    int sid;
    int granted;
    int acked;
    int expected;
    int pattern;
    int due [$];
    start_test("RRC at the peak rate");
    window_of[0] = 16;
    window_of[1] = 2;
    bus_paced = 1'b1;
    packer_delay = 1;
    transmit_delay = 1;
    grant_dtu(1, slot, sid);
    wait_quiet();
    hold_credit = 1'b1;
    message(1'b1, 1, sid);
    wait_cycles(10);
    if (!replay_valid) begin
      error("no committed replay on line 1");
    end

    granted = 0;
    acked = 0;
    expected = 0;
    pattern = 0;
    for (int step = 0; step < 600; step++) begin
      wait_cycles(1);

      // keep a grant of line 0 waiting, with at most 8 SIDs not yet acknowledged
      if (grant_queue.size() == 0 && granted - acked < 8 && step < 560) begin
        grant_queue.push_back(0);
        granted++;
      end

      // queue the answers to every SID sent at least three cycles ago
      while (first_sent_sid[0].size() != 0 && first_sent_cycle[0][0] + 3 <= cycle) begin
        sid = first_sent_sid[0].pop_front();
        void'(first_sent_cycle[0].pop_front());
        case (pattern % 3)
          0: begin
            due.push_back(sid);
          end
          1: begin
            due.push_back(256 | sid);
            due.push_back(sid);
          end
          default: begin
            due.push_back(sid);
            due.push_back(256 | sid);
            expected++;
          end
        endcase
        pattern++;
        acked++;
      end

      // one message per clk_div4 cycle, SID 0 when no answer is due
      if (cycle % 2 == 0) begin
        if (due.size() != 0) begin
          int entry;
          entry = due.pop_front();
          port_message(entry[8], 0, entry & 255);
        end else begin
          port_message(cycle % 4 == 0, 0, 0);
          expected++;
        end
      end
    end
    while (due.size() != 0) begin
      int entry;
      wait_cycles(2);
      entry = due.pop_front();
      port_message(entry[8], 0, entry & 255);
    end
    wait_cycles(40);
    hold_credit = 1'b0;
    wait_quiet();
    $display("test %s: %0d DTUs, %0d messages, %0d popped, at most %0d waiting, %0d overflows, unmatched count %0d",
             test_name, granted, rrc_pushed, rrc_popped, rrc_most, rrc_overflows, count_unmatched);
    if (rrc_popped != rrc_pushed) begin
      error($sformatf("%0d messages pushed, %0d popped", rrc_pushed, rrc_popped));
    end
    if (granted != new_sends[0]) begin
      error($sformatf("%0d DTUs of line 0 granted, %0d sent", granted, new_sends[0]));
    end
    expect_unmatched(expected);
    expect_replays(0, 0);
    expect_replays(1, 1);
    finish_test();
  endtask

  // Grants of one line back to back with nothing else to do: one grant
  // every 3 cycles with the arbiter's own timing. Each DTU is written 4
  // cycles after its grant, so two or three DTUs wait for their written
  // events at once.
  task automatic test_grant_spacing();
    int slot;
    int sid;
    int gaps [$];
    string gap_list;
    start_test("grant spacing");
    window_of[2] = 16;
    arbiter_registered = 1'b1;
    packer_delay = 4;
    hold_transmit = 1'b1;
    for (int index = 0; index < 12; index++) begin
      grant_queue.push_back(2);
    end
    wait_cycles(80);
    if (grant_cycles.size() != 12) begin
      error($sformatf("%0d grants, expected 12", grant_cycles.size()));
    end
    gap_list = "";
    for (int index = 1; index < grant_cycles.size(); index++) begin
      gaps.push_back(grant_cycles[index] - grant_cycles[index - 1]);
      gap_list = {gap_list, $sformatf(" %0d", gaps[index - 1])};
    end
    $display("test %s: cycles between grants:%s", test_name, gap_list);
    foreach (gaps[index]) begin
      if (gaps[index] != 3) begin
        error($sformatf("grant %0d came %0d cycles after the one before, expected 3", index + 1, gaps[index]));
      end
    end
    hold_transmit = 1'b0;
    finish_test();
  endtask

  // Disable a line for one cycle while its window holds four DTUs, one with
  // a committed replay that transmit has not sent yet and one with a listed
  // replay. A stale grant keeps the old SIDs, and the first grant of the new
  // activation must release the old entries before it is appended. Its DTU
  // is written at once, so its written event waits behind the releases.
  task automatic test_restart();
    int slot;
    int sids [4];
    int sid;
    int unmatched;
    start_test("restart with entries left");
    window_of[6] = 8;
    for (int index = 0; index < 4; index++) begin
      grant_dtu(6, slot, sids[index]);
    end
    wait_quiet();
    hold_transmit = 1'b1;
    message(1'b1, 6, sids[1]);
    wait_cycles(30);
    if (replay_sends[6] != 1 || !dut.line_busy[6]) begin
      error("the replay of line 6 is not waiting in transmit");
    end
    message(1'b1, 6, sids[2]);
    wait_cycles(10);

    // one cycle off, and a DTU that reached the arbiter before the restart
    active[6] = 1'b0;
    wait_cycles(1);
    stale_sid[6] = next_sid[6];
    stale_due[6] = 1;
    enable_line(6);
    wait_cycles(4);
    if (dut.win_count[6] == '0) begin
      error("the disable released the whole window, nothing is left to restart");
    end
    grant_dtu(6, slot, sid);
    if (sid != sids[3] + 1) begin
      error($sformatf("stale grant carried SID %0d, expected %0d", sid, sids[3] + 1));
    end
    wait_cycles(20);
    unmatched = count_unmatched;
    packer_delay = 0;
    grant_dtu(6, slot, sid);
    if (sid != 1) begin
      error($sformatf("first grant of the activation carried SID %0d", sid));
    end
    wait_cycles(30);
    if (dut.win_count[6] != 5'd1) begin
      error($sformatf("line 6 window holds %0d entries after the first grant, expected 1", dut.win_count[6]));
    end
    hold_transmit = 1'b0;
    wait_quiet();

    // old SIDs are no longer held, and the new DTU is
    message(1'b1, 6, sids[2]);
    message(1'b1, 6, sids[3]);
    message(1'b0, 6, 1);
    wait_quiet();
    expect_unmatched(unmatched + 2);
    expect_replays(6, 1);
    grant_dtu(6, slot, sid);
    wait_quiet();
    expect_drained(6, 1'b0);
    finish_test();
  endtask

  string only;
  int seeds;

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    line_active = '0;
    cfg_window = '0;
    grant_valid = 1'b0;
    grant_line = '0;
    grant_sid = '0;
    grant_words = '0;
    grant_first = 1'b0;
    replay_ack = 1'b0;
    written_valid = 1'b0;
    written_slot = '0;
    sent_valid = 1'b0;
    sent_slot = '0;
    sent_line = '0;
    rrc_msg_valid = 1'b0;
    rrc_msg_nack = 1'b0;
    rrc_msg_line = '0;
    rrc_msg_sid = '0;

    // +test=NAME runs one test
    if (!$value$plusargs("test=%s", only)) begin
      only = "";
    end
    if (selected("basic")) test_basic();
    if (selected("ageing")) test_ageing_before_read();
    if (selected("nack_ack")) test_nack_then_ack();
    if (selected("listed_ack")) test_listed_replay_acked();
    if (selected("ack_write")) test_ack_during_write();
    if (selected("ack_commit")) test_ack_after_commit();
    if (selected("credit_written")) test_credit_before_written();
    if (selected("two_commits")) test_two_commits();
    if (selected("written_grant")) test_written_behind_grant();
    if (selected("collisions")) test_collisions();
    if (selected("disable")) test_disable_with_replays();
    if (selected("sid_wrap")) test_sid_wrap();
    if (selected("rrc_peak")) test_rrc_peak();
    if (selected("grant_spacing")) test_grant_spacing();
    if (selected("restart")) test_restart();
    // +seeds=N runs N random tests
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 3;
    end
    if (selected("random")) begin
      for (int seed = 1; seed <= seeds; seed++) begin
        test_random(seed);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog of each test
  initial begin
    forever begin
      #1000;
      if ($realtime - test_start > 1000000.0) begin
        $display("watchdog expired in test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule

// Retransmission queue controller
module rsi_queue_ctrl
  import rsi_pkg::*;
(
  input  logic                     clk_div2,
  input  logic                     core_rst,

  input  logic [LINES-1:0]         line_active,
  input  logic [LINES-1:0][4:0]    cfg_window,
  output logic [LINES-1:0]         line_drained,
  output logic [7:0]               count_unmatched,

  output logic                     free_valid,
  output logic [6:0]               free_slot,
  input  logic                     grant_valid,
  input  logic [3:0]               grant_line,
  input  logic [7:0]               grant_sid,
  input  logic [4:0]               grant_words,
  input  logic                     grant_first,

  output logic                     replay_valid,
  output logic [3:0]               replay_line,
  output logic [4:0]               replay_words,
  input  logic                     replay_ack,

  input  logic                     written_valid,
  input  logic [6:0]               written_slot,

  output logic                     send_valid,
  output logic [6:0]               send_slot,
  output logic [3:0]               send_line,
  output logic [4:0]               send_words,
  input  logic                     sent_valid,
  input  logic [6:0]               sent_slot,
  input  logic [3:0]               sent_line,

  input  logic                     rrc_msg_valid,
  input  logic                     rrc_msg_nack,
  input  logic [3:0]               rrc_msg_line,
  input  logic [7:0]               rrc_msg_sid,
  output logic                     rrc_msg_pop
);

  localparam int POS_BITS = $clog2(MAX_WINDOW);
  localparam int COUNT_BITS = POS_BITS + 1;
  localparam int OWNED_BITS = $clog2(MAX_WINDOW + STAGE_DEPTH + 2);
  localparam int SENT_DEPTH = 4;
  localparam int SENT_BITS = $clog2(SENT_DEPTH);
  localparam int WRITTEN_DEPTH = 4;
  localparam int WRITTEN_BITS = $clog2(WRITTEN_DEPTH);

  typedef logic [6:0] slot_t;
  typedef logic [3:0] line_t;
  typedef logic [POS_BITS-1:0] pos_t;
  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [MAX_WINDOW-1:0] mask_t;
  typedef logic [OWNED_BITS-1:0] owned_t;
  typedef logic [WRITTEN_BITS:0] written_ptr_t;

  typedef enum logic [2:0] {
    EVENT_SENT,
    EVENT_RRC,
    EVENT_CREDIT,
    EVENT_GRANT,
    EVENT_WRITTEN,
    EVENT_RELEASE,
    EVENT_COMMIT
  } event_t;

  // Step a SID forward; SIDs run 1 to 255 and skip 0
  function automatic logic [7:0] sid_add(input logic [7:0] sid, input count_t step);
    logic [8:0] sum;
    sum = {1'b0, sid} + 9'(step);
    return sum[8] ? sum[7:0] + 8'd1 : sum[7:0];
  endfunction

  // Position of a SID behind the oldest SID of a window
  function automatic logic [7:0] sid_position(input logic [7:0] sid, input logic [7:0] oldest_sid);
    logic [7:0] distance;
    distance = sid - oldest_sid;
    return sid < oldest_sid ? distance - 8'd1 : distance;
  endfunction

  // Lowest set bit. The searches are built as trees of 4-bit groups,
  // because a bit-serial loop maps to a chain as long as the mask.
  // The top bit of a search is never read, since an empty mask gives
  // the same index as one with only the top bit set.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] lowest_4(input logic [3:0] mask);
    return mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] lowest_16(input logic [15:0] mask);
    logic [3:0] group_any;
    logic [1:0] group;
    for (int group_index = 0; group_index < 4; group_index++) begin
      group_any[group_index] = mask[4 * group_index +: 4] != '0;
    end
    group = lowest_4(group_any);
    return {group, lowest_4(mask[4 * group +: 4])};
  endfunction

  function automatic slot_t lowest_128(input logic [SLOTS-1:0] mask);
    logic [15:0] group_any;
    logic [3:0] group;
    logic [7:0] bits;
    logic upper;
    for (int group_index = 0; group_index < 16; group_index++) begin
      group_any[group_index] = mask[8 * group_index +: 8] != '0;
    end
    group = lowest_16(group_any);
    bits = mask[8 * group +: 8];
    upper = bits[3:0] == '0;
    return {group, upper, lowest_4(upper ? bits[7:4] : bits[3:0])};
  endfunction

  // Slot table
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] slot_sent;
  logic [SLOTS-1:0] slot_released;
  logic [SLOTS-1:0] slot_committed;

  // Line table and window rows
  count_t win_count [LINES];
  pos_t   win_oldest [LINES];
  logic [7:0] win_sid [LINES];
  mask_t  win_live [LINES];
  mask_t  win_listed [LINES];
  slot_t  win_slot [LINES][MAX_WINDOW];
  logic [4:0] line_words [LINES];
  logic [LINES-1:0] line_busy;
  owned_t line_owned [LINES];

  // Line configuration on clk_div2
  logic [LINES-1:0] active;
  logic [LINES-1:0][4:0] window;

  // Event inputs
  slot_t sent_queue_slot [SENT_DEPTH];
  line_t sent_queue_line [SENT_DEPTH];
  logic [SENT_BITS:0] sent_head;
  logic [SENT_BITS:0] sent_tail;
  slot_t written_queue [WRITTEN_DEPTH];
  line_t open_line [WRITTEN_DEPTH];
  written_ptr_t written_head;
  written_ptr_t written_tail;
  written_ptr_t open_tail;
  logic grant_pending;
  logic grant_open;
  line_t grant_line_q;
  logic [7:0] grant_sid_q;
  logic [4:0] grant_words_q;
  logic grant_first_q;
  slot_t grant_slot_q;
  logic credit_pending;
  slot_t replay_slot;
  line_t commit_next;

  // Write stage registers
  logic ws_valid;
  event_t ws_event;
  line_t ws_line;
  slot_t ws_slot;
  pos_t ws_pos;
  logic ws_match;
  logic ws_nack;
  logic ws_age;
  count_t ws_count;
  pos_t ws_oldest;
  logic [7:0] ws_sid;
  mask_t ws_live;
  mask_t ws_listed;
  logic ws_busy;
  owned_t ws_owned;
  logic [4:0] ws_words;

  // ------------------------------------------------------------------
  // Configuration

  // Register the clk_core copies at the input, so that no clk_core path
  // enters the pipeline. A disable is seen one cycle later.
  always_ff @(posedge clk_div2) begin
    active <= line_active;
    window <= cfg_window;
  end

  // ------------------------------------------------------------------
  // Read stage

  // Candidates for release and commit
  logic [LINES-1:0] release_want;
  logic [LINES-1:0] commit_want;
  logic [LINES-1:0] commit_after;
  logic [LINES-1:0] commit_upper;
  line_t release_line;
  line_t commit_line;
  logic commit_free;
  logic restart;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      release_want[line] = !active[line] && (win_count[line] != '0);
      commit_want[line] = (win_listed[line] != '0) && !line_busy[line];
      commit_after[line] = line_t'(line) >= commit_next;
    end
  end

  // A first grant of an activation waits while its line's window still
  // holds entries of the last activation, and releases them one per event.
  assign restart = grant_first_q && win_count[grant_line_q] != '0;
  assign release_line = grant_pending ? grant_line_q : lowest_16(release_want);

  // Take commits in turn from the line after the last one
  assign commit_upper = commit_want & commit_after;
  assign commit_line = commit_upper != '0 ? lowest_16(commit_upper) : lowest_16(commit_want);

  // Only one replay may be in the credit handshake, and a commit in the
  // write stage has not set replay_valid yet.
  assign commit_free = !replay_valid && !credit_pending && !(ws_valid && ws_event == EVENT_COMMIT);

  // Pick by priority
  logic sent_pending;
  logic written_pending;
  logic [SENT_BITS-1:0] sent_index;
  logic [WRITTEN_BITS-1:0] written_index;
  logic pick_valid;
  event_t pick_event;

  assign sent_pending = sent_head != sent_tail;
  assign written_pending = written_head != written_tail;
  assign sent_index = sent_head[SENT_BITS-1:0];
  assign written_index = written_head[WRITTEN_BITS-1:0];

  // A waiting grant also holds back written events, since the next one
  // may be for its slot.
  always_comb begin
    pick_valid = 1'b1;
    pick_event = EVENT_COMMIT;
    if (sent_pending) begin
      pick_event = EVENT_SENT;
    end else if (rrc_msg_valid) begin
      pick_event = EVENT_RRC;
    end else if (credit_pending) begin
      pick_event = EVENT_CREDIT;
    end else if (grant_pending) begin
      pick_event = restart ? EVENT_RELEASE : EVENT_GRANT;
    end else if (written_pending) begin
      pick_event = EVENT_WRITTEN;
    end else if (release_want != '0) begin
      pick_event = EVENT_RELEASE;
    end else begin
      pick_valid = commit_free && (commit_want != '0);
    end
  end

  // Line and slot of the event. Sent events carry their line, and written
  // events take theirs from the grants in order.
  line_t pick_line;
  slot_t pick_slot;

  always_comb begin
    pick_slot = replay_slot;
    case (pick_event)
      EVENT_SENT: begin
        pick_line = sent_queue_line[sent_index];
        pick_slot = sent_queue_slot[sent_index];
      end
      EVENT_WRITTEN: begin
        pick_line = open_line[written_index];
        pick_slot = written_queue[written_index];
      end
      EVENT_CREDIT: begin
        pick_line = replay_line;
      end
      EVENT_GRANT: begin
        pick_line = grant_line_q;
      end
      EVENT_RRC: begin
        pick_line = rrc_msg_line;
      end
      EVENT_RELEASE: begin
        pick_line = release_line;
      end
      default: begin
        pick_line = commit_line;
      end
    endcase
  end

  // Stall releases and commits on the write stage's line. Their candidates
  // come from the tables, which lag the write stage by one event. Every
  // other event reads the write stage's new row instead.
  logic stall;
  logic take;

  assign stall = ws_valid && ws_line == pick_line &&
                 (pick_event == EVENT_RELEASE || pick_event == EVENT_COMMIT);
  assign take = pick_valid && !stall;
  assign rrc_msg_pop = take && pick_event == EVENT_RRC;

  // Position of the message's SID in its line's window, read straight from
  // the message's line to keep the event choice off this path
  count_t rrc_count;
  pos_t rrc_oldest;
  mask_t rrc_live;
  logic [7:0] rrc_pos;
  logic rrc_match;
  pos_t rrc_entry;

  assign rrc_count = win_count[rrc_msg_line];
  assign rrc_oldest = win_oldest[rrc_msg_line];
  assign rrc_live = win_live[rrc_msg_line];
  assign rrc_pos = sid_position(rrc_msg_sid, win_sid[rrc_msg_line]);
  assign rrc_match = rrc_msg_sid != '0 && rrc_pos < 8'(rrc_count) && rrc_live[rrc_pos[POS_BITS-1:0]];
  assign rrc_entry = rrc_oldest + rrc_pos[POS_BITS-1:0];

  // Slot of the event's entry
  // Each line selects its own entry, for the event being chosen, and the
  // chosen line then selects seven bits: a message's entry on any line
  // (only the message's line is chosen), the first listed entry for a
  // commit, the oldest entry otherwise. With the row selected by the chosen
  // line first, the path from the line choice through the row and entry
  // selection took 2.22 ns for the 2 ns of clk_div2 in the routed top.
  // The line in the write stage selects the entry of its new row, so the
  // forwarded slot needs no second row select. A message whose slot is not
  // held leaves the row as the tables hold it.
  pos_t line_entry [LINES];
  slot_t line_slot [LINES];
  pos_t forward_entry;
  logic unheld;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      if (ws_valid && ws_line == line_t'(line) && !unheld) begin
        line_entry[line] = forward_entry;
      end else if (pick_event == EVENT_RRC) begin
        line_entry[line] = rrc_entry;
      end else if (pick_event == EVENT_COMMIT) begin
        line_entry[line] = win_oldest[line] + lowest_16(win_listed[line]);
      end else begin
        line_entry[line] = win_oldest[line];
      end
      line_slot[line] = win_slot[line][line_entry[line]];
    end
  end

  // ------------------------------------------------------------------
  // Write stage

  logic flag_written;
  logic flag_sent;
  logic flag_released;
  logic flag_committed;
  logic held;

  assign flag_written = slot_written[ws_slot];
  assign flag_sent = slot_sent[ws_slot];
  assign flag_released = slot_released[ws_slot];
  assign flag_committed = slot_committed[ws_slot];
  assign held = ws_match && flag_written && flag_sent;
  assign unheld = ws_event == EVENT_RRC && !(flag_written && flag_sent);

  // New slot flags
  logic slot_update;
  logic next_written;
  logic next_sent;
  logic next_released;
  logic next_committed;
  logic freed;

  always_comb begin
    slot_update = ws_valid;
    next_written = flag_written;
    next_sent = flag_sent;
    next_released = flag_released;
    next_committed = flag_committed;
    case (ws_event)
      EVENT_SENT: begin
        next_sent = 1'b1;
        next_committed = 1'b0;
      end
      EVENT_WRITTEN: begin
        next_written = 1'b1;
      end
      EVENT_GRANT: begin
        slot_update = ws_valid && ws_age;
        next_released = 1'b1;
      end
      EVENT_RRC: begin
        slot_update = ws_valid && held && !ws_nack;
        next_released = 1'b1;
      end
      EVENT_RELEASE: begin
        next_released = 1'b1;
      end
      EVENT_COMMIT: begin
        next_committed = 1'b1;
      end
      default: begin
        slot_update = 1'b0;
      end
    endcase
  end

  assign freed = slot_update && next_released && next_written && next_sent && !next_committed;

  // Entry that the event removes. A message's entry is removed only if its
  // slot is held, and the row is worked out as if it were, so that the
  // slot flags choose between the new and the old row at the end.
  logic drop;
  mask_t drop_mask;
  mask_t live_dropped;

  always_comb begin
    drop = 1'b0;
    case (ws_event)
      EVENT_GRANT: begin
        drop = ws_age;
      end
      EVENT_RRC: begin
        drop = ws_match && !ws_nack;
      end
      EVENT_RELEASE: begin
        drop = 1'b1;
      end
      default: begin
        drop = 1'b0;
      end
    endcase
  end

  assign drop_mask = drop ? mask_t'(1) << ws_pos : '0;
  assign live_dropped = ws_live & ~drop_mask;

  // Window without its oldest entry, skipping the released entries behind
  // it. This is worked out from the registers alone and chosen late, so
  // that the slot flags do not lead into the shifts.
  mask_t live_behind;
  mask_t listed_behind;
  logic behind_empty;
  pos_t skip;
  count_t popped_count;
  pos_t popped_oldest;
  logic [7:0] popped_sid;
  mask_t popped_live;
  mask_t popped_listed;

  assign live_behind = {ws_live[MAX_WINDOW-1:1], 1'b0};
  assign listed_behind = {ws_listed[MAX_WINDOW-1:1], 1'b0};
  assign behind_empty = live_behind == '0;
  assign skip = lowest_16(live_behind);
  assign popped_count = behind_empty ? '0 : ws_count - count_t'(skip);
  assign popped_oldest = behind_empty ? ws_oldest : ws_oldest + skip;
  assign popped_sid = sid_add(ws_sid, count_t'(skip));
  assign popped_live = live_behind >> skip;
  assign popped_listed = listed_behind >> skip;

  logic trim;
  count_t trimmed_count;
  pos_t trimmed_oldest;
  logic [7:0] trimmed_sid;
  mask_t trimmed_live;
  mask_t trimmed_listed;

  assign trim = drop && ws_pos == '0;
  assign trimmed_count = trim ? popped_count : ws_count;
  assign trimmed_oldest = trim ? popped_oldest : ws_oldest;
  assign trimmed_sid = trim ? popped_sid : ws_sid;
  assign trimmed_live = trim ? popped_live : live_dropped;
  assign trimmed_listed = trim ? popped_listed : ws_listed & ~drop_mask;

  // Append a granted DTU at the tail. A grant drops only by ageing, so its
  // tail follows from the registers.
  logic append;
  pos_t tail_entry;
  count_t moved_count;
  logic [7:0] moved_sid;
  mask_t moved_live;

  assign append = ws_event == EVENT_GRANT;
  assign tail_entry = ws_age && behind_empty ? ws_oldest : ws_oldest + ws_count[POS_BITS-1:0];

  always_comb begin
    moved_count = trimmed_count;
    moved_sid = trimmed_sid;
    moved_live = trimmed_live;
    if (append) begin
      moved_count = trimmed_count + count_t'(1);
      moved_live[trimmed_count[POS_BITS-1:0]] = 1'b1;
      if (trimmed_count == '0) begin
        moved_sid = grant_sid_q;
      end
    end
  end

  // New row: the message of a slot that is not held leaves it as it was
  count_t next_count;
  pos_t next_oldest;
  logic [7:0] next_sid;
  mask_t next_live;
  mask_t next_listed;
  logic next_busy;
  owned_t next_owned;

  assign next_count = unheld ? ws_count : moved_count;
  assign next_oldest = unheld ? ws_oldest : trimmed_oldest;
  assign next_sid = unheld ? ws_sid : moved_sid;
  assign next_live = unheld ? ws_live : moved_live;

  always_comb begin
    next_listed = unheld ? ws_listed : trimmed_listed;
    if (ws_event == EVENT_RRC && held && ws_nack && !flag_committed) begin
      next_listed[ws_pos] = 1'b1;
    end
    if (ws_event == EVENT_COMMIT) begin
      next_listed[ws_pos] = 1'b0;
    end
  end

  always_comb begin
    next_busy = ws_busy;
    if (ws_event == EVENT_COMMIT) begin
      next_busy = 1'b1;
    end
    if (ws_event == EVENT_SENT && flag_sent) begin
      next_busy = 1'b0;
    end
  end

  assign next_owned = ws_owned + owned_t'(append) - owned_t'(freed);

  // Free slots and the offered slot. The slot of an open grant is still
  // free until its append, so it is kept out of the offer.
  logic [SLOTS-1:0] free_bits;
  logic [SLOTS-1:0] offer_bits;
  slot_t free_lowest;

  assign free_bits = slot_written & slot_sent & slot_released & ~slot_committed;
  assign offer_bits = free_bits & ~(grant_open ? SLOTS'(1) << grant_slot_q : '0);
  assign free_lowest = lowest_128(offer_bits);

  // ------------------------------------------------------------------
  // Forwarding into the read stage

  // The write stage's line is read from its new row. Its table row still
  // holds the write stage's registers, which is also the new row of a
  // message whose slot is not held, so the shape of the row (count, oldest,
  // SID, live entries and slots) is forwarded from the row worked out on
  // registers alone, and the slot flags only choose it at the end.
  logic forward;
  logic row_forward;

  assign forward = ws_valid && ws_line == pick_line;
  assign row_forward = forward && !unheld;

  // Message's entry in the new row. Trimming moves the oldest entry and
  // its SID together, so the message is placed against the write stage's
  // own oldest SID, which keeps the trim and the SID step off this path.
  // Only a grant into an empty window starts a row with a new SID.
  logic [7:0] placed_pos;
  logic [MAX_WINDOW:0] placed_live;
  logic fresh_row;
  pos_t moved_rrc_pos;
  logic moved_rrc_match;
  pos_t moved_rrc_entry;
  logic rrc_forward;

  assign placed_pos = sid_position(rrc_msg_sid, ws_sid);
  assign placed_live = {1'b0, live_dropped} | (append ? (MAX_WINDOW + 1)'(1) << ws_count : '0);
  assign fresh_row = append && trimmed_count == '0;

  always_comb begin
    if (fresh_row) begin
      moved_rrc_match = rrc_msg_sid == grant_sid_q;
      moved_rrc_entry = tail_entry;
      moved_rrc_pos = '0;
    end else begin
      moved_rrc_match = rrc_msg_sid != '0 && placed_pos < 8'(ws_count) + 8'(append) &&
                        placed_live[placed_pos[POS_BITS:0]];
      moved_rrc_entry = ws_oldest + placed_pos[POS_BITS-1:0];
      moved_rrc_pos = placed_pos[POS_BITS-1:0] - (trim ? skip : '0);
    end
  end

  assign rrc_forward = ws_valid && ws_line == rrc_msg_line && !unheld;

  // Window entry of the event
  logic age_table;
  logic age_forward;
  slot_t forward_row_slot;
  slot_t read_entry_slot;
  pos_t read_pos;
  logic read_match;

  assign age_table = win_count[pick_line] >= count_t'(window[pick_line]);
  assign age_forward = moved_count >= count_t'(window[ws_line]);
  // The entry of the new row is read from the tables, except that a grant
  // in the write stage writes its slot at its tail only at the end of the
  // cycle.
  assign forward_entry = pick_event == EVENT_RRC ? moved_rrc_entry : trimmed_oldest;
  assign forward_row_slot = append && forward_entry == tail_entry ? grant_slot_q : line_slot[pick_line];
  assign read_entry_slot = row_forward ? forward_row_slot : line_slot[pick_line];
  assign read_match = rrc_forward ? moved_rrc_match : rrc_match;

  always_comb begin
    read_pos = '0;
    if (pick_event == EVENT_RRC) begin
      read_pos = rrc_forward ? moved_rrc_pos : rrc_pos[POS_BITS-1:0];
    end else if (pick_event == EVENT_COMMIT) begin
      read_pos = lowest_16(win_listed[pick_line]);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      ws_valid <= 1'b0;
    end else begin
      ws_valid <= take;
    end
  end

  always_ff @(posedge clk_div2) begin
    ws_event <= pick_event;
    ws_line <= pick_line;
    ws_slot <= pick_event == EVENT_SENT || pick_event == EVENT_WRITTEN || pick_event == EVENT_CREDIT ?
               pick_slot : read_entry_slot;
    ws_pos <= read_pos;
    ws_match <= read_match;
    ws_nack <= rrc_msg_nack;
    ws_age <= row_forward ? age_forward : age_table;
    ws_count <= row_forward ? moved_count : win_count[pick_line];
    ws_oldest <= row_forward ? trimmed_oldest : win_oldest[pick_line];
    ws_sid <= row_forward ? moved_sid : win_sid[pick_line];
    ws_live <= row_forward ? moved_live : win_live[pick_line];
    ws_listed <= forward ? next_listed : win_listed[pick_line];
    ws_busy <= forward ? next_busy : line_busy[pick_line];
    ws_owned <= forward ? next_owned : line_owned[pick_line];
    ws_words <= forward && append ? grant_words_q : line_words[pick_line];
  end

  // ------------------------------------------------------------------
  // Tables

  // Reset the oldest pointer and SID too, although any value works with an
  // empty window, so that a four-state simulation sees no unknown match.
  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      for (int line = 0; line < LINES; line++) begin
        win_count[line] <= '0;
        win_oldest[line] <= '0;
        win_sid[line] <= '0;
        win_live[line] <= '0;
        win_listed[line] <= '0;
        line_owned[line] <= '0;
      end
      line_busy <= '0;
    end else if (ws_valid) begin
      win_count[ws_line] <= next_count;
      win_oldest[ws_line] <= next_oldest;
      win_sid[ws_line] <= next_sid;
      win_live[ws_line] <= next_live;
      win_listed[ws_line] <= next_listed;
      line_owned[ws_line] <= next_owned;
      line_busy[ws_line] <= next_busy;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (ws_valid && append) begin
      win_slot[ws_line][tail_entry] <= grant_slot_q;
      line_words[ws_line] <= grant_words_q;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      slot_written <= '1;
      slot_sent <= '1;
      slot_released <= '1;
      slot_committed <= '0;
    end else begin
      if (slot_update) begin
        slot_written[ws_slot] <= next_written;
        slot_sent[ws_slot] <= next_sent;
        slot_released[ws_slot] <= next_released;
        slot_committed[ws_slot] <= next_committed;
      end
      if (ws_valid && append) begin
        slot_written[grant_slot_q] <= 1'b0;
        slot_sent[grant_slot_q] <= 1'b0;
        slot_released[grant_slot_q] <= 1'b0;
        slot_committed[grant_slot_q] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Event inputs and handshakes

  logic written_take;

  assign written_take = take && pick_event == EVENT_WRITTEN;

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      sent_head <= '0;
      sent_tail <= '0;
      written_head <= '0;
      written_tail <= '0;
      open_tail <= '0;
    end else begin
      if (sent_valid) begin
        sent_tail <= sent_tail + 1'b1;
      end
      if (take && pick_event == EVENT_SENT) begin
        sent_head <= sent_head + 1'b1;
      end
      if (written_valid) begin
        written_tail <= written_tail + 1'b1;
      end
      if (written_take) begin
        written_head <= written_head + 1'b1;
      end
      if (grant_valid) begin
        open_tail <= open_tail + 1'b1;
      end
    end
  end

  // Queue sent and written events. DTUs are written in grant order, so the
  // line of every granted DTU is queued at its grant and taken with its
  // written event.
  always_ff @(posedge clk_div2) begin
    if (sent_valid) begin
      sent_queue_slot[sent_tail[SENT_BITS-1:0]] <= sent_slot;
      sent_queue_line[sent_tail[SENT_BITS-1:0]] <= sent_line;
    end
    if (written_valid) begin
      written_queue[written_tail[WRITTEN_BITS-1:0]] <= written_slot;
    end
    if (grant_valid) begin
      open_line[open_tail[WRITTEN_BITS-1:0]] <= grant_line;
    end
  end

  // Offer a slot only while the written queue has room for its DTU, so
  // that written pulses can never overflow it.
  logic writes_full;

  assign writes_full = open_tail == {~written_head[WRITTEN_BITS], written_head[WRITTEN_BITS-1:0]};

  // Grant and the offered slot. The next slot is offered once the last
  // grant has been taken, because the grant registers hold one grant.
  logic grant_take;

  assign grant_take = take && pick_event == EVENT_GRANT;

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      free_valid <= 1'b0;
      grant_pending <= 1'b0;
      grant_open <= 1'b0;
    end else begin
      if (grant_valid) begin
        free_valid <= 1'b0;
      end else if (!free_valid && (!grant_pending || grant_take) && offer_bits != '0 && !writes_full) begin
        free_valid <= 1'b1;
      end
      if (grant_valid) begin
        grant_pending <= 1'b1;
      end else if (grant_take) begin
        grant_pending <= 1'b0;
      end
      if (grant_valid) begin
        grant_open <= 1'b1;
      end else if (ws_valid && append) begin
        grant_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!free_valid) begin
      free_slot <= free_lowest;
    end
    if (grant_valid) begin
      grant_line_q <= grant_line;
      grant_sid_q <= grant_sid;
      grant_words_q <= grant_words;
      grant_first_q <= grant_first;
      grant_slot_q <= free_slot;
    end
  end

  // Committed replay and its credit
  logic commit_done;

  assign commit_done = ws_valid && ws_event == EVENT_COMMIT;

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      replay_valid <= 1'b0;
      credit_pending <= 1'b0;
      commit_next <= '0;
    end else begin
      if (commit_done) begin
        replay_valid <= 1'b1;
        commit_next <= ws_line + 1'b1;
      end else if (replay_ack) begin
        replay_valid <= 1'b0;
      end
      if (replay_ack) begin
        credit_pending <= 1'b1;
      end else if (take && pick_event == EVENT_CREDIT) begin
        credit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (commit_done) begin
      replay_line <= ws_line;
      replay_slot <= ws_slot;
      replay_words <= ws_words;
    end
  end

  // Send requests to transmit
  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= ws_valid && (ws_event == EVENT_WRITTEN || ws_event == EVENT_CREDIT);
    end
  end

  always_ff @(posedge clk_div2) begin
    send_slot <= ws_slot;
    send_line <= ws_line;
    send_words <= ws_words;
  end

  // Unmatched messages
  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      count_unmatched <= '0;
    end else if (ws_valid && ws_event == EVENT_RRC && !held) begin
      count_unmatched <= count_unmatched + 8'd1;
    end
  end

  // A line is drained when it owns no slot and no grant of it is open
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_drained[line] = line_owned[line] == '0 && !(grant_open && grant_line_q == line_t'(line));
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

  // Protocol checks
  always_ff @(posedge clk_div2) begin
    if (reset_seen && !core_rst) begin
      assert (!(sent_valid && sent_tail == {~sent_head[SENT_BITS], sent_head[SENT_BITS-1:0]}));
      assert (!(written_valid && written_tail == open_tail && !grant_valid));
      assert (!grant_valid || free_valid);
      assert (!replay_ack || replay_valid);
      assert (!(ws_valid && (ws_event == EVENT_SENT || ws_event == EVENT_WRITTEN)) || !free_bits[ws_slot]);
      assert (!(ws_valid && ws_event == EVENT_WRITTEN) || !flag_written);
      assert (!ws_valid || (ws_listed & ~ws_live) == '0);
      assert (!(ws_valid && append) || free_bits[grant_slot_q]);
      assert (!(ws_valid && append && trimmed_count != '0) || sid_add(trimmed_sid, trimmed_count) == grant_sid_q);
      assert (!(ws_valid && append) || !grant_first_q || ws_count == '0);
      assert (!ws_valid || (win_count[ws_line] == ws_count && win_oldest[ws_line] == ws_oldest &&
                            win_sid[ws_line] == ws_sid && win_live[ws_line] == ws_live &&
                            win_listed[ws_line] == ws_listed && line_busy[ws_line] == ws_busy &&
                            line_owned[ws_line] == ws_owned));
      assert (!(grant_valid && grant_open) || (ws_valid && append));
    end
  end

endmodule

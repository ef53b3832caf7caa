// RSI reference model
package rsi_ref_model;

  typedef byte unsigned byte_list_t[$];

  // Reed-Solomon code over GF(256), primitive polynomial 0x11D
  class rs_code;

    static byte unsigned exp_table[510];
    static int log_table[256];
    static bit tables_built = 0;
    static byte_list_t generators[17];

    static function void build_tables();
      int value;
      if (tables_built) return;
      value = 1;
      for (int i = 0; i < 255; i++) begin
        exp_table[i] = byte'(value);
        exp_table[i + 255] = byte'(value);
        log_table[value] = i;
        value = value << 1;
        if (value & 'h100) value = value ^ 'h11d;
      end
      log_table[0] = -1;
      for (int r = 0; r <= 16; r++) generators[r] = generator(r);
      tables_built = 1;
    endfunction

    static function byte unsigned multiply(byte unsigned a, byte unsigned b);
      if (a == 0 || b == 0) return 0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function byte unsigned power_of_alpha(int e);
      return exp_table[e % 255];
    endfunction

    // Expand g(x), highest power first
    static function byte_list_t generator(int r);
      byte_list_t g;
      byte_list_t product;
      g.push_back(1);
      for (int i = 0; i < r; i++) begin
        product.delete();
        for (int j = 0; j <= g.size(); j++) product.push_back(0);
        for (int j = 0; j < g.size(); j++) begin
          product[j] = product[j] ^ g[j];
          product[j + 1] = product[j + 1] ^ multiply(g[j], power_of_alpha(i));
        end
        g = product;
      end
      return g;
    endfunction

    // Remainder of m(x) x^R divided by g(x)
    static function byte_list_t parity(byte_list_t message, int r);
      byte_list_t remainder;
      byte unsigned feedback;
      build_tables();
      for (int i = 0; i < r; i++) remainder.push_back(0);
      if (r == 0) return remainder;
      foreach (message[m]) begin
        feedback = message[m] ^ remainder[0];
        for (int i = 0; i < r - 1; i++) begin
          remainder[i] = remainder[i + 1] ^ multiply(feedback, generators[r][i + 1]);
        end
        remainder[r - 1] = multiply(feedback, generators[r][r]);
      end
      return remainder;
    endfunction

  endclass

  // Next SID, skipping 0 at the wrap
  function automatic int next_sid(int sid);
    return (sid >= 255) ? 1 : sid + 1;
  endfunction

  // Line configuration as written over the ring
  class line_setting;
    int n = 255;
    int r = 16;
    int q = 1;
    int window = 8;
    int branches = 1;
    int depth = 1;

    function new(int n = 255, int r = 16, int q = 1, int window = 8, int branches = 1,
                 int depth = 1);
      this.n = n;
      this.r = r;
      this.q = q;
      this.window = window;
      this.branches = branches;
      this.depth = depth;
    endfunction

    function line_setting copy();
      line_setting other = new(n, r, q, window, branches, depth);
      return other;
    endfunction

    function int k();
      return n - r;
    endfunction

    function int message_bytes();
      return q * (n - r);
    endfunction

    function int dtu_bytes();
      return q * n;
    endfunction

    function int entries();
      return q * ((n + 31) / 32);
    endfunction

    // The ingress drops every DTU of a line outside these limits. Q x N must reach 12 bytes
    // because the queue controller needs three events per DTU besides the RRC messages
    function bit within_limits();
      return r >= 0 && r <= 16 && n >= r + 2 && n <= 255 && q >= 1 && q <= 16 &&
             entries() <= 16 && q * n >= 12;
    endfunction

    function int interleaver_span();
      return (branches - 1) * depth * branches;
    endfunction

    function string image();
      return $sformatf("N=%0d R=%0d Q=%0d window=%0d I=%0d M=%0d", n, r, q, window, branches,
                       depth);
    endfunction
  endclass

  // How a DTU is framed on the framer port
  typedef enum int {
    FRAME_NORMAL,
    FRAME_EARLY_EOP,
    FRAME_CUT,
    FRAME_NO_EOP,
    FRAME_STRAY
  } framing_t;

  // One DTU as the bench offers it, and what the block must make of it
  class framer_dtu;
    int serial;
    int line;
    line_setting setting;
    framing_t framing = FRAME_NORMAL;
    byte_list_t offered;
    byte_list_t message;
    logic [15:0] word_data[$];
    bit word_sop[$];
    bit word_eop[$];
    bit framing_error;
    bit drop_expected;
    bit may_drop;
    bit stray;
    int pause_after_word = -1;
    longint pause_cycles = 0;

    longint first_offered_cycle = -1;
    longint last_accepted_cycle = -1;
    bit accepted;
    bit recovered;
    longint recovered_cycle = -1;
    int sid;

    // Build the words and the message that the ingress must make of them
    function void frame(framing_t framing, int word_limit, int extra_words);
      int length;
      int full_words;
      int used_words;
      this.framing = framing;
      length = offered.size();
      full_words = (length + 1) / 2;
      used_words = full_words;
      if (framing == FRAME_EARLY_EOP || framing == FRAME_NO_EOP) used_words = word_limit;
      word_data.delete();
      word_sop.delete();
      word_eop.delete();
      for (int w = 0; w < used_words; w++) begin
        byte unsigned high_byte;
        byte unsigned low_byte;
        high_byte = offered[2 * w];
        low_byte = (2 * w + 1 < length) ? offered[2 * w + 1] : 8'ha5;
        word_data.push_back({high_byte, low_byte});
        word_sop.push_back(w == 0 && framing != FRAME_STRAY);
        word_eop.push_back(w == used_words - 1 && framing != FRAME_NO_EOP &&
                           framing != FRAME_CUT && framing != FRAME_STRAY);
      end
      if (framing == FRAME_CUT) begin
        for (int e = 0; e < extra_words; e++) begin
          word_data.push_back(16'h5a00 + e);
          word_sop.push_back(0);
          word_eop.push_back(e == extra_words - 1);
        end
      end

      // Expected message after padding or cutting
      message.delete();
      for (int i = 0; i < length; i++) begin
        message.push_back((i < 2 * used_words) ? offered[i] : 8'h00);
      end
      framing_error = (framing == FRAME_EARLY_EOP || framing == FRAME_NO_EOP ||
                       framing == FRAME_CUT);
      stray = (framing == FRAME_STRAY);
    endfunction

    // Coded DTU for a given SID
    function byte_list_t coded(int sid_value);
      byte_list_t result;
      byte_list_t codeword;
      byte_list_t parity_bytes;
      int k_bytes;
      k_bytes = setting.k();
      for (int q = 0; q < setting.q; q++) begin
        codeword.delete();
        for (int b = 0; b < k_bytes; b++) begin
          codeword.push_back((q == 0 && b == 0) ? byte'(sid_value) : message[q * k_bytes + b]);
        end
        parity_bytes = rs_code::parity(codeword, setting.r);
        foreach (codeword[b]) result.push_back(codeword[b]);
        foreach (parity_bytes[b]) result.push_back(parity_bytes[b]);
      end
      return result;
    endfunction
  endclass

  // Inverse of one line's convolutional interleaver
  class deinterleaver;
    int branches;
    int depth;
    int dtu_bytes;
    longint output_count;
    longint complete_upto;
    longint next_dtu;
    byte unsigned recovered[longint];
    string error;

    function new(int branches, int depth, int dtu_bytes);
      this.branches = branches;
      this.depth = depth;
      this.dtu_bytes = dtu_bytes;
      output_count = 0;
      complete_upto = 0;
      next_dtu = 0;
    endfunction

    // Take output byte k, which is input byte k - b x M x I of branch b = k mod I
    function bit push(byte unsigned value);
      longint position;
      int branch;
      branch = int'(output_count % branches);
      position = output_count - longint'(branch) * depth * branches;
      output_count++;
      if (position < 0) begin
        if (value != 0) begin
          error = $sformatf("byte %0d of the stream is %02h before its branch filled",
                            output_count - 1, value);
          return 0;
        end
        return 1;
      end
      recovered[position] = value;
      while (recovered.exists(complete_upto)) complete_upto++;
      return 1;
    endfunction

    function bit dtu_ready();
      return complete_upto >= (next_dtu + 1) * dtu_bytes;
    endfunction

    function byte_list_t pop_dtu();
      byte_list_t dtu;
      longint base;
      base = next_dtu * dtu_bytes;
      for (int i = 0; i < dtu_bytes; i++) begin
        dtu.push_back(recovered[base + i]);
        recovered.delete(base + i);
      end
      next_dtu++;
      return dtu;
    endfunction

    // DTU positions that were started on the stream but can no longer be recovered
    function longint pending_positions(longint stream_dtus);
      return stream_dtus - next_dtu;
    endfunction
  endclass

  // Order and content of one top line's data DTUs
  class line_checker;
    int line;
    framer_dtu expected[$];
    int match_index;
    int last_sid;
    int new_count;
    int replay_count;
    int idle_count;
    bit restart_allowed;
    int restart_serial;
    byte_list_t coded_by_sid[int];
    int replays_allowed[int];
    int replays_required[int];
    int replays_seen[int];
    string error;

    function new(int line);
      this.line = line;
      restart();
    endfunction

    function void restart();
      expected.delete();
      match_index = 0;
      last_sid = 0;
      coded_by_sid.delete();
      replays_allowed.delete();
      replays_required.delete();
      replays_seen.delete();
      restart_allowed = 0;
      restart_serial = 0;
    endfunction

    // The line becomes active again. DTUs offered before first_serial were reached in the old
    // activation and carry its SIDs, so only a later DTU may restart at SID 1
    function void allow_restart(int first_serial);
      restart_allowed = 1;
      restart_serial = first_serial;
    endfunction

    function void add_expected(framer_dtu dtu);
      expected.push_back(dtu);
    endfunction

    // A data DTU recovered from the mapper stream
    function bit data_dtu(byte_list_t dtu, longint cycle);
      int sid;
      bit restarted;
      sid = dtu[0];
      restarted = 0;

      // The line became active again: its SIDs count from 1
      if (restart_allowed && sid == 1 && sid != next_sid(last_sid)) begin
        restart_allowed = 0;
        restarted = 1;
        last_sid = 0;
        coded_by_sid.delete();
        replays_allowed.delete();
        replays_required.delete();
        replays_seen.delete();
      end

      // Replay of a DTU already seen
      if (coded_by_sid.exists(sid) && sid != next_sid(last_sid)) begin
        if (!replays_allowed.exists(sid) || replays_allowed[sid] <= 0) begin
          error = $sformatf("line %0d SID %0d repeated without a matching NACK", line, sid);
          return 0;
        end
        if (dtu != coded_by_sid[sid]) begin
          error = $sformatf("line %0d replay of SID %0d differs from its first transmission",
                            line, sid);
          return 0;
        end
        replays_allowed[sid]--;
        if (replays_required.exists(sid) && replays_required[sid] > 0) replays_required[sid]--;
        if (!replays_seen.exists(sid)) replays_seen[sid] = 0;
        replays_seen[sid]++;
        replay_count++;
        return 1;
      end

      // New DTU: SIDs count on from the last one
      if (sid != next_sid(last_sid)) begin
        error = $sformatf("line %0d new DTU has SID %0d, expected %0d", line, sid,
                          next_sid(last_sid));
        return 0;
      end
      for (int i = match_index; i < expected.size(); i++) begin
        byte_list_t model;
        model = expected[i].coded(sid);
        if (model == dtu) begin
          if (restarted && expected[i].serial < restart_serial) begin
            error = $sformatf("line %0d DTU %0d was offered before the line became active again but carries SID 1",
                              line, expected[i].serial);
            return 0;
          end
          for (int skipped = match_index; skipped < i; skipped++) begin
            if (!expected[skipped].may_drop) begin
              error = $sformatf("line %0d DTU %0d lost before SID %0d", line,
                                expected[skipped].serial, sid);
              return 0;
            end
          end
          expected[i].recovered = 1;
          expected[i].recovered_cycle = cycle;
          expected[i].sid = sid;
          match_index = i + 1;
          last_sid = sid;

          // A SID used again after the wrap starts with no replay history
          if (coded_by_sid.exists(sid)) begin
            replays_allowed.delete(sid);
            replays_required.delete(sid);
            replays_seen.delete(sid);
          end
          coded_by_sid[sid] = dtu;
          new_count++;
          return 1;
        end
      end
      if (match_index < expected.size()) begin
        byte_list_t model;
        int first_difference;
        model = expected[match_index].coded(sid);
        first_difference = -1;
        for (int b = 0; b < dtu.size() && b < model.size(); b++) begin
          if (dtu[b] != model[b] && first_difference < 0) first_difference = b;
        end
        error = $sformatf("line %0d SID %0d matches no offered DTU, first difference against DTU %0d at byte %0d (%02h, expected %02h)", line, sid,
                          expected[match_index].serial, first_difference,
                          (first_difference >= 0) ? dtu[first_difference] : 0,
                          (first_difference >= 0) ? model[first_difference] : 0);
      end else begin
        error = $sformatf("line %0d data DTU with SID %0d but no DTU was offered", line, sid);
      end
      return 0;
    endfunction

    // DTUs still owed by the block
    function int outstanding();
      int count;
      count = 0;
      for (int i = match_index; i < expected.size(); i++) begin
        if (!expected[i].may_drop) count++;
      end
      return count;
    endfunction

    function int required_replays();
      int count;
      count = 0;
      foreach (replays_required[sid]) count += replays_required[sid];
      return count;
    endfunction

    // SID of the recovered DTU with the given serial, or 0
    function int sid_of(int serial);
      foreach (expected[i]) begin
        if (expected[i].serial == serial && expected[i].recovered) return expected[i].sid;
      end
      return 0;
    endfunction
  endclass

endpackage

// -----------------------------------------------------------------------------
// sdm_tb_model.sv  Reference model and stimulus of the sdm testbench
// -----------------------------------------------------------------------------

package sdm_tb_model_pkg;

  import sdm_tb_pkg::*;

  typedef struct {
    int     bit_number;
    longint earliest;
    longint latest;
  } status_event_t;

  typedef struct {
    longint at_edge;
    int     bitmap_row;
    int     group;
  } use_t;

  class sdm_model;

    // =========================================================================
    // State
    // =========================================================================

    string           test_name;
    int              errors;
    longint          edge_count;

    // Stimulus generators
    longint unsigned lcg_state;
    longint unsigned junk_state;
    int              iq_span;
    int              extreme_pct;
    int              scale_low;
    int              scale_high;

    // Driver queues
    sample_t         smp_queue [$];
    load_t           tbl_queue [$];
    use_t            recent_uses [$];

    // Registers and sticky status
    logic [31:0]     reg_ctrl;
    logic [31:0]     reg_csi  [2];
    logic [31:0]     reg_cw   [2];
    logic [31:0]     reg_dmrs [2];
    logic [31:0]     reg_ptrs [2];
    status_event_t   status_events [$];
    window_t         status_clear  [6];

    // Tables
    logic [63:0]     bitmap_model  [2][256];
    bit              bitmap_loaded [2][256];
    logic [127:0]    weight_model  [4][256];
    bit              weight_loaded [4][256];
    longint          row_free_edge [6][256];

    // Codewords and expected words
    int              cw_count  [2];
    int              cw_length [2];
    int              cw_qm     [2];
    int              cw_parity [2];
    int              cw_fill   [2];
    logic [63:0]     cw_word   [2];
    int              cw_number [2];
    int              cw_index  [2];
    word_t           expected0 [$];
    word_t           expected1 [$];

    // Output checking
    longint          last_out_edge [2];
    bit              strict        [2];
    longint          words_out     [2];
    longint          words_strict  [2];
    longint          both_capture_edge;

    // Ring use: a stream's words fill its 512-word ring in order from a reset
    int              ring_place     [2];
    longint          recent_out     [2][4];
    bit              ring_last_seen [2][512];
    int              spread_parity;

    // Statistics
    longint          captures;
    longint          layers;
    longint          class_count [4];
    longint          mask_hits   [4];
    longint          exempt_kept      [2];
    longint          exempt_single    [2];
    longint          exempt_overruled [2][4];
    longint          disabled_hits;
    longint          range_hits;
    longint          qm_layers   [2][4];
    longint          first_capture_edge;
    longint          last_capture_edge;
    realtime         first_capture_time;
    bit              any_capture;
    longint          latency_figure;

    // Allocation work area for bitmap loads
    bit              alloc [2][14][273];

    function new(string name, int seed);
      test_name          = name;
      errors             = 0;
      edge_count         = 0;
      lcg_state          = 64'h5D4E_2C1B_0A09_F8E7 ^ longint'(seed);
      junk_state         = 64'h0123_4567_89AB_CDEF ^ longint'(seed);
      iq_span            = 1500;
      extreme_pct        = 0;
      scale_low          = 24;
      scale_high         = 300;
      both_capture_edge  = -1;
      captures           = 0;
      layers             = 0;
      disabled_hits      = 0;
      range_hits         = 0;
      first_capture_edge = 0;
      last_capture_edge  = 0;
      first_capture_time = 0;
      any_capture        = 0;
      latency_figure     = -1;
      spread_parity      = 0;
      for (int c = 0; c < 4; c++) begin
        class_count[c] = 0;
        mask_hits[c]   = 0;
      end
      for (int t = 0; t < 2; t++) begin
        exempt_kept[t]   = 0;
        exempt_single[t] = 0;
        for (int m = 0; m < 4; m++) begin
          exempt_overruled[t][m] = 0;
        end
        words_out[t]    = 0;
        words_strict[t] = 0;
        cw_number[t]    = 0;
        ring_place[t]   = 0;
        for (int i = 0; i < 4; i++) begin
          recent_out[t][i] = -1;
        end
        for (int place = 0; place < 512; place++) begin
          ring_last_seen[t][place] = 0;
        end
        for (int q = 0; q < 4; q++) begin
          qm_layers[t][q] = 0;
        end
        alloc_clear(t);
      end
      for (int b = 0; b < 6; b++) begin
        status_clear[b] = '{earliest: 0, latest: 0};
      end
      for (int row = 0; row < 256; row++) begin
        for (int t = 0; t < 2; t++) begin
          bitmap_model[t][row]  = '0;
          bitmap_loaded[t][row] = 0;
        end
        for (int bank = 0; bank < 4; bank++) begin
          weight_model[bank][row]  = '0;
          weight_loaded[bank][row] = 0;
        end
        for (int table_number = 0; table_number < 6; table_number++) begin
          row_free_edge[table_number][row] = 0;
        end
      end
      registers_reset();
      for (int t = 0; t < 2; t++) begin
        end_codeword(t);
        cw_parity[t]     = 0;
        cw_length[t]     = 64;
        cw_qm[t]         = 2;
        last_out_edge[t] = 0;
        strict[t]        = 1;
      end
      void'(random32());
    endfunction

    // =========================================================================
    // Messages
    // =========================================================================

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s: %s (edge %0d)", test_name, message, edge_count);
      if (errors >= 25) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", edge_count, message);
    endfunction

    // =========================================================================
    // Random numbers
    // =========================================================================

    function int unsigned random32();
      lcg_state = lcg_state * 64'd6364136223846793005 + 64'd1442695040888963407;
      return lcg_state[63:32];
    endfunction

    // Port filler and back-pressure draw from their own generator, so that the
    // stimulus does not depend on the order in which processes run.
    function int unsigned junk32();
      junk_state = junk_state * 64'd2862933555777941757 + 64'd3037000493;
      return junk_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(longint'(random32()) % longint'(high - low + 1));
    endfunction

    function int junk_range(int low, int high);
      return low + int'(longint'(junk32()) % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [11:0] random_component();
      int value;
      if (chance(extreme_pct)) begin
        case (random_range(0, 4))
          0:       value = -2048;
          1:       value = 2047;
          2:       value = -1;
          3:       value = 0;
          default: value = 1;
        endcase
      end else begin
        value = random_range(-iq_span, iq_span);
      end
      return value[11:0];
    endfunction

    function logic [95:0] random_iq();
      logic [95:0] iq;
      for (int part = 0; part < 8; part++) begin
        iq[12*part +: 12] = random_component();
      end
      return iq;
    endfunction

    function logic [127:0] random_weight_row();
      logic [127:0] row;
      int           value;
      for (int part = 0; part < 8; part++) begin
        if (chance(extreme_pct)) begin
          value = chance(50) ? -512 : 511;
        end else begin
          value = random_range(-512, 511);
        end
        row[10*part +: 10] = value[9:0];
      end
      value       = chance(extreme_pct) ? 4095 : random_range(scale_low, scale_high);
      row[91:80]  = value[11:0];
      row[127:92] = 36'({junk32(), junk32()});
      return row;
    endfunction

    // =========================================================================
    // Registers and status
    // =========================================================================

    function void registers_reset();
      reg_ctrl = '0;
      for (int t = 0; t < 2; t++) begin
        reg_csi[t]  = '0;
        reg_cw[t]   = RESET_CW;
        reg_dmrs[t] = '0;
        reg_ptrs[t] = '0;
      end
    endfunction

    function logic [31:0] register_value(logic [7:0] number);
      case (number)
        REG_CTRL:  return reg_ctrl;
        REG_CSI0:  return reg_csi[0];
        REG_CSI1:  return reg_csi[1];
        REG_CW0:   return reg_cw[0];
        REG_DMRS0: return reg_dmrs[0];
        REG_PTRS0: return reg_ptrs[0];
        REG_CW1:   return reg_cw[1];
        REG_DMRS1: return reg_dmrs[1];
        REG_PTRS1: return reg_ptrs[1];
        default:   return '0;
      endcase
    endfunction

    function void status_event(int bit_number, longint earliest, longint latest);
      status_event_t entry;
      entry.bit_number = bit_number;
      entry.earliest   = earliest;
      entry.latest     = latest;
      status_events.push_back(entry);
    endfunction

    // A write is served somewhere between its request and its acknowledge.
    function void register_write(logic [7:0] number, logic [31:0] data, longint request_edge,
                                 longint ack_edge);
      logic [31:0] value;
      value = data & register_mask(number);
      case (number)
        REG_CTRL:  reg_ctrl    = value;
        REG_CSI0:  reg_csi[0]  = value;
        REG_CSI1:  reg_csi[1]  = value;
        REG_DMRS0: reg_dmrs[0] = value;
        REG_PTRS0: reg_ptrs[0] = value;
        REG_DMRS1: reg_dmrs[1] = value;
        REG_PTRS1: reg_ptrs[1] = value;
        REG_CW0, REG_CW1: begin
          if (cw_pair_legal(data)) begin
            reg_cw[number == REG_CW1] = value;
          end else begin
            status_event(ST_CW_REJECT0 + int'(number == REG_CW1), request_edge, ack_edge);
          end
        end
        REG_STATUS: begin
          for (int b = 0; b < 6; b++) begin
            if (data[b]) begin
              status_clear[b].earliest = request_edge;
              status_clear[b].latest   = ack_edge;
            end
          end
        end
        default: ;
      endcase
    endfunction

    // Bit b of STATUS read between the request and acknowledge edges
    function void status_bounds(int b, longint request_edge, longint ack_edge,
                                output bit must_set, output bit may_set);
      must_set = 0;
      may_set  = 0;
      foreach (status_events[i]) begin
        if (status_events[i].bit_number == b) begin
          if (status_events[i].latest <= request_edge
              && status_events[i].earliest >= status_clear[b].latest) begin
            must_set = 1;
          end
          if (status_events[i].earliest <= ack_edge
              && status_events[i].latest >= status_clear[b].earliest) begin
            may_set = 1;
          end
        end
      end
    endfunction

    function void check_read(logic [7:0] number, logic [31:0] value, longint request_edge,
                             longint ack_edge);
      logic [31:0] expect_value;
      bit          must_set;
      bit          may_set;
      if (number == REG_STATUS) begin
        if ((value & ~MASK_STATUS) != 0) begin
          fail($sformatf("STATUS reserved bits read %08h", value));
        end
        for (int b = 0; b < 6; b++) begin
          status_bounds(b, request_edge, ack_edge, must_set, may_set);
          if (must_set && value[b] !== 1'b1) begin
            fail($sformatf("STATUS bit %0d reads 0, an event set it (read %08h)", b, value));
          end
          if (!may_set && value[b] !== 1'b0) begin
            fail($sformatf("STATUS bit %0d reads 1 with no event since its clear at edges %0d..%0d (read %08h, request at edge %0d, acknowledge at %0d, %0d events in all)",
                           b, status_clear[b].earliest, status_clear[b].latest, value, request_edge, ack_edge,
                           status_events.size()));
          end
        end
      end else begin
        expect_value = register_value(number);
        if (value !== expect_value) begin
          fail($sformatf("register %02h reads %08h, expected %08h", number, value, expect_value));
        end
      end
    endfunction

    // =========================================================================
    // Classification
    // =========================================================================

    function int mask_reasons(int t, int sym, int rb, int k);
      int reasons;
      int period_mask;
      reasons     = 0;
      period_mask = (1 << int'(reg_ptrs[t][21:20])) - 1;
      if (reg_dmrs[t][sym] && reg_dmrs[t][16 + k]) begin
        reasons |= 1;
      end
      if (reg_ptrs[t][sym] && ((rb & period_mask) == (int'(reg_ptrs[t][26:24]) & period_mask))
          && k == int'(reg_ptrs[t][19:16])) begin
        reasons |= 2;
      end
      for (int csi = 0; csi < 2; csi++) begin
        if (reg_csi[csi][sym] && reg_csi[csi][16 + k]) begin
          reasons |= reg_csi[csi][14 + t] ? REASON_EXEMPT0 << csi : 4 << csi;
        end
      end
      return reasons;
    endfunction

    // Class of an element under the present registers and tables
    function int classify(logic [4:0] sym, logic [12:0] sc, bit count_hits);
      int row;
      int rb;
      int sched [2];
      int reasons;
      bit allocated [2];
      bit kept [2];
      if (!tag_in_range(sym, sc)) begin
        if (count_hits) begin
          range_hits++;
        end
        return CLASS_NONE;
      end
      row = bitmap_row(sym, sc);
      rb  = int'(sc[12:4]);
      for (int t = 0; t < 2; t++) begin
        if (!bitmap_loaded[t][row]) begin
          fail($sformatf("stimulus reads bitmap %0d row %0d that was never loaded", t, row));
        end
        sched[t]     = 0;
        allocated[t] = bitmap_model[t][row][rb % 64];
        kept[t]      = 0;
        if (allocated[t]) begin
          reasons = mask_reasons(t, int'(sym[3:0]), rb, int'(sc[3:0]));
          if (!reg_ctrl[t]) begin
            if (count_hits) begin
              disabled_hits++;
            end
          end else if ((reasons & REASON_MASKS) != 0) begin
            if (count_hits) begin
              for (int m = 0; m < 4; m++) begin
                if (reasons[m]) begin
                  mask_hits[m]++;
                  if ((reasons & (REASON_EXEMPT0 | REASON_EXEMPT1)) != 0) begin
                    exempt_overruled[t][m]++;
                  end
                end
              end
            end
          end else begin
            sched[t] = 1;
            kept[t]  = (reasons & (REASON_EXEMPT0 | REASON_EXEMPT1)) != 0;
            if (count_hits && kept[t]) begin
              exempt_kept[t]++;
            end
          end
        end
      end

      // Overlapped by allocation, single by an exemption
      if (count_hits && allocated[0] && allocated[1]) begin
        for (int t = 0; t < 2; t++) begin
          if (kept[t] && !sched[1 - t] && reg_ctrl[1 - t]) begin
            exempt_single[t]++;
          end
        end
      end
      return sched[0] + 2 * sched[1];
    endfunction

    // =========================================================================
    // Codeword sequencing and packing
    // =========================================================================

    function void push_word(int t, logic [63:0] data, bit last, longint write_edge,
                            longint capture_edge);
      word_t word;
      word.data         = data;
      word.last         = last;
      word.write_edge   = write_edge;
      word.capture_edge = capture_edge;
      word.codeword     = cw_number[t];
      word.index        = cw_index[t];
      word.place        = ring_place[t];
      cw_index[t]++;
      ring_place[t] = (ring_place[t] + 1) % 512;
      if (t == 0) begin
        expected0.push_back(word);
      end else begin
        expected1.push_back(word);
      end
    endfunction

    function void set_last_word(int t);
      if (t == 0) begin
        expected0[expected0.size() - 1].last = 1;
      end else begin
        expected1[expected1.size() - 1].last = 1;
      end
    endfunction

    function void end_codeword(int t);
      cw_count[t] = 0;
      cw_fill[t]  = 0;
      cw_word[t]  = '0;
      cw_number[t]++;
      cw_index[t] = 0;
    endfunction

    function void layer(int t, int parity, logic [95:0] iq, logic [127:0] row,
                        longint write_edge, longint capture_edge);
      logic [47:0] llrs;
      int          bits;

      // Slot change closes an open codeword
      if (cw_count[t] != 0 && parity != cw_parity[t]) begin
        push_word(t, cw_word[t], 1, write_edge, capture_edge);
        status_event(ST_CW_CLOSED0 + t, capture_edge, capture_edge + 14);
        end_codeword(t);
      end
      cw_parity[t] = parity;

      // Length and order latched at the first symbol
      if (cw_count[t] == 0) begin
        cw_length[t] = int'(reg_cw[t][18:0]);
        cw_qm[t]     = qm_of(reg_cw[t][21:20]);
      end

      llrs = layer_llrs(iq, row, cw_qm[t]);
      bits = 6 * cw_qm[t];
      qm_layers[t][cw_qm[t] / 2 - 1]++;
      for (int b = 0; b < bits; b++) begin
        cw_word[t][cw_fill[t]] = llrs[b];
        cw_fill[t]++;
        if (cw_fill[t] == 64) begin
          push_word(t, cw_word[t], 0, write_edge, capture_edge);
          cw_word[t] = '0;
          cw_fill[t] = 0;
        end
      end
      cw_count[t] += cw_qm[t];

      if (cw_count[t] >= cw_length[t]) begin
        if (cw_fill[t] != 0) begin
          push_word(t, cw_word[t], 1, write_edge, capture_edge);
        end else begin
          set_last_word(t);
        end
        end_codeword(t);
      end
    endfunction

    function void capture(sample_t element, longint capture_edge, realtime now);
      int           class_code;
      int           parity;
      int           group;
      logic [127:0] row;
      use_t         use_entry;

      class_code = classify(element.sym, element.sc, 1);
      parity     = int'(element.sym[4]);
      group      = int'(element.sc[12:5]);
      if (!tag_in_range(element.sym, element.sc)) begin
        status_event(ST_TAG_RANGE, capture_edge, capture_edge + 12);
      end
      class_count[class_code]++;
      captures++;
      if (!any_capture) begin
        any_capture        = 1;
        first_capture_edge = capture_edge;
        first_capture_time = now;
      end
      last_capture_edge = capture_edge;

      case (class_code)
        CLASS_SINGLE0, CLASS_SINGLE1: begin
          if (!weight_loaded[class_code - 1][group]) begin
            fail($sformatf("stimulus reads weight bank %0d row %0d that was never loaded", class_code - 1, group));
          end
          row = weight_model[class_code - 1][group];
          layer(class_code - 1, parity, element.iq, row, capture_edge + 10, capture_edge);
          layers++;
        end
        CLASS_BOTH: begin
          if (!weight_loaded[2][group] || !weight_loaded[3][group]) begin
            fail($sformatf("stimulus reads joint weight row %0d that was never loaded", group));
          end
          layer(0, parity, element.iq, weight_model[2][group], capture_edge + 10, capture_edge);
          layer(1, parity, element.iq, weight_model[3][group], capture_edge + 11, capture_edge);
          layers += 2;
          both_capture_edge = capture_edge;
        end
        default: ;
      endcase

      use_entry.at_edge    = capture_edge;
      use_entry.bitmap_row = bitmap_row(element.sym, element.sc);
      use_entry.group      = group;
      recent_uses.push_back(use_entry);
      while (recent_uses.size() > 0 && recent_uses[0].at_edge < capture_edge - 8) begin
        void'(recent_uses.pop_front());
      end
    endfunction

    function void load_accepted(load_t load, longint accept_edge);
      int table_number;
      int row;
      table_number = int'(load.addr[10:8]);
      row          = int'(load.addr[7:0]);
      case (table_number)
        0, 1, 2, 3: begin
          weight_model[table_number][row]  = load.data;
          weight_loaded[table_number][row] = 1;
          row_free_edge[table_number][row] = accept_edge + 16;
        end
        4, 5: begin
          bitmap_model[table_number - 4][row]  = load.data[63:0];
          bitmap_loaded[table_number - 4][row] = 1;
          row_free_edge[table_number][row]     = accept_edge + 16;
        end
        default: status_event(ST_TABLE_RANGE, accept_edge, accept_edge + 16);
      endcase
    endfunction

    // Synchronized clk reset: registers, rings, queues and sticky bits
    function void reset(longint reset_edge);
      registers_reset();
      for (int t = 0; t < 2; t++) begin
        end_codeword(t);
        cw_parity[t]     = 0;
        last_out_edge[t] = 0;
        strict[t]        = 1;
        ring_place[t]    = 0;
      end
      expected0.delete();
      expected1.delete();
      for (int b = 0; b < 6; b++) begin
        status_clear[b].earliest = reset_edge;
        status_clear[b].latest   = reset_edge;
      end

      // A load still waiting in the holding register may be lost.
      for (int table_number = 0; table_number < 6; table_number++) begin
        for (int row = 0; row < 256; row++) begin
          if (row_free_edge[table_number][row] > reset_edge) begin
            if (table_number < 4) begin
              weight_loaded[table_number][row] = 0;
            end else begin
              bitmap_loaded[table_number - 4][row] = 0;
            end
          end
        end
      end
      smp_queue.delete();
      tbl_queue.delete();
      recent_uses.delete();
    endfunction

    // =========================================================================
    // Driver rules
    // =========================================================================

    function bit sample_uses(sample_t element, int table_number, int row);
      if (table_number >= 6) begin
        return 0;
      end
      if (table_number >= 4) begin
        return bitmap_row(element.sym, element.sc) == row;
      end
      return int'(element.sc[12:5]) == row;
    endfunction

    // An element waits while a load to a row that it reads is unsettled.
    function bit sample_may_go(sample_t element, longint capture_edge, bit load_presented,
                               load_t presented);
      int bitmap_row_number;
      int group;
      bitmap_row_number = bitmap_row(element.sym, element.sc);
      group             = int'(element.sc[12:5]);
      for (int table_number = 0; table_number < 6; table_number++) begin
        if (row_free_edge[table_number][table_number >= 4 ? bitmap_row_number : group] > capture_edge) begin
          return 0;
        end
        if (load_presented && int'(presented.addr[10:8]) == table_number
            && sample_uses(element, table_number, int'(presented.addr[7:0]))) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // A load waits while an element that reads its row is presented or in flight.
    function bit load_may_go(load_t load, longint now_edge, bit sample_presented, sample_t presented);
      int table_number;
      int row;
      table_number = int'(load.addr[10:8]);
      row          = int'(load.addr[7:0]);
      if (table_number >= 6) begin
        return 1;
      end
      if (sample_presented && sample_uses(presented, table_number, row)) begin
        return 0;
      end
      foreach (recent_uses[i]) begin
        if (recent_uses[i].at_edge >= now_edge - 6) begin
          if (table_number >= 4 && recent_uses[i].bitmap_row == row) begin
            return 0;
          end
          if (table_number < 4 && recent_uses[i].group == row) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // =========================================================================
    // Output checking
    // =========================================================================

    function longint completed_words(int t, longint upto_edge);
      longint count;
      count = 0;
      if (t == 0) begin
        foreach (expected0[i]) begin
          if (expected0[i].write_edge > upto_edge) begin
            break;
          end
          count++;
        end
      end else begin
        foreach (expected1[i]) begin
          if (expected1[i].write_edge > upto_edge) begin
            break;
          end
          count++;
        end
      end
      return count;
    endfunction

    function int ring_last_places(int t, int bank);
      int count;
      count = 0;
      for (int place = bank; place < 512; place += 2) begin
        count += ring_last_seen[t][place];
      end
      return count;
    endfunction

    function int expected_size(int t);
      return (t == 0) ? expected0.size() : expected1.size();
    endfunction

    function void check_word(int t, logic [63:0] data, logic last, longint out_edge);
      word_t  word;
      longint due_edge;
      if (expected_size(t) == 0) begin
        fail($sformatf("llr%0d: unexpected word %016h last %0b", t, data, last));
        return;
      end
      if (t == 0) begin
        word = expected0.pop_front();
      end else begin
        word = expected1.pop_front();
      end
      // A word that met four older words still held could not take the direct path.
      if (recent_out[t][words_out[t] % 4] >= word.write_edge && word.last) begin
        ring_last_seen[t][word.place] = 1;
      end
      recent_out[t][words_out[t] % 4] = out_edge;
      words_out[t]++;
      if (data !== word.data || last !== word.last) begin
        fail($sformatf("llr%0d codeword %0d word %0d: got %016h last %0b, expected %016h last %0b",
                       t, word.codeword, word.index, data, last, word.data, word.last));
      end
      if (out_edge < word.write_edge + 1) begin
        fail($sformatf("llr%0d codeword %0d word %0d: out at edge %0d, before its write edge %0d",
                       t, word.codeword, word.index, out_edge, word.write_edge));
      end

      // The direct path puts a word on the port one cycle after its write edge.
      if (strict[t]) begin
        due_edge = word.write_edge + 1;
        if (last_out_edge[t] + 1 > due_edge) begin
          due_edge = last_out_edge[t] + 1;
        end
        words_strict[t]++;
        if (out_edge != due_edge) begin
          fail($sformatf("llr%0d codeword %0d word %0d: out at edge %0d, expected %0d (captured at %0d)",
                         t, word.codeword, word.index, out_edge, due_edge, word.capture_edge));
        end
        if (t == 0 && latency_figure < 0) begin
          latency_figure = out_edge - word.capture_edge - 1;
        end
      end
      last_out_edge[t] = out_edge;
    endfunction

    // =========================================================================
    // Stimulus
    // =========================================================================

    function sample_t make_sample(int parity, int sym, int rb, int k);
      sample_t element;
      element.iq   = random_iq();
      element.sym  = {parity[0], sym[3:0]};
      element.sc   = {rb[8:0], k[3:0]};
      element.idle = 0;
      return element;
    endfunction

    function void send(sample_t element);
      smp_queue.push_back(element);
    endfunction

    function void send_at(int parity, int sym, int rb, int k);
      send(make_sample(parity, sym, rb, k));
    endfunction

    function void send_idle(int cycles);
      sample_t element;
      element      = make_sample(0, 0, 0, 0);
      element.idle = cycles;
      send(element);
    endfunction

    function void load(int table_number, int row, logic [127:0] data);
      load_t entry;
      entry.addr = {table_number[2:0], row[7:0]};
      entry.data = data;
      entry.idle = 0;
      tbl_queue.push_back(entry);
    endfunction

    function void load_idle(int cycles);
      load_t entry;
      entry.addr = '0;
      entry.data = '0;
      entry.idle = cycles;
      tbl_queue.push_back(entry);
    endfunction

    function void load_weights(int bank, int group_low, int group_high);
      for (int group = group_low; group <= group_high; group++) begin
        load(bank, group, random_weight_row());
      end
    endfunction

    function void load_all_weights();
      for (int bank = 0; bank < 4; bank++) begin
        load_weights(bank, 0, 136);
      end
    endfunction

    function void alloc_clear(int t);
      for (int sym = 0; sym < 14; sym++) begin
        for (int rb = 0; rb < 273; rb++) begin
          alloc[t][sym][rb] = 0;
        end
      end
    endfunction

    function void alloc_range(int t, int rb_low, int rb_high, int percent);
      for (int sym = 0; sym < 14; sym++) begin
        for (int rb = rb_low; rb <= rb_high; rb++) begin
          alloc[t][sym][rb] = (percent >= 100) || chance(percent);
        end
      end
    endfunction

    // Bitmap rows of one slot half; bits past RB 272 are filled at random.
    function void load_bitmaps(int parity, int spacing, int sym_low, int sym_high);
      logic [63:0] data;
      for (int sym = sym_low; sym <= sym_high; sym++) begin
        for (int block = 0; block < 5; block++) begin
          for (int t = 0; t < 2; t++) begin
            data = {junk32(), junk32()};
            for (int b = 0; b < 64; b++) begin
              if (block * 64 + b <= 272) begin
                data[b] = alloc[t][sym][block * 64 + b];
              end
            end
            load(4 + t, (parity << 7) | (sym << 3) | block, {junk32(), junk32(), data});
            if (spacing > 0) begin
              load_idle(spacing);
            end
          end
        end
      end
    endfunction

    function int legal_length(int qm_code, int low, int high);
      int qm;
      int length;
      qm     = qm_of(qm_code[1:0]);
      length = random_range(low, high);
      length = length - (length % qm);
      while (length < 64) begin
        length += qm;
      end
      return length;
    endfunction

    // A tag of the wanted class under the present model, searched at random
    function bit find_tag(int wanted, int parity, int rb_low, int rb_high,
                          output int sym, output int rb, output int k);
      logic [4:0]  tag_sym;
      logic [12:0] tag_sc;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        sym     = random_range(0, 13);
        rb      = random_range(rb_low, rb_high);
        k       = random_range(0, 11);
        tag_sym = {parity[0], sym[3:0]};
        tag_sc  = {rb[8:0], k[3:0]};
        if (classify(tag_sym, tag_sc, 0) == wanted) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void send_class(int wanted, int parity, int rb_low, int rb_high);
      int sym;
      int rb;
      int k;
      if (!find_tag(wanted, parity, rb_low, rb_high, sym, rb, k)) begin
        fail($sformatf("stimulus: no tag of class %0d in RBs %0d..%0d", wanted, rb_low, rb_high));
        return;
      end
      send_at(parity, sym, rb, k);
    endfunction

    function void send_random(int count, int parity, int rb_low, int rb_high, int idle_pct);
      for (int i = 0; i < count; i++) begin
        if (chance(idle_pct)) begin
          send_idle(random_range(1, 4));
        end
        send_at(parity, random_range(0, 13), random_range(rb_low, rb_high), random_range(0, 11));
      end
    endfunction

    function sample_t illegal_sample(int parity);
      int sym;
      int rb;
      int k;
      sym = random_range(0, 13);
      rb  = random_range(0, 272);
      k   = random_range(0, 11);
      case (random_range(0, 3))
        0:       rb = random_range(273, 511);
        1:       k = random_range(12, 15);
        2:       sym = random_range(14, 15);
        default: begin
          rb  = random_range(273, 511);
          k   = random_range(12, 15);
          sym = random_range(14, 15);
        end
      endcase
      return make_sample(parity, sym, rb, k);
    endfunction

    // Runs of two alternating classes: single RBs 0..31 and 64..95, joint 32..63
    function void send_run(int kind_a, int kind_b, int count);
      int rb_low [4]  = '{0, 0, 64, 32};
      int rb_high [4] = '{0, 31, 95, 63};
      int kind;
      for (int i = 0; i < count; i++) begin
        kind = (i % 2 == 0) ? kind_a : kind_b;
        send_class(kind, 0, rb_low[kind], rb_high[kind]);
      end
    endfunction

    // Single and overlapped elements on both streams; a slot change closes
    // the open codewords.
    function void send_spread(int count, int both_pct, int change_pct, int idle_pct, int idle_max);
      for (int i = 0; i < count; i++) begin
        if (chance(idle_pct)) begin
          send_idle(random_range(1, idle_max));
        end
        if (chance(change_pct)) begin
          spread_parity = 1 - spread_parity;
        end
        if (chance(both_pct)) begin
          send_class(CLASS_BOTH, spread_parity, 32, 63);
        end else if (chance(50)) begin
          send_class(CLASS_SINGLE0, spread_parity, 0, 31);
        end else begin
          send_class(CLASS_SINGLE1, spread_parity, 64, 95);
        end
      end
    endfunction

    // Whether another value of a CSI register changes the class of an element
    function bit csi_changes(sample_t element, int csi, logic [31:0] other);
      logic [31:0] present;
      int          present_class;
      int          other_class;
      present       = reg_csi[csi];
      present_class = classify(element.sym, element.sc, 0);
      reg_csi[csi]  = other & MASK_CSI;
      other_class   = classify(element.sym, element.sc, 0);
      reg_csi[csi]  = present;
      return present_class != other_class;
    endfunction

    function void send_csi_tags(bit changed, int csi, logic [31:0] other, int parity, int count);
      sample_t element;
      int      attempt;
      for (int i = 0; i < count; i++) begin
        for (attempt = 0; attempt < 4000; attempt++) begin
          element = make_sample(parity, random_range(0, 13), random_range(0, 272), random_range(0, 11));
          if (csi_changes(element, csi, other) == changed) begin
            break;
          end
        end
        if (attempt == 4000) begin
          fail($sformatf("stimulus: no tag that CSI%0d value %08h %s", csi, other, changed ? "changes" : "leaves alone"));
          return;
        end
        send(element);
      end
    endfunction

    function void send_mix(int stream, int count, int both_pct);
      for (int i = 0; i < count; i++) begin
        if (chance(both_pct)) begin
          send_class(CLASS_BOTH, 0, 32, 63);
        end else if (stream == 0) begin
          send_class(CLASS_SINGLE0, 0, 0, 31);
        end else begin
          send_class(CLASS_SINGLE1, 0, 64, 95);
        end
      end
    endfunction

  endclass

endpackage

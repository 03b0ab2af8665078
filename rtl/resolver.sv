// -----------------------------------------------------------------------------
// resolver.sv  Sample port, element class, issue and codeword sequencing
// -----------------------------------------------------------------------------

module resolver (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Sample port
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [95:0] smp_iq,
  input  logic [4:0]  smp_sym,
  input  logic [12:0] smp_sc,

  // Configuration
  input  logic [1:0]  trp_enable,
  input  logic [13:0] dmrs_sym0,
  input  logic [13:0] dmrs_sym1,
  input  logic [11:0] dmrs_re0,
  input  logic [11:0] dmrs_re1,
  input  logic [13:0] ptrs_sym0,
  input  logic [13:0] ptrs_sym1,
  input  logic [3:0]  ptrs_re0,
  input  logic [3:0]  ptrs_re1,
  input  logic [1:0]  ptrs_period0,
  input  logic [1:0]  ptrs_period1,
  input  logic [2:0]  ptrs_offset0,
  input  logic [2:0]  ptrs_offset1,
  input  logic [13:0] csi_sym0,
  input  logic [13:0] csi_sym1,
  input  logic [11:0] csi_re0,
  input  logic [11:0] csi_re1,
  input  logic [1:0]  csi_exempt0,
  input  logic [1:0]  csi_exempt1,
  input  logic [18:0] cw_length0,
  input  logic [18:0] cw_length1,
  input  logic [1:0]  cw_qm0,
  input  logic [1:0]  cw_qm1,

  // Input holds
  input  logic        hold_input,
  input  logic        gap_request,

  // Bitmap write port
  input  logic        bm_write,
  input  logic        bm_select,
  input  logic [7:0]  bm_row,
  input  logic [63:0] bm_data,

  output logic        ready_reg,
  output logic        err_tag_range,
  output logic [1:0]  err_cw_closed,

  // Issue register (edge 1)
  output logic        iss_valid,
  output logic        iss_second,
  output logic [3:0]  iss_need_bank,
  output logic [7:0]  iss_group,

  // Layer register (edge 2)
  output logic        lay_valid,
  output logic        lay_trp,
  output logic [1:0]  lay_qm,
  output logic        lay_cw_first,
  output logic        lay_cw_last,
  output logic        lay_cw_close,
  output logic [95:0] lay_iq
);

  // ---------------------------------------------------------------------------
  // Bitmaps (read at the capture edge, word held)
  // ---------------------------------------------------------------------------

  logic [1:0]             bitmap_write;
  logic [1:0]             bitmap_miss;
  logic [1:0]             bitmap_read;
  logic [1:0]             bitmap_enable;
  logic [7:0]             tag_row;
  logic [7:0]             bitmap_addr   [2];
  logic [63:0]            bitmap_rdata  [2];
  logic [1:0]             held_valid;
  logic [1:0][7:0]        held_row;
  logic [1:0][63:0]       held_word;
  logic [1:0]             read_last;

  // Row {parity, symbol, RB / 64} straight from the pins
  assign tag_row = {smp_sym, smp_sc[12:10]};

  // A bitmap is written only at an edge without a capture, so the address mux
  // has just two inputs. Reads at edges without a capture are harmless.
  assign bitmap_write[0] = bm_write & ~bm_select;
  assign bitmap_write[1] = bm_write & bm_select;

  for (genvar t = 0; t < 2; t++) begin : g_bitmap
    logic word_gclk;

    // A capture reads only when the held word is not its row. The enable is
    // written with smp_valid last, because the gate's clock pin runs ahead of
    // the bitmap's and leaves the tag path little time.
    assign bitmap_miss[t]   = ~held_valid[t] | (held_row[t] != tag_row);
    assign bitmap_read[t]   = smp_valid & bitmap_miss[t] & ~bitmap_write[t];
    assign bitmap_enable[t] = bitmap_write[t] | (smp_valid & bitmap_miss[t]);
    assign bitmap_addr[t]   = bitmap_write[t] ? bm_row : tag_row;

    sram_256x64 u_bitmap (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bitmap_enable[t]),
      .we      (bitmap_write[t]),
      .addr    (bitmap_addr[t]),
      .wdata   (bm_data),
      .rdata   (bitmap_rdata[t])
    );

    // The row and valid bit load with the read itself. A write to the bitmap
    // clears valid, since the held word may be the row written.
    always_ff @(posedge clk) begin
      if (rst | bitmap_write[t]) begin
        held_valid[t] <= 1'b0;
      end else if (bitmap_read[t]) begin
        held_valid[t] <= 1'b1;
      end
      if (rst) begin
        read_last[t] <= 1'b0;
      end else begin
        read_last[t] <= bitmap_read[t];
      end
    end

    always_ff @(posedge clk) begin
      if (bitmap_read[t]) begin
        held_row[t] <= tag_row;
      end
    end

    // The word follows one edge later, from the read data.
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (read_last[t]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      held_word[t] <= bitmap_rdata[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Sample port register (edge 0)
  // ---------------------------------------------------------------------------

  logic        port_valid;
  logic [4:0]  port_sym;
  logic [12:0] port_sc;
  logic [95:0] port_iq;
  logic [63:0] port_onehot0;
  logic [63:0] port_onehot1;
  logic [5:0]  held_select0;
  logic [5:0]  held_select1;
  logic        port_gclk;
  logic        overlapped;

  assign ready_reg = ~rst & ~hold_input & ~gap_request;

  // Only the bitmap bits arrive late, the rest of the term is ready early.
  assign smp_ready = ready_reg & ~overlapped;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid & smp_ready;
    end
  end

  // The port data loads on every valid cycle, because the held element has
  // always moved to issue at that edge.
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (port_gclk)
  );

  // The bit select is kept once per bitmap and word, because the two macros
  // sit at opposite ends of the west edge. The select of the read word is
  // decoded before the edge, so that each late read bit passes one AND-OR
  // tree and no decoder.
  always_ff @(posedge port_gclk) begin
    port_sym     <= smp_sym;
    port_sc      <= smp_sc;
    port_iq      <= smp_iq;
    port_onehot0 <= 64'd1 << smp_sc[9:4];
    port_onehot1 <= 64'd1 << smp_sc[9:4];
    held_select0 <= smp_sc[9:4];
    held_select1 <= smp_sc[9:4];
  end

  // ---------------------------------------------------------------------------
  // Masks and range check (early terms)
  // ---------------------------------------------------------------------------

  logic [3:0]  symbol;
  logic [8:0]  rb;
  logic [3:0]  subcarrier;
  logic        range_error;
  logic [15:0] csi_sym0_wide;
  logic [15:0] csi_sym1_wide;
  logic [15:0] csi_re0_wide;
  logic [15:0] csi_re1_wide;
  logic        csi0_hit;
  logic        csi1_hit;
  logic [13:0] dmrs_sym   [2];
  logic [11:0] dmrs_re    [2];
  logic [13:0] ptrs_sym   [2];
  logic [3:0]  ptrs_re    [2];
  logic [1:0]  ptrs_period[2];
  logic [2:0]  ptrs_offset[2];
  logic [1:0]  pass;

  assign symbol     = port_sym[3:0];
  assign rb         = port_sc[12:4];
  assign subcarrier = port_sc[3:0];

  assign range_error = (rb > 9'd272) | (subcarrier > 4'd11) | (symbol > 4'd13);

  // Padded to 16 so that out-of-range tags index zeros
  assign csi_sym0_wide = {2'b00, csi_sym0};
  assign csi_sym1_wide = {2'b00, csi_sym1};
  assign csi_re0_wide  = {4'b0000, csi_re0};
  assign csi_re1_wide  = {4'b0000, csi_re1};

  assign csi0_hit = csi_sym0_wide[symbol] & csi_re0_wide[subcarrier];
  assign csi1_hit = csi_sym1_wide[symbol] & csi_re1_wide[subcarrier];

  assign dmrs_sym[0]    = dmrs_sym0;
  assign dmrs_sym[1]    = dmrs_sym1;
  assign dmrs_re[0]     = dmrs_re0;
  assign dmrs_re[1]     = dmrs_re1;
  assign ptrs_sym[0]    = ptrs_sym0;
  assign ptrs_sym[1]    = ptrs_sym1;
  assign ptrs_re[0]     = ptrs_re0;
  assign ptrs_re[1]     = ptrs_re1;
  assign ptrs_period[0] = ptrs_period0;
  assign ptrs_period[1] = ptrs_period1;
  assign ptrs_offset[0] = ptrs_offset0;
  assign ptrs_offset[1] = ptrs_offset1;

  for (genvar t = 0; t < 2; t++) begin : g_mask
    logic [15:0] dmrs_sym_wide;
    logic [15:0] dmrs_re_wide;
    logic [15:0] ptrs_sym_wide;
    logic [2:0]  period_mask;
    logic        dmrs_hit;
    logic        ptrs_hit;
    logic        csi_hit;

    assign dmrs_sym_wide = {2'b00, dmrs_sym[t]};
    assign dmrs_re_wide  = {4'b0000, dmrs_re[t]};
    assign ptrs_sym_wide = {2'b00, ptrs_sym[t]};

    always_comb begin
      case (ptrs_period[t])
        2'd0:    period_mask = 3'b000;
        2'd1:    period_mask = 3'b001;
        2'd2:    period_mask = 3'b011;
        default: period_mask = 3'b111;
      endcase
    end

    assign dmrs_hit = dmrs_sym_wide[symbol] & dmrs_re_wide[subcarrier];
    assign ptrs_hit = ptrs_sym_wide[symbol] & (((rb[2:0] ^ ptrs_offset[t]) & period_mask) == 3'b000) & (subcarrier == ptrs_re[t]);

    // A CSI-RS pattern masks only the TRPs that it does not exempt
    assign csi_hit  = (csi0_hit & ~csi_exempt0[t]) | (csi1_hit & ~csi_exempt1[t]);
    assign pass[t] = port_valid & trp_enable[t] & ~dmrs_hit & ~ptrs_hit & ~csi_hit & ~range_error;
  end

  // ---------------------------------------------------------------------------
  // Class (late terms from the bitmap read)
  // ---------------------------------------------------------------------------

  logic [1:0] read_bit;
  logic [1:0] held_bit;
  logic [1:0] scheduled;

  assign read_bit[0] = |(bitmap_rdata[0] & port_onehot0);
  assign read_bit[1] = |(bitmap_rdata[1] & port_onehot1);
  assign held_bit[0] = held_word[0][held_select0];
  assign held_bit[1] = held_word[1][held_select1];

  // The select between the read and the held word is folded into the class
  // term, so the late read bit meets one gate as before.
  assign scheduled = (pass & read_last & read_bit) | (pass & ~read_last & held_bit);
  assign overlapped = scheduled[0] & scheduled[1];

  // ---------------------------------------------------------------------------
  // Issue register (edge 1)
  // ---------------------------------------------------------------------------

  logic        issue_hold;
  logic        iss_parity;
  logic [95:0] iss_iq;
  logic        iss_gclk;

  // An overlapped element stays a second cycle for its TRP1 layer.
  assign issue_hold = iss_valid & iss_need_bank[2] & ~iss_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid     <= 1'b0;
      iss_second    <= 1'b0;
      err_tag_range <= 1'b0;
    end else begin
      err_tag_range <= port_valid & range_error;
      if (issue_hold) begin
        iss_second <= 1'b1;
      end else begin
        iss_valid  <= scheduled[0] | scheduled[1];
        iss_second <= 1'b0;
      end
    end
  end

  // The port is empty whenever the issue register holds, so the port valid bit
  // alone gates the data.
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (port_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (iss_gclk)
  );

  always_ff @(posedge iss_gclk) begin
    iss_need_bank[0] <= scheduled[0] & ~scheduled[1];
    iss_need_bank[1] <= scheduled[1] & ~scheduled[0];
    iss_need_bank[2] <= overlapped;
    iss_need_bank[3] <= overlapped;
    iss_group        <= rb[8:1];
    iss_parity       <= port_sym[4];
    iss_iq           <= port_iq;
  end

  // ---------------------------------------------------------------------------
  // Codeword sequencer (per TRP, registered at edge 2)
  // ---------------------------------------------------------------------------

  logic        layer_trp;
  logic [1:0]  layer_active;
  logic [18:0] cfg_length  [2];
  logic [1:0]  cfg_qm      [2];
  logic [1:0]  seq_first;
  logic [1:0]  seq_last;
  logic [1:0]  seq_close;
  logic [1:0]  seq_qm      [2];

  assign layer_trp = iss_need_bank[2] ? iss_second : iss_need_bank[1];

  assign layer_active[0] = iss_valid & ~layer_trp;
  assign layer_active[1] = iss_valid & layer_trp;

  assign cfg_length[0] = cw_length0;
  assign cfg_length[1] = cw_length1;
  assign cfg_qm[0]     = cw_qm0;
  assign cfg_qm[1]     = cw_qm1;

  for (genvar t = 0; t < 2; t++) begin : g_sequencer
    logic [18:0] count;
    logic [18:0] length;
    logic [1:0]  qm;
    logic        parity;
    logic        open;
    logic [3:0]  step_new;
    logic [3:0]  step_old;
    logic [19:0] sum_old;
    logic        last_new;
    logic        last_old;
    logic [18:0] count_next;
    logic        seq_gclk;

    // Qm = 2 * (code + 1)
    assign step_new = {1'b0, cfg_qm[t], 1'b0} + 4'd2;
    assign step_old = {1'b0, qm, 1'b0} + 4'd2;

    // Both outcomes are formed in parallel and picked by the first flag.
    assign open      = (count != 19'd0);
    assign seq_close[t] = open & (iss_parity != parity);
    assign seq_first[t] = ~open | seq_close[t];
    assign last_new  = ({15'd0, step_new} >= cfg_length[t]);
    assign sum_old   = {1'b0, count} + {16'd0, step_old};
    assign last_old  = (sum_old >= {1'b0, length});
    assign seq_last[t] = seq_first[t] ? last_new : last_old;
    assign seq_qm[t]   = seq_first[t] ? cfg_qm[t] : qm;

    always_comb begin
      if (seq_last[t]) begin
        count_next = 19'd0;
      end else if (seq_first[t]) begin
        count_next = {15'd0, step_new};
      end else begin
        count_next = sum_old[18:0];
      end
    end

    clock_gate u_seq_gate (
      .clk         (clk),
      .enable      (layer_active[t]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (seq_gclk)
    );

    always_ff @(posedge seq_gclk) begin
      if (rst) begin
        count  <= 19'd0;
        length <= 19'd64;
        qm     <= 2'd0;
        parity <= 1'b0;
      end else if (layer_active[t]) begin
        count  <= count_next;
        parity <= iss_parity;
        if (seq_first[t]) begin
          length <= cfg_length[t];
          qm     <= cfg_qm[t];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Layer register (edge 2)
  // ---------------------------------------------------------------------------

  logic lay_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lay_valid     <= 1'b0;
      err_cw_closed <= 2'b00;
    end else begin
      lay_valid     <= iss_valid;
      err_cw_closed <= layer_active & seq_close;
    end
  end

  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (lay_gclk)
  );

  always_ff @(posedge lay_gclk) begin
    lay_trp      <= layer_trp;
    lay_qm       <= seq_qm[layer_trp];
    lay_cw_first <= seq_first[layer_trp];
    lay_cw_last  <= seq_last[layer_trp];
    lay_cw_close <= seq_close[layer_trp];
    lay_iq       <= iss_iq;
  end

endmodule

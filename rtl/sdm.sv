// -----------------------------------------------------------------------------
// sdm.sv  Overlap resolver and soft demapper top
// -----------------------------------------------------------------------------

module sdm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_iq,
  input  logic [4:0]   smp_sym,
  input  logic [12:0]  smp_sc,

  input  logic         tbl_valid,
  output logic         tbl_ready,
  input  logic [10:0]  tbl_addr,
  input  logic [127:0] tbl_data,

  output logic         llr0_valid,
  input  logic         llr0_ready,
  output logic [63:0]  llr0_data,
  output logic         llr0_last,

  output logic         llr1_valid,
  input  logic         llr1_ready,
  output logic [63:0]  llr1_data,
  output logic         llr1_last,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic rst;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Scan chains are stitched after placement and drive these outputs there.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Register port and registers
  // ---------------------------------------------------------------------------

  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  cfg_bridge u_cfg_bridge (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  logic        err_tag_range;
  logic        err_table_range;
  logic [1:0]  err_cw_closed;
  logic [1:0]  trp_enable;
  logic [13:0] csi_sym0;
  logic [11:0] csi_re0;
  logic [13:0] csi_sym1;
  logic [11:0] csi_re1;
  logic [1:0]  csi_exempt0;
  logic [1:0]  csi_exempt1;
  logic [18:0] cw_length0;
  logic [1:0]  cw_qm0;
  logic [18:0] cw_length1;
  logic [1:0]  cw_qm1;
  logic [13:0] dmrs_sym0;
  logic [11:0] dmrs_re0;
  logic [13:0] dmrs_sym1;
  logic [11:0] dmrs_re1;
  logic [13:0] ptrs_sym0;
  logic [3:0]  ptrs_re0;
  logic [1:0]  ptrs_period0;
  logic [2:0]  ptrs_offset0;
  logic [13:0] ptrs_sym1;
  logic [3:0]  ptrs_re1;
  logic [1:0]  ptrs_period1;
  logic [2:0]  ptrs_offset1;

  regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .err_tag_range   (err_tag_range),
    .err_table_range (err_table_range),
    .err_cw_closed   (err_cw_closed),
    .trp_enable      (trp_enable),
    .csi_sym0        (csi_sym0),
    .csi_re0         (csi_re0),
    .csi_sym1        (csi_sym1),
    .csi_re1         (csi_re1),
    .csi_exempt0     (csi_exempt0),
    .csi_exempt1     (csi_exempt1),
    .cw_length0      (cw_length0),
    .cw_qm0          (cw_qm0),
    .cw_length1      (cw_length1),
    .cw_qm1          (cw_qm1),
    .dmrs_sym0       (dmrs_sym0),
    .dmrs_re0        (dmrs_re0),
    .dmrs_sym1       (dmrs_sym1),
    .dmrs_re1        (dmrs_re1),
    .ptrs_sym0       (ptrs_sym0),
    .ptrs_re0        (ptrs_re0),
    .ptrs_period0    (ptrs_period0),
    .ptrs_offset0    (ptrs_offset0),
    .ptrs_sym1       (ptrs_sym1),
    .ptrs_re1        (ptrs_re1),
    .ptrs_period1    (ptrs_period1),
    .ptrs_offset1    (ptrs_offset1)
  );

  // ---------------------------------------------------------------------------
  // Resolver and weight fetch
  // ---------------------------------------------------------------------------

  logic        hold_input;
  logic        hold_input0;
  logic        hold_input1;
  logic        gap_request;
  logic        ready_reg;
  logic        bm_write;
  logic        bm_select;
  logic [7:0]  bm_row;
  logic [63:0] bm_data;
  logic        iss_valid;
  logic        iss_second;
  logic [3:0]  iss_need_bank;
  logic [7:0]  iss_group;
  logic        lay_valid;
  logic        lay_trp;
  logic [1:0]  lay_qm;
  logic        lay_cw_first;
  logic        lay_cw_last;
  logic        lay_cw_close;
  logic [95:0] lay_iq;

  assign hold_input = hold_input0 | hold_input1;

  resolver u_resolver (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_iq        (smp_iq),
    .smp_sym       (smp_sym),
    .smp_sc        (smp_sc),
    .trp_enable    (trp_enable),
    .dmrs_sym0     (dmrs_sym0),
    .dmrs_sym1     (dmrs_sym1),
    .dmrs_re0      (dmrs_re0),
    .dmrs_re1      (dmrs_re1),
    .ptrs_sym0     (ptrs_sym0),
    .ptrs_sym1     (ptrs_sym1),
    .ptrs_re0      (ptrs_re0),
    .ptrs_re1      (ptrs_re1),
    .ptrs_period0  (ptrs_period0),
    .ptrs_period1  (ptrs_period1),
    .ptrs_offset0  (ptrs_offset0),
    .ptrs_offset1  (ptrs_offset1),
    .csi_sym0      (csi_sym0),
    .csi_sym1      (csi_sym1),
    .csi_re0       (csi_re0),
    .csi_re1       (csi_re1),
    .csi_exempt0   (csi_exempt0),
    .csi_exempt1   (csi_exempt1),
    .cw_length0    (cw_length0),
    .cw_length1    (cw_length1),
    .cw_qm0        (cw_qm0),
    .cw_qm1        (cw_qm1),
    .hold_input    (hold_input),
    .gap_request   (gap_request),
    .bm_write      (bm_write),
    .bm_select     (bm_select),
    .bm_row        (bm_row),
    .bm_data       (bm_data),
    .ready_reg     (ready_reg),
    .err_tag_range (err_tag_range),
    .err_cw_closed (err_cw_closed),
    .iss_valid     (iss_valid),
    .iss_second    (iss_second),
    .iss_need_bank (iss_need_bank),
    .iss_group     (iss_group),
    .lay_valid     (lay_valid),
    .lay_trp       (lay_trp),
    .lay_qm        (lay_qm),
    .lay_cw_first  (lay_cw_first),
    .lay_cw_last   (lay_cw_last),
    .lay_cw_close  (lay_cw_close),
    .lay_iq        (lay_iq)
  );

  logic [79:0] w_row_a;
  logic [11:0] w_scale_a;
  logic [79:0] w_row_b;
  logic [11:0] w_scale_b;

  weight_fetch u_weight_fetch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tbl_valid       (tbl_valid),
    .tbl_ready       (tbl_ready),
    .tbl_addr        (tbl_addr),
    .tbl_data        (tbl_data),
    .smp_valid       (smp_valid),
    .ready_reg       (ready_reg),
    .iss_valid       (iss_valid),
    .iss_second      (iss_second),
    .iss_need_bank   (iss_need_bank),
    .iss_group       (iss_group),
    .gap_request     (gap_request),
    .err_table_range (err_table_range),
    .bm_write        (bm_write),
    .bm_select       (bm_select),
    .bm_row          (bm_row),
    .bm_data         (bm_data),
    .w_row_a         (w_row_a),
    .w_scale_a       (w_scale_a),
    .w_row_b         (w_row_b),
    .w_scale_b       (w_scale_b)
  );

  // ---------------------------------------------------------------------------
  // Detector, scaler and demapper
  // ---------------------------------------------------------------------------

  logic        det_valid;
  logic        det_trp;
  logic [1:0]  det_qm;
  logic        det_cw_first;
  logic        det_cw_last;
  logic        det_cw_close;
  logic [15:0] det_yr;
  logic [15:0] det_yi;
  logic [11:0] det_scale_a;
  logic [11:0] det_scale_b;

  detector u_detector (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lay_valid    (lay_valid),
    .lay_trp      (lay_trp),
    .lay_qm       (lay_qm),
    .lay_cw_first (lay_cw_first),
    .lay_cw_last  (lay_cw_last),
    .lay_cw_close (lay_cw_close),
    .lay_iq       (lay_iq),
    .w_row_a      (w_row_a),
    .w_row_b      (w_row_b),
    .w_scale_a    (w_scale_a),
    .w_scale_b    (w_scale_b),
    .det_valid    (det_valid),
    .det_trp      (det_trp),
    .det_qm       (det_qm),
    .det_cw_first (det_cw_first),
    .det_cw_last  (det_cw_last),
    .det_cw_close (det_cw_close),
    .det_yr       (det_yr),
    .det_yi       (det_yi),
    .det_scale_a  (det_scale_a),
    .det_scale_b  (det_scale_b)
  );

  logic        sc_valid;
  logic        sc_trp;
  logic [1:0]  sc_qm;
  logic        sc_cw_first;
  logic        sc_cw_last;
  logic        sc_cw_close;
  logic [11:0] sc_zr;
  logic [11:0] sc_zi;

  scaler u_scaler (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .det_valid    (det_valid),
    .det_trp      (det_trp),
    .det_qm       (det_qm),
    .det_cw_first (det_cw_first),
    .det_cw_last  (det_cw_last),
    .det_cw_close (det_cw_close),
    .det_yr       (det_yr),
    .det_yi       (det_yi),
    .det_scale_a  (det_scale_a),
    .det_scale_b  (det_scale_b),
    .sc_valid     (sc_valid),
    .sc_trp       (sc_trp),
    .sc_qm        (sc_qm),
    .sc_cw_first  (sc_cw_first),
    .sc_cw_last   (sc_cw_last),
    .sc_cw_close  (sc_cw_close),
    .sc_zr        (sc_zr),
    .sc_zi        (sc_zi)
  );

  logic        dm_valid;
  logic        dm_trp;
  logic [1:0]  dm_qm;
  logic        dm_cw_first;
  logic        dm_cw_last;
  logic        dm_cw_close;
  logic [47:0] dm_llr;

  demapper u_demapper (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sc_valid    (sc_valid),
    .sc_trp      (sc_trp),
    .sc_qm       (sc_qm),
    .sc_cw_first (sc_cw_first),
    .sc_cw_last  (sc_cw_last),
    .sc_cw_close (sc_cw_close),
    .sc_zr       (sc_zr),
    .sc_zi       (sc_zi),
    .dm_valid    (dm_valid),
    .dm_trp      (dm_trp),
    .dm_qm       (dm_qm),
    .dm_cw_first (dm_cw_first),
    .dm_cw_last  (dm_cw_last),
    .dm_cw_close (dm_cw_close),
    .dm_llr      (dm_llr)
  );

  // ---------------------------------------------------------------------------
  // Codeword writers and readers
  // ---------------------------------------------------------------------------

  logic        write_valid0;
  logic        write_valid1;

  assign write_valid0 = dm_valid & ~dm_trp;
  assign write_valid1 = dm_valid & dm_trp;

  logic [1:0]  bank_busy0;
  logic [1:0]  comp_count0;
  logic [63:0] comp_data00;
  logic [63:0] comp_data01;
  logic        comp_last00;
  logic        comp_last01;
  logic [9:0]  frontier0;
  logic [63:0] rd_data0;
  logic        rd_last0;
  logic        rd_req0;
  logic [8:0]  rd_word0;

  cw_writer u_writer0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (write_valid0),
    .in_qm       (dm_qm),
    .in_cw_last  (dm_cw_last),
    .in_cw_close (dm_cw_close),
    .in_llr      (dm_llr),
    .rd_req      (rd_req0),
    .rd_word     (rd_word0),
    .bank_busy   (bank_busy0),
    .comp_count  (comp_count0),
    .comp_data0  (comp_data00),
    .comp_data1  (comp_data01),
    .comp_last0  (comp_last00),
    .comp_last1  (comp_last01),
    .frontier    (frontier0),
    .rd_data     (rd_data0),
    .rd_last     (rd_last0)
  );

  cw_reader u_reader0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .comp_count (comp_count0),
    .comp_data0 (comp_data00),
    .comp_data1 (comp_data01),
    .comp_last0 (comp_last00),
    .comp_last1 (comp_last01),
    .bank_busy  (bank_busy0),
    .frontier   (frontier0),
    .rd_data    (rd_data0),
    .rd_last    (rd_last0),
    .rd_req     (rd_req0),
    .rd_word    (rd_word0),
    .llr_valid  (llr0_valid),
    .llr_ready  (llr0_ready),
    .llr_data   (llr0_data),
    .llr_last   (llr0_last),
    .hold_input (hold_input0)
  );

  logic [1:0]  bank_busy1;
  logic [1:0]  comp_count1;
  logic [63:0] comp_data10;
  logic [63:0] comp_data11;
  logic        comp_last10;
  logic        comp_last11;
  logic [9:0]  frontier1;
  logic [63:0] rd_data1;
  logic        rd_last1;
  logic        rd_req1;
  logic [8:0]  rd_word1;

  cw_writer u_writer1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (write_valid1),
    .in_qm       (dm_qm),
    .in_cw_last  (dm_cw_last),
    .in_cw_close (dm_cw_close),
    .in_llr      (dm_llr),
    .rd_req      (rd_req1),
    .rd_word     (rd_word1),
    .bank_busy   (bank_busy1),
    .comp_count  (comp_count1),
    .comp_data0  (comp_data10),
    .comp_data1  (comp_data11),
    .comp_last0  (comp_last10),
    .comp_last1  (comp_last11),
    .frontier    (frontier1),
    .rd_data     (rd_data1),
    .rd_last     (rd_last1)
  );

  cw_reader u_reader1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .comp_count (comp_count1),
    .comp_data0 (comp_data10),
    .comp_data1 (comp_data11),
    .comp_last0 (comp_last10),
    .comp_last1 (comp_last11),
    .bank_busy  (bank_busy1),
    .frontier   (frontier1),
    .rd_data    (rd_data1),
    .rd_last    (rd_last1),
    .rd_req     (rd_req1),
    .rd_word    (rd_word1),
    .llr_valid  (llr1_valid),
    .llr_ready  (llr1_ready),
    .llr_data   (llr1_data),
    .llr_last   (llr1_last),
    .hold_input (hold_input1)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The raw reset input keeps the checks off until the synchronized reset has
  // acted, because flop contents are random at power-up.
  logic capture;
  logic check_off;

  assign capture   = smp_valid & smp_ready;
  assign check_off = rst | ~rst_n;

  // Capture at edge 0, issue at edge 1, layer register at edge 2 and the ring
  // write at edge 10, for every element; the TRP1 layer of an overlapped
  // element follows one edge later at every stage.
  assert property (@(posedge clk) disable iff (check_off)
    (iss_valid & ~iss_second) |-> $past(capture, 2))
    else $error("issued element was not captured two edges earlier");

  assert property (@(posedge clk) disable iff (check_off)
    !$past(rst, 1) |-> (lay_valid == $past(iss_valid, 1)))
    else $error("layer register does not follow the issue register");

  assert property (@(posedge clk) disable iff (check_off)
    (!$past(rst, 1) && !$past(rst, 3) && !$past(rst, 5) && !$past(rst, 7))
      |-> ((|u_writer0.fetch_write) == $past(lay_valid & ~lay_trp, 7)))
    else $error("TRP0 ring write not eight edges after its layer register");

  assert property (@(posedge clk) disable iff (check_off)
    (!$past(rst, 1) && !$past(rst, 3) && !$past(rst, 5) && !$past(rst, 7))
      |-> ((|u_writer1.fetch_write) == $past(lay_valid & lay_trp, 7)))
    else $error("TRP1 ring write not eight edges after its layer register");

  // Bitmap bit source: the read at the last edge, or a held word of the
  // element's own row
  for (genvar t = 0; t < 2; t++) begin : g_bitmap_check
    assert property (@(posedge clk) disable iff (check_off)
      u_resolver.port_valid |->
        (u_resolver.read_last[t]
           ? ($past(u_resolver.bitmap_read[t])
              && $past(u_resolver.bitmap_addr[t]) == {u_resolver.port_sym, u_resolver.port_sc[12:10]})
           : (u_resolver.held_valid[t]
              && u_resolver.held_row[t] == {u_resolver.port_sym, u_resolver.port_sc[12:10]})))
      else $error("bitmap %0d bit taken from a word of another row", t);
  end

  // Ring port use
  assert property (@(posedge clk) disable iff (check_off)
    $onehot0({u_writer0.fetch_write[0], u_writer0.writer_read[0], u_writer0.reader_read[0]}))
    else $error("TRP0 even ring bank asked for two accesses in one cycle");

  assert property (@(posedge clk) disable iff (check_off)
    $onehot0({u_writer0.fetch_write[1], u_writer0.writer_read[1], u_writer0.reader_read[1]}))
    else $error("TRP0 odd ring bank asked for two accesses in one cycle");

  assert property (@(posedge clk) disable iff (check_off)
    $onehot0({u_writer1.fetch_write[0], u_writer1.writer_read[0], u_writer1.reader_read[0]}))
    else $error("TRP1 even ring bank asked for two accesses in one cycle");

  assert property (@(posedge clk) disable iff (check_off)
    $onehot0({u_writer1.fetch_write[1], u_writer1.writer_read[1], u_writer1.reader_read[1]}))
    else $error("TRP1 odd ring bank asked for two accesses in one cycle");

  assert property (@(posedge clk) disable iff (check_off)
    rd_req0 |-> ~bank_busy0[rd_word0[0]])
    else $error("TRP0 ring read requested on a busy bank");

  assert property (@(posedge clk) disable iff (check_off)
    rd_req1 |-> ~bank_busy1[rd_word1[0]])
    else $error("TRP1 ring read requested on a busy bank");

  // Ring overflow and queue bounds
  assert property (@(posedge clk) disable iff (check_off)
    u_reader0.ring_used < 10'd512)
    else $error("TRP0 ring writer reached a word not yet read out");

  assert property (@(posedge clk) disable iff (check_off)
    u_reader1.ring_used < 10'd512)
    else $error("TRP1 ring writer reached a word not yet read out");

  assert property (@(posedge clk) disable iff (check_off)
    u_reader0.queue_count <= 3'd4)
    else $error("TRP0 output queue overflow");

  assert property (@(posedge clk) disable iff (check_off)
    u_reader1.queue_count <= 3'd4)
    else $error("TRP1 output queue overflow");

endmodule

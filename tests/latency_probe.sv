// -----------------------------------------------------------------------------
// latency_probe.sv  Capture and ring-write cycle log
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module latency_probe;

  localparam real PERIOD_NS     = 0.889;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int  ELEMENTS      = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [95:0]  smp_iq = '0;
  logic [4:0]   smp_sym = '0;
  logic [12:0]  smp_sc = '0;
  logic         tbl_valid = 1'b0;
  logic         tbl_ready;
  logic [10:0]  tbl_addr = '0;
  logic [127:0] tbl_data = '0;
  logic         llr0_valid;
  logic         llr0_ready = 1'b1;
  logic [63:0]  llr0_data;
  logic         llr0_last;
  logic         llr1_valid;
  logic         llr1_ready = 1'b1;
  logic [63:0]  llr1_data;
  logic         llr1_last;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  sdm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_iq     (smp_iq),
    .smp_sym    (smp_sym),
    .smp_sc     (smp_sc),
    .tbl_valid  (tbl_valid),
    .tbl_ready  (tbl_ready),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .llr0_valid (llr0_valid),
    .llr0_ready (llr0_ready),
    .llr0_data  (llr0_data),
    .llr0_last  (llr0_last),
    .llr1_valid (llr1_valid),
    .llr1_ready (llr1_ready),
    .llr1_data  (llr1_data),
    .llr1_last  (llr1_last),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.313;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Cycle log
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  int     captured = 0;
  int     written [2] = '{0, 0};
  logic   [1:0] layers [$];

  // TRP0 schedules RBs 0 and 2 of every four, TRP1 RBs 1 and 2, and RB 3
  // stays unscheduled. Element tags above the range are unscheduled too.
  function automatic logic [1:0] layers_of(logic [4:0] sym, logic [12:0] sc);
    logic [8:0] rb;
    logic [1:0] mask;
    rb = sc[12:4];
    if (rb > 272 || sc[3:0] > 11 || sym[3:0] > 13) begin
      return 2'b00;
    end
    mask[0] = (rb[1:0] == 2'd0) || (rb[1:0] == 2'd2);
    mask[1] = (rb[1:0] == 2'd1) || (rb[1:0] == 2'd2);
    return mask;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && smp_valid === 1'b1 && smp_ready === 1'b1) begin
      $display("CAPTURE %0d %0d %0d", captured, cycle, layers_of(smp_sym, smp_sc));
      captured <= captured + 1;
    end
    if (rst_n && (dut.u_writer0.u_ring_even.ce & dut.u_writer0.u_ring_even.we
                  | dut.u_writer0.u_ring_odd.ce & dut.u_writer0.u_ring_odd.we) !== 1'b0) begin
      $display("WRITE 0 %0d", cycle);
      written[0] <= written[0] + 1;
    end
    if (rst_n && (dut.u_writer1.u_ring_even.ce & dut.u_writer1.u_ring_even.we
                  | dut.u_writer1.u_ring_odd.ce & dut.u_writer1.u_ring_odd.we) !== 1'b0) begin
      $display("WRITE 1 %0d", cycle);
      written[1] <= written[1] + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic reg_write(logic [7:0] number, logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr  = number;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    waited    = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 200) begin
        $fatal(1, "register %02h: no acknowledge", number);
      end
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  task automatic table_load(logic [2:0] number, logic [7:0] row, logic [127:0] data);
    @(negedge clk);
    tbl_valid = 1'b1;
    tbl_addr  = {number, row};
    tbl_data  = data;
    @(posedge clk);
    while (tbl_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    tbl_valid = 1'b0;
  endtask

  function automatic logic [63:0] bitmap_row(int trp);
    logic [63:0] bits;
    for (int rb = 0; rb < 64; rb++) begin
      bits[rb] = trp == 0 ? (rb % 4 == 0 || rb % 4 == 2) : (rb % 4 == 1 || rb % 4 == 2);
    end
    return bits;
  endfunction

  // Rows {parity, symbol, RB / 64} for RBs 0 to 63 of both slots
  task automatic load_bitmaps();
    for (int parity = 0; parity < 2; parity++) begin
      for (int sym = 0; sym < 14; sym++) begin
        table_load(3'd4, {1'(parity), 4'(sym), 3'd0}, {64'd0, bitmap_row(0)});
        table_load(3'd5, {1'(parity), 4'(sym), 3'd0}, {64'd0, bitmap_row(1)});
      end
    end
  endtask

  task automatic load_weights();
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < 32; group++) begin
        table_load(3'(bank), 8'(group), {$urandom, $urandom, $urandom, $urandom});
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------------------

  int parity = 0;

  task automatic send_element(int index);
    logic [8:0] rb;
    logic [3:0] sc;
    logic [3:0] sym;
    rb  = 9'($urandom_range(0, 63));
    sc  = 4'($urandom_range(0, 11));
    sym = 4'($urandom_range(0, 13));

    // Out-of-range tags
    if ($urandom_range(0, 99) < 2) begin
      sc = 4'(12 + $urandom_range(0, 3));
    end

    @(negedge clk);
    smp_valid = 1'b1;
    smp_iq    = {$urandom, $urandom, $urandom};
    smp_sym   = {1'(parity), sym};
    smp_sc    = {rb, sc};
    @(posedge clk);
    while (smp_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // Output back-pressure
  initial begin
    forever begin
      @(negedge clk);
      llr0_ready = $urandom_range(0, 99) < 70;
      llr1_ready = $urandom_range(0, 99) < 60;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (6) @(posedge clk);
    #0.3;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    load_bitmaps();
    load_weights();
    reg_write(8'h00, 32'h3);

    for (int index = 0; index < ELEMENTS; index++) begin
      // Modulation and length change, slot change and idle gaps
      if (index == ELEMENTS / 3) begin
        reg_write(8'h10, {10'd0, 2'd3, 1'b0, 19'd800});
        reg_write(8'h18, {10'd0, 2'd2, 1'b0, 19'd600});
      end
      if (index % 700 == 350) begin
        parity = 1 - parity;
      end
      if (index % 400 == 200) begin
        fork
          table_load(3'(index % 4), 8'($urandom_range(0, 31)), {$urandom, $urandom, $urandom, $urandom});
        join_none
      end
      if ($urandom_range(0, 99) < 15) begin
        repeat ($urandom_range(1, 3)) @(posedge clk);
      end
      send_element(index);
    end

    repeat (300) @(posedge clk);
    $display("PROBE END %0d captures %0d writes %0d %0d", captured, cycle, written[0], written[1]);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule

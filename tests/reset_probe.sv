// -----------------------------------------------------------------------------
// reset_probe.sv  Control outputs from an unknown start
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_probe;

  localparam real PERIOD_NS     = 0.889;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  CFG_RESET_CYCLES = 3;
  localparam int  CHECK_CYCLES  = 400;

  // No variable of the probe or the design has an initial value.
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [95:0]  smp_iq;
  logic [4:0]   smp_sym;
  logic [12:0]  smp_sc;
  logic         tbl_valid;
  logic         tbl_ready;
  logic [10:0]  tbl_addr;
  logic [127:0] tbl_data;
  logic         llr0_valid;
  logic         llr0_ready;
  logic [63:0]  llr0_data;
  logic         llr0_last;
  logic         llr1_valid;
  logic         llr1_ready;
  logic [63:0]  llr1_data;
  logic         llr1_last;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    #0.2;
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #1.313;
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Samples of the control outputs
  // ---------------------------------------------------------------------------

  // Each domain is judged from the edge after its reset has been held for the
  // required cycles, since the synchronizer holds unknown values until then.
  logic armed_clk = 1'b0;
  logic armed_cfg = 1'b0;
  int   clk_cycle = 0;
  int   cfg_cycle = 0;

  always @(posedge clk) begin
    if (armed_clk) begin
      clk_cycle <= clk_cycle + 1;
      $display("CLK %0d smp_ready=%b tbl_ready=%b llr0_valid=%b llr0_last=%b llr1_valid=%b llr1_last=%b rst_n=%b",
               clk_cycle, smp_ready, tbl_ready, llr0_valid, llr0_last, llr1_valid, llr1_last, rst_n);
    end
  end

  always @(posedge cfg_clk) begin
    if (armed_cfg) begin
      cfg_cycle <= cfg_cycle + 1;
      $display("CFG %0d cfg_ack=%b cfg_rst_n=%b", cfg_cycle, cfg_ack, cfg_rst_n);
    end
  end

  // Unknown values between edges
  always @(smp_ready or tbl_ready or llr0_valid or llr0_last or llr1_valid or llr1_last) begin
    if (armed_clk && $isunknown({smp_ready, tbl_ready, llr0_valid, llr0_last, llr1_valid, llr1_last})) begin
      $display("GLITCH %0t smp_ready=%b tbl_ready=%b llr0_valid=%b llr0_last=%b llr1_valid=%b llr1_last=%b",
               $realtime, smp_ready, tbl_ready, llr0_valid, llr0_last, llr1_valid, llr1_last);
    end
  end

  always @(cfg_ack) begin
    if (armed_cfg && $isunknown(cfg_ack)) begin
      $display("GLITCH %0t cfg_ack=%b", $realtime, cfg_ack);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #0.1;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    smp_valid = 1'b0;
    tbl_valid = 1'b0;
    cfg_req   = 1'b0;
    llr0_ready = 1'b1;
    llr1_ready = 1'b1;
    smp_iq    = {$urandom, $urandom, $urandom};
    smp_sym   = 5'($urandom);
    smp_sc    = 13'($urandom);
    tbl_addr  = 11'($urandom);
    tbl_data  = {$urandom, $urandom, $urandom, $urandom};
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    armed_clk = 1'b1;
    #0.3;
    rst_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    armed_cfg = 1'b1;
    #1.0;
    cfg_rst_n = 1'b1;
  end

  // Traffic after reset: a register write and read, table loads, idle samples
  initial begin
    wait (armed_clk && armed_cfg && rst_n === 1'b1 && cfg_rst_n === 1'b1);
    repeat (20) @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr  = 8'h02;
    cfg_wdata = 32'h0123_4567;
    cfg_req   = 1'b1;
    repeat (40) @(negedge cfg_clk);
    cfg_req   = 1'b0;
    repeat (10) @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_req   = 1'b1;
    repeat (40) @(negedge cfg_clk);
    cfg_req   = 1'b0;
  end

  initial begin
    wait (armed_clk && rst_n === 1'b1);
    repeat (30) @(negedge clk);
    for (int load = 0; load < 6; load++) begin
      tbl_valid = 1'b1;
      tbl_addr  = {3'(load), 8'(load)};
      tbl_data  = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
    end
    tbl_valid = 1'b0;
  end

  initial begin
    wait (armed_clk);
    repeat (CHECK_CYCLES) @(posedge clk);
    wait (cfg_cycle >= CHECK_CYCLES / 5);
    $display("PROBE END clk %0d cfg %0d", clk_cycle, cfg_cycle);
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shifted through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic       clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int         cycles;
  int         cycle = 0;

  // Functional inputs rest at 0, resets released
  sdm dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_ready  (),
    .smp_iq     (96'd0),
    .smp_sym    (5'd0),
    .smp_sc     (13'd0),
    .tbl_valid  (1'b0),
    .tbl_ready  (),
    .tbl_addr   (11'd0),
    .tbl_data   (128'd0),
    .llr0_valid (),
    .llr0_ready (1'b0),
    .llr0_data  (),
    .llr0_last  (),
    .llr1_valid (),
    .llr1_ready (1'b0),
    .llr1_data  (),
    .llr1_last  (),
    .cfg_req    (1'b0),
    .cfg_ack    (),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at the shift period and in phase
  always #(SHIFT_PERIOD_NS / 2.0) begin
    clk     = ~clk;
    cfg_clk = ~cfg_clk;
  end

  // Each edge takes the scan_in bits driven after the edge before it, and the
  // scan_out bits logged with them are those from before the edge.
  always @(posedge clk) begin
    $display("SHIFT %0d in=%b out=%b", cycle, scan_in, scan_out);
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    scan_in <= 8'($urandom);
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    wait (cycle == cycles);
    @(negedge clk);
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule

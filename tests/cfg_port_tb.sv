// -----------------------------------------------------------------------------
// cfg_port_tb.sv  Register port handshake across resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module cfg_port_tb;

  localparam real CFG_PERIOD_NS = 5.0;
  localparam real DRIVE_DELAY   = 0.5;
  localparam real RESET_LEAD    = 0.3;

  // Sweeps and limits. The write's acknowledge rises four edges after its
  // request at both grades, so the cfg_clk reset falls from three cycles before
  // that rise to past the end of the handshake at the longest hold. With both
  // resets the clk reset falls every second cycle from 10 to 38, so the two
  // come in either order and overlap or not.
  localparam int HOLD_MAX          = 10;
  localparam int CFG_RESET_FIRST   = 1;
  localparam int CFG_RESET_OFFSETS = 24;
  localparam int CFG_RESET_CYCLES  = 3;
  localparam int CLK_RESET_FIRST   = 14;
  localparam int CLK_RESET_OFFSETS = 12;
  localparam int CLK_RESET_CYCLES  = 4;
  localparam int BOTH_CFG_OFFSETS  = 13;
  localparam int BOTH_CLK_FIRST    = 10;
  localparam int BOTH_CLK_STEP     = 2;
  localparam int BOTH_CLK_OFFSETS  = 15;
  localparam int READ_PAIRS        = 4;
  localparam int ACK_TIMEOUT       = 64;
  localparam int IDLE_TAIL         = 8;
  localparam int SCENARIOS         = (CFG_RESET_OFFSETS + CLK_RESET_OFFSETS + BOTH_CFG_OFFSETS * BOTH_CLK_OFFSETS)
                                     * (HOLD_MAX + 1);

  // Registers
  localparam logic [7:0]  CTRL       = 8'h00;
  localparam logic [7:0]  CSI0       = 8'h02;
  localparam logic [7:0]  CW_CFG0    = 8'h10;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0003;
  localparam logic [31:0] CSI0_VALUE = 32'h0001_0001;
  localparam logic [31:0] CW_DEFAULT = 32'h0000_0040;

  int  grade = 889;
  real period_ns;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         smp_ready;
  logic         tbl_ready;
  logic         llr0_valid;
  logic [63:0]  llr0_data;
  logic         llr0_last;
  logic         llr1_valid;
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
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_iq     (96'd0),
    .smp_sym    (5'd0),
    .smp_sc     (13'd0),
    .tbl_valid  (1'b0),
    .tbl_ready  (tbl_ready),
    .tbl_addr   (11'd0),
    .tbl_data   (128'd0),
    .llr0_valid (llr0_valid),
    .llr0_ready (1'b1),
    .llr0_data  (llr0_data),
    .llr0_last  (llr0_last),
    .llr1_valid (llr1_valid),
    .llr1_ready (1'b1),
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

  initial begin
    void'($value$plusargs("clk_ps=%d", grade));
    period_ns = grade / 1000.0;
    #0.2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.313;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Port samples at cfg_clk edges
  // ---------------------------------------------------------------------------

  // The requester acts DRIVE_DELAY after an edge on the values that the edge
  // sampled, as a registered requester would.
  int          cfg_edge = 0;
  logic        ack_sample;
  logic [31:0] rdata_sample;

  always @(posedge cfg_clk) begin
    cfg_edge     <= cfg_edge + 1;
    ack_sample   <= cfg_ack;
    rdata_sample <= cfg_rdata;
  end

  // ---------------------------------------------------------------------------
  // Misses and counts
  // ---------------------------------------------------------------------------

  int scenario_case       = 0;
  int scenario_offset     = 0;
  int scenario_clk_offset = 0;
  int scenario_hold       = 0;
  int scenarios = 0;
  int requests  = 0;
  int reads     = 0;
  int rises     = 0;
  int misses    = 0;

  // With both resets the offset field reads cfg_clk edges, then clk cycles.
  task automatic miss(string what);
    string offset = scenario_case == 3 ? $sformatf("%0d,%0d", scenario_offset, scenario_clk_offset)
                                       : $sformatf("%0d", scenario_offset);
    misses++;
    $display("MISS grade %0d case %0d offset %s H %0d edge %0d: %s",
             grade, scenario_case, offset, scenario_hold, cfg_edge, what);
    $error("register port miss");
  endtask

  // ---------------------------------------------------------------------------
  // Acknowledge rises
  // ---------------------------------------------------------------------------

  // A rise between edges k and k+1 must answer the request sampled at edge k.
  // cfg_ack may stay high after cfg_req falls, so only rises are judged.
  logic ack_before = 1'bx;
  logic req_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (ack_before === 1'b0 && cfg_ack === 1'b1) begin
      rises++;
      if (req_before !== 1'b1) begin
        miss("cfg_ack rose with cfg_req low at the edge before");
      end
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
  end

  // ---------------------------------------------------------------------------
  // Requester
  // ---------------------------------------------------------------------------

  // Every task starts and ends DRIVE_DELAY after a cfg_clk edge.
  task automatic next_edge();
    @(posedge cfg_clk);
    #DRIVE_DELAY;
  endtask

  function automatic string register_name(logic [7:0] number);
    case (number)
      CTRL:    return "CTRL";
      CSI0:    return "CSI0";
      CW_CFG0: return "CW_CFG0";
      default: return $sformatf("%02h", number);
    endcase
  endfunction

  // At least one edge, then until an edge has sampled cfg_ack at the level
  task automatic wait_ack(logic level, string timeout_message);
    int waited = 0;

    do begin
      next_edge();
      waited++;
    end while (ack_sample !== level && waited < ACK_TIMEOUT);
    if (ack_sample !== level) begin
      miss(timeout_message);
    end
  endtask

  task automatic access(bit write, logic [7:0] number, logic [31:0] data, int hold, output logic [31:0] read_data);
    string name = $sformatf("%s %s", write ? "write" : "read", register_name(number));

    requests++;
    cfg_write = write;
    cfg_addr  = number;
    cfg_wdata = data;
    cfg_req   = 1'b1;

    wait_ack(1'b1, $sformatf("%s: no acknowledge in %0d cycles", name, ACK_TIMEOUT));
    read_data = rdata_sample;

    repeat (hold) next_edge();
    cfg_req = 1'b0;

    wait_ack(1'b0, $sformatf("%s: cfg_ack still high %0d cycles after cfg_req fell", name, ACK_TIMEOUT));
  endtask

  task automatic write_register(logic [7:0] number, logic [31:0] data, int hold = 0);
    logic [31:0] unused;
    access(1'b1, number, data, hold, unused);
  endtask

  task automatic read_register(logic [7:0] number, logic [31:0] expected, bit judged = 1'b1);
    logic [31:0] data;
    access(1'b0, number, 32'd0, 0, data);
    if (judged) begin
      reads++;
      if (data !== expected) begin
        miss($sformatf("read %s expected %08h got %08h", register_name(number), expected, data));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both domains, held 4 cfg_clk cycles, then 3 cycles before the first request
  task automatic full_reset();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) next_edge();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (3) next_edge();
  endtask

  // Called DRIVE_DELAY after the edge at which cfg_req rises; cfg_rst_n falls
  // RESET_LEAD before the edge `offset` cycles later.
  task automatic cfg_reset_at(int offset);
    #(offset * CFG_PERIOD_NS - DRIVE_DELAY - RESET_LEAD);
    cfg_rst_n = 1'b0;
    #(CFG_RESET_CYCLES * CFG_PERIOD_NS);
    cfg_rst_n = 1'b1;
  endtask

  // rst_n falls just after the clk edge `offset` cycles after cfg_req rose.
  task automatic clk_reset_at(int offset);
    repeat (offset) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------

  // A known start, CTRL written and read back, the CSI0 write with one or both
  // resets across its acknowledge, then back-to-back reads. The clk reset
  // restores CTRL, and whether it also undoes the CSI0 write depends on timing,
  // so CSI0 is judged after a cfg_clk reset only.
  task automatic scenario(int case_number, int offset, int hold, int clk_offset = 0);
    logic [31:0] ctrl_after = case_number == 1 ? CTRL_VALUE : 32'd0;

    scenario_case       = case_number;
    scenario_offset     = offset;
    scenario_clk_offset = clk_offset;
    scenario_hold       = hold;
    scenarios++;

    full_reset();
    write_register(CTRL, CTRL_VALUE);
    read_register(CTRL, CTRL_VALUE);

    fork
      if (case_number != 2) cfg_reset_at(offset);
      if (case_number == 2) clk_reset_at(offset);
      if (case_number == 3) clk_reset_at(clk_offset);
    join_none
    write_register(CSI0, CSI0_VALUE, hold);

    // With both resets the reads wait until both inputs have risen. A later
    // clk reset can fall after the write's handshake, and a read served before
    // it would still return CTRL as written.
    if (case_number == 3) wait fork;

    for (int pair = 0; pair < READ_PAIRS; pair++) begin
      read_register(CW_CFG0, CW_DEFAULT);
      read_register(CTRL, ctrl_after);
    end
    read_register(CSI0, CSI0_VALUE, case_number == 1);
    wait fork;

    repeat (IDLE_TAIL) next_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    wait (period_ns > 0.0);
    next_edge();

    for (int offset = CFG_RESET_FIRST; offset < CFG_RESET_FIRST + CFG_RESET_OFFSETS; offset++) begin
      for (int hold = 0; hold <= HOLD_MAX; hold++) begin
        scenario(1, offset, hold);
      end
    end

    for (int offset = CLK_RESET_FIRST; offset < CLK_RESET_FIRST + CLK_RESET_OFFSETS; offset++) begin
      for (int hold = 0; hold <= HOLD_MAX; hold++) begin
        scenario(2, offset, hold);
      end
    end

    for (int offset = CFG_RESET_FIRST; offset < CFG_RESET_FIRST + BOTH_CFG_OFFSETS; offset++) begin
      for (int step = 0; step < BOTH_CLK_OFFSETS; step++) begin
        for (int hold = 0; hold <= HOLD_MAX; hold++) begin
          scenario(3, offset, hold, BOTH_CLK_FIRST + step * BOTH_CLK_STEP);
        end
      end
    end

    $display("CFG PORT END grade %0d: %0d scenarios, %0d requests, %0d reads checked, %0d acknowledge rises checked, %0d misses",
             grade, scenarios, requests, reads, rises, misses);
    $finish;
  end

  // Watchdog, about three times the 200 cfg_clk cycles that a scenario takes
  // at a clk period of 3.5 ns
  initial begin
    #(CFG_PERIOD_NS * 600.0 * SCENARIOS);
    $fatal(1, "watchdog: the sweep did not finish");
  end

endmodule

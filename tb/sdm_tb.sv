// -----------------------------------------------------------------------------
// sdm_tb.sv  Self-checking top-level testbench of sdm
// -----------------------------------------------------------------------------

module sdm_tb;

  import sdm_tb_pkg::*;
  import sdm_tb_model_pkg::*;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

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

  // ===========================================================================
  // Run state
  // ===========================================================================

  typedef struct {
    bit          write;
    logic [7:0]  number;
    logic [31:0] data;
    bit          hold;
  } cfg_op_t;

  sdm_model    model;
  string       test_name;
  int          seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         sample_ns;
  longint      watchdog_cycles;
  longint      edge_count;
  bit          checks_armed;
  bit          cfg_armed;

  // Reset synchronizer replicas
  logic        rst_stage1;
  logic        rst_stage2;
  logic        cfg_rst_stage1;
  logic        cfg_rst_stage2;
  bit          rst_before;
  longint      reset_end_edge;

  // Sample and table drivers
  sample_t     smp_current;
  bit          smp_presented;
  int          smp_idle;
  bit          smp_hold;
  load_t       tbl_current;
  bit          tbl_presented;
  int          tbl_idle;
  bit          tbl_pending;
  longint      tbl_accept_edge;
  bit          llr_hold [2];
  int          llr_duty [2];

  // Register port master
  cfg_op_t     cfg_ops [$];
  int          cfg_issued;
  int          cfg_done;
  logic [31:0] cfg_last_read;
  bit          cfg_access_reset;
  logic        cfg_ack_before;
  logic [31:0] cfg_rdata_before;

  // Reset handshake of the register port
  // After a handshake left pending by a clk reset, the pending flag needs 2
  // cfg_clk edges to be seen, the confirmation at least 2 cycles more, its
  // release 2 edges to be seen and 1 to drop the confirmation, and the
  // acknowledge of the first request served then 3 edges to cross back.
  localparam int LINK_MIN_EDGES      = 10;
  localparam int CLK_RESET_ACK_EDGES = 6;

  // Cycles that a completed word may wait with its stream ready
  localparam int WORD_WAIT_LIMIT     = 16;

  longint      cfg_edge_count;
  bit          cfg_rst_before;
  bit          cfg_reset_settled;
  realtime     cfg_reset_settled_time;
  bit          link_reset_pending;
  bit          link_check_armed;
  longint      link_end_edge;
  bit          clk_rst_before_cfg;
  longint      clk_reset_start_edge;
  bit          ack_low_since_clk_reset;

  // Output monitor
  logic        prev_valid    [2];
  logic        prev_ready    [2];
  logic [63:0] prev_data     [2];
  logic        prev_last     [2];
  longint      outstanding   [2];
  int          drain_run     [2];
  bit          drain_active  [2];
  int          ring_full_run [2];
  int          word_wait     [2];
  int          smp_ready_low_run;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void note(string message);
    model.note(message);
  endfunction

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    rst_stage1 <= !rst_n;
    rst_stage2 <= rst_stage1;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_stage1 <= !cfg_rst_n;
    cfg_rst_stage2 <= cfg_rst_stage1;
  end

  task automatic start_clocks();
    int period_ps;
    int high_ps;
    period_ps   = int'(period_ns * 1000.0);
    high_ps     = period_ps / 2;
    clk_high_ns = real'(high_ps) / 1000.0;
    clk_low_ns  = real'(period_ps - high_ps) / 1000.0;
    sample_ns   = real'(period_ps / 4) / 1000.0;
    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        // cfg_clk runs at 5 ns with a phase offset that is no multiple of the clk period.
        #(1.313);
        forever begin
          cfg_clk = 1'b1;
          #(2.5);
          cfg_clk = 1'b0;
          #(2.5);
        end
      end
    join_none
  endtask

  // Reset changes are placed away from both clocks' edges.
  task automatic clk_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    if (cfg_req) begin
      cfg_access_reset = 1;
    end
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
    if (cfg_req) begin
      cfg_access_reset = 1;
    end
  endtask

  task automatic cfg_reset(int cycles);
    @(negedge cfg_clk);
    if (cfg_req) begin
      cfg_access_reset = 1;
    end
    cfg_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge cfg_clk);
    end
    cfg_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Sample, table and stream drivers
  // ===========================================================================

  task automatic drive_phase();
    // Samples
    if (!smp_presented) begin
      smp_valid = 1'b0;
      smp_iq    = {model.junk32(), model.junk32(), model.junk32()};
      smp_sym   = 5'(model.junk32());
      smp_sc    = 13'(model.junk32());
      if (smp_idle > 0) begin
        smp_idle--;
      end else if (model.smp_queue.size() > 0 && !smp_hold && !rst_stage2) begin
        if (model.smp_queue[0].idle > 0) begin
          smp_idle = model.smp_queue[0].idle - 1;
          void'(model.smp_queue.pop_front());
        end else if (model.sample_may_go(model.smp_queue[0], edge_count + 1, tbl_presented, tbl_current)) begin
          smp_current   = model.smp_queue.pop_front();
          smp_presented = 1;
          smp_valid     = 1'b1;
          smp_iq        = smp_current.iq;
          smp_sym       = smp_current.sym;
          smp_sc        = smp_current.sc;
        end
      end
    end

    // Table loads
    if (!tbl_presented) begin
      tbl_valid = 1'b0;
      tbl_addr  = 11'(model.junk32());
      tbl_data  = {model.junk32(), model.junk32(), model.junk32(), model.junk32()};
      if (tbl_idle > 0) begin
        tbl_idle--;
      end else if (model.tbl_queue.size() > 0 && !rst_stage2) begin
        if (model.tbl_queue[0].idle > 0) begin
          tbl_idle = model.tbl_queue[0].idle - 1;
          void'(model.tbl_queue.pop_front());
        end else if (model.load_may_go(model.tbl_queue[0], edge_count, smp_presented, smp_current)) begin
          tbl_current   = model.tbl_queue.pop_front();
          tbl_presented = 1;
          tbl_valid     = 1'b1;
          tbl_addr      = tbl_current.addr;
          tbl_data      = tbl_current.data;
        end
      end
    end

    // Stream back-pressure
    llr0_ready = !llr_hold[0] && (llr_duty[0] >= 100 || model.junk32() % 100 < llr_duty[0]);
    llr1_ready = !llr_hold[1] && (llr_duty[1] >= 100 || model.junk32() % 100 < llr_duty[1]);
  endtask

  // ===========================================================================
  // Port monitor, sampled a quarter period ahead of each rising edge
  // ===========================================================================

  task automatic sample_phase();
    longint      next_edge;
    bit          in_reset;
    bit          capture;
    bit          accept;
    logic        valid [2];
    logic        ready [2];
    logic [63:0] data  [2];
    logic        last  [2];

    next_edge        = edge_count + 1;
    model.edge_count = edge_count;
    in_reset         = rst_stage2;
    if (!checks_armed) begin
      if (!in_reset) begin
        return;
      end
      checks_armed = 1;
    end

    valid[0] = llr0_valid;
    valid[1] = llr1_valid;
    ready[0] = llr0_ready;
    ready[1] = llr1_ready;
    data[0]  = llr0_data;
    data[1]  = llr1_data;
    last[0]  = llr0_last;
    last[1]  = llr1_last;

    if ($isunknown({smp_ready, tbl_ready, llr0_valid, llr1_valid})) begin
      fail($sformatf("unknown handshake output: smp_ready %b tbl_ready %b llr0_valid %b llr1_valid %b",
                     smp_ready, tbl_ready, llr0_valid, llr1_valid));
    end

    // Reset
    if (in_reset) begin
      if (smp_ready !== 1'b0 || tbl_ready !== 1'b0 || llr0_valid !== 1'b0 || llr1_valid !== 1'b0) begin
        fail($sformatf("handshake output high in reset: smp_ready %b tbl_ready %b llr0_valid %b llr1_valid %b",
                       smp_ready, tbl_ready, llr0_valid, llr1_valid));
      end
      if (!rst_before) begin
        model.reset(edge_count);
        smp_presented = 0;
        tbl_presented = 0;
        smp_idle      = 0;
        tbl_idle      = 0;
        tbl_pending   = 0;
        for (int t = 0; t < 2; t++) begin
          drain_run[t]     = 0;
          drain_active[t]  = 0;
          ring_full_run[t] = 0;
          word_wait[t]     = 0;
        end
      end
      rst_before     = 1;
      reset_end_edge = edge_count;
      for (int t = 0; t < 2; t++) begin
        prev_valid[t] = 1'b0;
      end
      return;
    end
    rst_before = 0;

    // Overlapped capture takes the next cycle
    if (model.both_capture_edge == edge_count && smp_ready !== 1'b0) begin
      fail("smp_ready high in the cycle after an overlapped capture");
    end

    // Table port
    if (tbl_pending && tbl_ready === 1'b1) begin
      tbl_pending = 0;
    end
    if (tbl_pending && edge_count - tbl_accept_edge > 16) begin
      fail($sformatf("table load accepted at edge %0d still pending", tbl_accept_edge));
      tbl_pending = 0;
    end
    if (!tbl_pending && tbl_ready !== 1'b1 && edge_count - reset_end_edge > 4
        && edge_count - tbl_accept_edge > 16) begin
      fail("tbl_ready low with no load pending");
    end

    // Streams held off keep their word
    for (int t = 0; t < 2; t++) begin
      if (prev_valid[t] === 1'b1 && prev_ready[t] !== 1'b1) begin
        if (valid[t] !== 1'b1 || data[t] !== prev_data[t] || last[t] !== prev_last[t]) begin
          fail($sformatf("llr%0d changed while held off: valid %b data %016h last %b, was %016h last %b",
                         t, valid[t], data[t], last[t], prev_data[t], prev_last[t]));
        end
      end
      if (valid[t] === 1'b1 && $isunknown({data[t], last[t]})) begin
        fail($sformatf("llr%0d valid with unknown data", t));
      end
    end

    // Ring space and drain hold
    for (int t = 0; t < 2; t++) begin
      outstanding[t] = model.completed_words(t, edge_count);
      if (outstanding[t] > 520) begin
        fail($sformatf("llr%0d: %0d completed words waiting, more than the ring holds", t, outstanding[t]));
      end
      ring_full_run[t] = (outstanding[t] > 488) ? ring_full_run[t] + 1 : 0;
      if (ready[t] === 1'b1 && outstanding[t] >= 12) begin
        drain_run[t]++;
      end else begin
        drain_run[t] = 0;
      end
      if (drain_run[t] >= 4) begin
        drain_active[t] = 1;
      end
      if (ready[t] !== 1'b1 || outstanding[t] <= 6) begin
        drain_active[t] = 0;
      end
      if (!model.strict[t] && ready[t] === 1'b1 && outstanding[t] == 0) begin
        model.strict[t] = 1;
      end

      // Completed words leave soon once the stream is ready
      word_wait[t] = (ready[t] === 1'b1 && outstanding[t] > 0 && valid[t] !== 1'b1) ? word_wait[t] + 1 : 0;
      if (word_wait[t] == WORD_WAIT_LIMIT) begin
        fail($sformatf("llr%0d: %0d completed words, ready and no word for %0d cycles", t, outstanding[t],
                       WORD_WAIT_LIMIT));
      end
      if (ready[t] !== 1'b1) begin
        model.strict[t] = 0;
      end
    end
    smp_ready_low_run = (smp_ready === 1'b1) ? 0 : smp_ready_low_run + 1;

    // Transfers at the coming edge
    capture = (smp_valid === 1'b1) && (smp_ready === 1'b1);
    accept  = (tbl_valid === 1'b1) && (tbl_ready === 1'b1);

    if (capture) begin
      for (int t = 0; t < 2; t++) begin
        if (drain_active[t]) begin
          fail($sformatf("sample accepted while llr%0d drains a backlog of %0d words", t, outstanding[t]));
        end
        if (ring_full_run[t] >= 3) begin
          fail($sformatf("sample accepted with %0d words waiting in ring %0d", outstanding[t], t));
        end
      end
      model.capture(smp_current, next_edge, $realtime);
      smp_presented = 0;
    end

    if (accept) begin
      model.load_accepted(tbl_current, next_edge);
      tbl_presented   = 0;
      tbl_pending     = 1;
      tbl_accept_edge = next_edge;
    end

    for (int t = 0; t < 2; t++) begin
      if (valid[t] === 1'b1 && ready[t] === 1'b1) begin
        model.check_word(t, data[t], last[t], next_edge);
      end
      prev_valid[t] = valid[t];
      prev_ready[t] = ready[t];
      prev_data[t]  = data[t];
      prev_last[t]  = last[t];
    end
  endtask

  initial begin
    wait (clk === 1'b1);
    forever begin
      @(negedge clk);
      drive_phase();
      #(sample_ns);
      sample_phase();
    end
  end

  // ===========================================================================
  // Register port master and monitor
  // ===========================================================================

  // A request rises with its address and data, at a cfg_clk falling edge.
  task automatic cfg_access(input bit write, input logic [7:0] number, input logic [31:0] wdata,
                            output logic [31:0] rdata, output longint request_edge,
                            output longint ack_edge);
    int waited;
    @(negedge cfg_clk);
    cfg_write        = write;
    cfg_addr         = number;
    cfg_wdata        = wdata;
    cfg_req          = 1'b1;
    cfg_access_reset = 0;
    request_edge     = edge_count;
    waited           = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("register %02h: no acknowledge", number));
    end
    rdata    = cfg_rdata;
    ack_edge = edge_count;
    cfg_req  = 1'b0;
    waited   = 0;
    do begin
      @(negedge cfg_clk);
      cfg_write = model.junk32() > 32'h8000_0000;
      cfg_addr  = 8'(model.junk32());
      cfg_wdata = model.junk32();
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("register %02h: acknowledge stays high", number));
    end
  endtask

  // Accesses queue up for the one master; a held access waits for a quiet sample port.
  initial begin
    cfg_op_t     op;
    logic [31:0] rdata;
    longint      request_edge;
    longint      ack_edge;
    wait (cfg_clk === 1'b1);
    forever begin
      while (cfg_ops.size() == 0) begin
        @(negedge cfg_clk);
      end
      op = cfg_ops.pop_front();
      if (op.hold) begin
        smp_hold = 1;
        while (smp_presented) begin
          @(posedge clk);
        end
      end
      cfg_access(op.write, op.number, op.write ? op.data : model.junk32(), rdata, request_edge, ack_edge);
      if (op.write) begin
        model.register_write(op.number, op.data, request_edge, ack_edge);
      end else begin
        model.check_read(op.number, rdata, request_edge, ack_edge);
        cfg_last_read = rdata;
      end
      smp_hold = 0;
      cfg_done++;
    end
  end

  task automatic reg_op(bit write, logic [7:0] number, logic [31:0] data, bit hold);
    cfg_op_t op;
    int      ticket;
    op.write  = write;
    op.number = number;
    op.data   = data;
    op.hold   = hold;
    cfg_ops.push_back(op);
    cfg_issued++;
    ticket = cfg_issued;
    while (cfg_done < ticket) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic reg_write(logic [7:0] number, logic [31:0] data);
    reg_op(1, number, data, 0);
  endtask

  task automatic reg_check(logic [7:0] number);
    reg_op(0, number, '0, 0);
  endtask

  task automatic reg_read(logic [7:0] number, output logic [31:0] value);
    reg_op(0, number, '0, 0);
    value = cfg_last_read;
  endtask

  // Writes that change classification or codewords wait for a quiet sample port.
  task automatic config_write(logic [7:0] number, logic [31:0] data);
    reg_op(1, number, data, 1);
  endtask

  task automatic check_all_registers();
    for (int number = 0; number < 256; number++) begin
      reg_check(number[7:0]);
    end
  endtask

  task automatic check_status();
    reg_check(REG_STATUS);
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h3F);
  endtask

  // A clk reset that acts after the cfg_clk domain has cleared its own
  // confirmation leaves the reset handshake to be done after that domain
  // leaves reset.
  always @(posedge cfg_clk) begin
    if (cfg_rst_stage2 === 1'b1) begin
      if (!cfg_reset_settled) begin
        cfg_reset_settled      = 1;
        cfg_reset_settled_time = $realtime;
      end
    end else begin
      cfg_reset_settled = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_stage2 === 1'b1 && cfg_reset_settled && $realtime > cfg_reset_settled_time) begin
      link_reset_pending = 1;
    end
  end

  initial begin
    wait (cfg_clk === 1'b1);
    forever begin
      @(posedge cfg_clk);
      #(1.25);
      cfg_edge_count++;
      check_link();
      if (!cfg_armed) begin
        if (cfg_rst_stage2 === 1'b1) begin
          cfg_armed = 1;
        end
      end else begin
        if (cfg_rst_stage2 && cfg_ack !== 1'b0) begin
          fail("cfg_ack not low while cfg_clk is in reset");
        end
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack unknown");
        end
        if (cfg_ack === 1'b1 && cfg_ack_before !== 1'b1 && cfg_req !== 1'b1) begin
          fail("cfg_ack rose without a request");
        end
        if (cfg_ack === 1'b0 && cfg_ack_before === 1'b1 && cfg_req === 1'b1 && !cfg_access_reset) begin
          fail("cfg_ack fell while the request is high");
        end
        if (cfg_ack === 1'b1 && cfg_ack_before === 1'b1 && cfg_req === 1'b1 && cfg_write === 1'b0
            && cfg_rdata !== cfg_rdata_before) begin
          fail($sformatf("cfg_rdata changed from %08h to %08h while acknowledged", cfg_rdata_before, cfg_rdata));
        end
      end
      cfg_ack_before   = cfg_ack;
      cfg_rdata_before = cfg_rdata;
    end
  end

  task automatic check_link();
    bit cfg_in_reset;
    cfg_in_reset = (cfg_rst_stage2 === 1'b1);

    // Acknowledge after both resets
    if (cfg_in_reset) begin
      link_check_armed = 0;
    end else if (cfg_rst_before) begin
      link_check_armed   = link_reset_pending;
      link_end_edge      = cfg_edge_count;
      link_reset_pending = 0;
    end
    if (link_check_armed && cfg_ack === 1'b1) begin
      note($sformatf("register port: first acknowledge %0d cfg_clk edges after the cfg_clk reset ended",
                     cfg_edge_count - link_end_edge));
      if (cfg_edge_count - link_end_edge < LINK_MIN_EDGES) begin
        fail($sformatf("cfg_ack high %0d cfg_clk edges after the cfg_clk reset ended, with the clk reset handshake still to do",
                       cfg_edge_count - link_end_edge));
      end
      link_check_armed = 0;
    end
    cfg_rst_before = cfg_in_reset;

    // cfg_ack falls soon after a clk reset takes effect
    if (rst_stage2 === 1'b1 && !clk_rst_before_cfg) begin
      clk_reset_start_edge    = cfg_edge_count;
      ack_low_since_clk_reset = 0;
    end
    clk_rst_before_cfg = (rst_stage2 === 1'b1);
    if (cfg_ack !== 1'b1) begin
      ack_low_since_clk_reset = 1;
    end else if (!ack_low_since_clk_reset && clk_reset_start_edge > 0
                 && cfg_edge_count - clk_reset_start_edge >= CLK_RESET_ACK_EDGES) begin
      fail($sformatf("cfg_ack still high %0d cfg_clk edges after a clk reset", cfg_edge_count - clk_reset_start_edge));
      ack_low_since_clk_reset = 1;
    end
  endtask

  // ===========================================================================
  // Sequencing tasks
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_inputs_done();
    while (model.smp_queue.size() > 0 || smp_presented || smp_idle > 0
           || model.tbl_queue.size() > 0 || tbl_presented || tbl_idle > 0 || tbl_pending) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    longint started;
    wait_inputs_done();
    started = edge_count;
    while (edge_count < model.last_capture_edge + 16 || model.expected_size(0) > 0
           || model.expected_size(1) > 0) begin
      @(posedge clk);
      if (edge_count - started > 20000) begin
        fail($sformatf("words never came out: %0d on llr0, %0d on llr1", model.expected_size(0),
                       model.expected_size(1)));
        model.expected0.delete();
        model.expected1.delete();
      end
    end
  endtask

  task automatic power_on();
    wait_cycles(12);
    fork
      begin
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    wait_cycles(4);
  endtask

  task automatic configure_basic(int qm0, int length0, int qm1, int length1);
    config_write(REG_CTRL, 32'h3);
    config_write(REG_CW0, (qm0 << 20) | length0);
    config_write(REG_CW1, (qm1 << 20) | length1);
  endtask

  task automatic setup_common();
    power_on();
    model.load_all_weights();
    config_write(REG_CTRL, 32'h3);
  endtask

  // ===========================================================================
  // CSI writes in traffic
  // ===========================================================================

  localparam int CSI_RESERVE = 160;

  function automatic bit csi_change_waiting(int csi, logic [31:0] other);
    if (smp_presented && model.csi_changes(smp_current, csi, other)) begin
      return 1;
    end
    foreach (model.smp_queue[i]) begin
      if (model.smp_queue[i].idle == 0 && model.csi_changes(model.smp_queue[i], csi, other)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Elements whose class the write changes are captured before the request
  // rises and again after cfg_ack rises. An element captured in between may
  // see either value, so only elements that the write leaves alone are sent
  // then. With reset_cycles > 0 a cfg_clk reset comes first, and the write is
  // requested in the first cfg_clk cycle after it.
  task automatic csi_write_in_traffic(int csi, logic [31:0] value, int parity, int count, int reset_cycles);
    logic [7:0]  number;
    logic [31:0] previous;
    bit          reset_done;

    number   = csi ? REG_CSI1 : REG_CSI0;
    previous = model.reg_csi[csi];
    if (reset_cycles > 0) begin
      reset_done = 0;
      fork
        begin
          wait_cycles(40);
          cfg_reset(reset_cycles);
          reset_done = 1;
        end
        while (!reset_done) begin
          if (model.smp_queue.size() < 2) begin
            model.send_csi_tags(1, csi, value, parity, 1);
          end
          @(posedge clk);
        end
      join
      model.send_csi_tags(0, csi, value, parity, CSI_RESERVE);
    end else begin
      model.send_csi_tags(1, csi, value, parity, count);
      model.send_csi_tags(0, csi, value, parity, CSI_RESERVE);
      while (model.smp_queue.size() >= CSI_RESERVE) begin
        @(posedge clk);
      end
    end

    fork
      reg_write(number, value);
      begin
        wait (cfg_req === 1'b1);
        if (csi_change_waiting(csi, value)) begin
          fail("stimulus: an element that the CSI write changes waits at the request");
        end
        wait (cfg_ack === 1'b1);
        if (model.smp_queue.size() == 0) begin
          fail("stimulus: unchanged elements ran out before cfg_ack rose");
        end
        model.register_write(number, value, edge_count, edge_count);
        model.smp_queue.delete();
        model.send_csi_tags(1, csi, previous, parity, count);
      end
    join
    wait_inputs_done();
  endtask

  // ===========================================================================
  // Test: sustained slot
  // ===========================================================================

  task automatic test_workload();
    longint slot_layers;
    longint last_write_edge;
    real    throughput;

    setup_common();
    config_write(REG_DMRS0, (32'h555 << 16) | 32'h0804);
    config_write(REG_DMRS1, (32'h555 << 16) | 32'h0804);
    config_write(REG_PTRS0, (2 << 20) | (0 << 24) | (1 << 16) | 32'h37FB);
    config_write(REG_PTRS1, (2 << 20) | (2 << 24) | (7 << 16) | 32'h37FB);
    config_write(REG_CSI0, (32'h30C << 16) | 32'h0020);

    // Codeword lengths divide the slot, so its last symbol ends a codeword on both streams.
    configure_basic(3, 9536, 2, 7536);
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 191, 100);
    model.alloc_range(1, 96, 272, 100);
    model.load_bitmaps(0, 0, 0, 13);
    wait_inputs_done();
    wait_cycles(20);

    model.captures    = 0;
    model.layers      = 0;
    model.any_capture = 0;
    for (int c = 0; c < 4; c++) begin
      model.class_count[c] = 0;
    end
    for (int sym = 0; sym < 14; sym++) begin
      for (int rb = 0; rb < 273; rb++) begin
        for (int k = 0; k < 12; k++) begin
          model.send_at(0, sym, rb, k);
        end
      end
    end

    // Next slot's bitmaps, spread over the slot
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 143, 100);
    model.alloc_range(1, 120, 272, 100);
    model.load_idle(400);
    model.load_bitmaps(1, 190, 0, 13);

    wait_drained();
    slot_layers = model.layers;

    // With an empty queue the last word leaves one cycle after the last ring write.
    last_write_edge = (model.last_out_edge[0] > model.last_out_edge[1] ? model.last_out_edge[0] : model.last_out_edge[1]) - 1;
    throughput      = real'(slot_layers) / real'(last_write_edge - model.first_capture_edge);
    note($sformatf("slot: %0d elements, %0d layer symbols, %0d overlapped, %0d unscheduled, edges %0d to %0d",
                   model.captures, slot_layers, model.class_count[CLASS_BOTH], model.class_count[CLASS_NONE],
                   model.first_capture_edge, last_write_edge));
    if (model.cw_count[0] != 0 || model.cw_count[1] != 0) begin
      fail("workload slot does not end on codeword boundaries");
    end
    $display("FIGURE throughput %.4f", throughput);
    $display("FIGURE latency %0d", model.latency_figure);
    $display("FIGURE slot_start_ns %.3f", model.first_capture_time);
    $display("FIGURE slot_end_ns %.3f", model.first_capture_time
             + real'(last_write_edge - model.first_capture_edge) * period_ns);
    if (throughput < 0.9) begin
      fail($sformatf("throughput %.4f below 0.9", throughput));
    end
    if (model.latency_figure != 10) begin
      fail($sformatf("capture-to-write latency %0d, expected 10", model.latency_figure));
    end
  endtask

  // ===========================================================================
  // Test: classes, masks and modulation orders
  // ===========================================================================

  task automatic random_masks(int phase);
    int          sym_mask;
    logic [31:0] draw;
    sym_mask = 0;
    for (int t = 0; t < 2; t++) begin
      sym_mask = (1 << model.random_range(0, 13)) | (1 << model.random_range(0, 13));
      config_write(t ? REG_DMRS1 : REG_DMRS0, (model.random32() & 32'h0FFF_0000) | sym_mask);
      config_write(t ? REG_PTRS1 : REG_PTRS0,
                   (model.random_range(0, 7) << 24) | ((phase % 4) << 20) | (model.random_range(0, 11) << 16)
                   | (model.random32() & 32'h3FFF));
    end

    // The RE draw also gives the exempt field, from its bits 13 and 12.
    draw = model.random32();
    config_write(REG_CSI0, ((draw & 32'h0FFF) << 16) | ((draw & 32'h3000) << 2) | (1 << model.random_range(0, 13)));
    if (phase % 2) begin
      draw = model.random32();
      config_write(REG_CSI1, ((draw & 32'h0FFF) << 16) | ((draw & 32'h3000) << 2) | (1 << model.random_range(0, 13)));
    end else begin
      config_write(REG_CSI1, 0);
    end
  endtask

  // Every pair of exempt codes of CSI0 and CSI1, on the full bitmap rows of
  // slot half 1. The patterns meet on symbol 9, and DMRS and PTRS of each TRP
  // meet a CSI pattern on single REs, so that an exempted hit is also seen
  // under another mask.
  task automatic exempt_sweep();
    int syms [3] = '{5, 9, 12};
    int rb;

    config_write(REG_DMRS0, (32'h010 << 16) | (1 << 5));
    config_write(REG_DMRS1, (32'h100 << 16) | (1 << 12));
    config_write(REG_PTRS0, (0 << 24) | (0 << 20) | (5 << 16) | (1 << 9));
    config_write(REG_PTRS1, (1 << 24) | (1 << 20) | (6 << 16) | (1 << 5));
    for (int code = 0; code < 16; code++) begin
      config_write(REG_CSI0, (32'h0F0 << 16) | ((code & 3) << 14) | (1 << 5) | (1 << 9));
      config_write(REG_CSI1, (32'h3C0 << 16) | ((code >> 2) << 14) | (1 << 9) | (1 << 12));
      rb = model.random_range(0, 271);
      foreach (syms[i]) begin
        for (int k = 0; k < 12; k++) begin
          model.send_at(1, syms[i], rb, k);
          model.send_at(1, syms[i], rb + 1, k);
        end
      end
      wait_inputs_done();
    end
  endtask

  // Place of a bitmap row whose bit differs between the two slot halves
  function automatic int half_place(int sym, int block, int t);
    int place;
    int row;
    row = (sym << 3) | block;
    for (int attempt = 0; attempt < 200; attempt++) begin
      place = model.random_range(0, block == 4 ? 16 : 63);
      if (model.bitmap_model[t][row][place] != model.bitmap_model[t][row | 128][place]) begin
        break;
      end
    end
    return place;
  endfunction

  // Captures in a row on the same symbol and RB block of both slot halves.
  // Each takes an RB whose bit differs between the halves, so an element
  // that took the other half's bitmap word changes class.
  function automatic void send_half_pairs(int count);
    int sym;
    int block;
    for (int i = 0; i < count; i++) begin
      sym   = model.random_range(0, 13);
      block = model.random_range(0, 4);
      for (int half = 0; half < 2; half++) begin
        model.send_at((i + half) % 2, sym, block * 64 + half_place(sym, block, model.random_range(0, 1)),
                      model.random_range(0, 11));
      end
    end
  endfunction

  task automatic test_classes();
    int qm_pairs [10][2] = '{'{0, 0}, '{1, 1}, '{2, 2}, '{3, 3}, '{0, 3}, '{3, 1}, '{1, 2}, '{2, 0},
                             '{3, 2}, '{1, 3}};
    int sym;
    int rb;
    int k;

    model.extreme_pct = 8;
    setup_common();
    for (int t = 0; t < 2; t++) begin
      model.alloc_clear(t);
      model.alloc_range(t, 0, 272, 50);
    end
    model.load_bitmaps(0, 0, 0, 13);
    model.alloc_range(0, 0, 272, 100);
    model.alloc_range(1, 0, 272, 100);
    model.load_bitmaps(1, 0, 0, 13);
    wait_inputs_done();

    for (int phase = 0; phase < 12; phase++) begin
      random_masks(phase);
      config_write(REG_CTRL, phase == 10 ? 32'h1 : phase == 11 ? 32'h2 : 32'h3);
      config_write(REG_CW0, (qm_pairs[phase % 10][0] << 20) | model.legal_length(qm_pairs[phase % 10][0], 64, 700));
      config_write(REG_CW1, (qm_pairs[phase % 10][1] << 20) | model.legal_length(qm_pairs[phase % 10][1], 64, 700));
      model.send_random(500, 0, 0, 272, 8);
      wait_inputs_done();
    end

    // Close both codewords with a slot change
    config_write(REG_CTRL, 32'h3);
    model.send_class(CLASS_BOTH, 1, 0, 272);
    check_status();
    wait_drained();
    check_status();

    exempt_sweep();
    for (int t = 0; t < 2; t++) begin
      config_write(t ? REG_DMRS1 : REG_DMRS0, 0);
      config_write(t ? REG_PTRS1 : REG_PTRS0, 0);
      config_write(t ? REG_CSI1 : REG_CSI0, 0);
    end
    send_half_pairs(300);
    wait_drained();
    check_status();

    note($sformatf("classes: none %0d, single0 %0d, single1 %0d, both %0d; masked by DMRS %0d PTRS %0d CSI0 %0d CSI1 %0d; disabled %0d",
                   model.class_count[0], model.class_count[1], model.class_count[2], model.class_count[3],
                   model.mask_hits[0], model.mask_hits[1], model.mask_hits[2], model.mask_hits[3], model.disabled_hits));
    for (int c = 0; c < 4; c++) begin
      if (model.class_count[c] == 0) begin
        fail($sformatf("stimulus: class %0d never reached", c));
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (model.mask_hits[m] == 0) begin
        fail($sformatf("stimulus: mask %0d never applied", m));
      end
    end
    if (model.disabled_hits == 0) begin
      fail("stimulus: disabled TRP never reached");
    end
    for (int t = 0; t < 2; t++) begin
      note($sformatf("TRP%0d exemptions: %0d kept, %0d single from overlapped; still masked by DMRS %0d PTRS %0d CSI0 %0d CSI1 %0d",
                     t, model.exempt_kept[t], model.exempt_single[t], model.exempt_overruled[t][0],
                     model.exempt_overruled[t][1], model.exempt_overruled[t][2], model.exempt_overruled[t][3]));
      if (model.exempt_single[t] == 0) begin
        fail($sformatf("stimulus: no overlapped element made single for TRP%0d by an exemption", t));
      end
      for (int m = 0; m < 4; m++) begin
        if (model.exempt_overruled[t][m] == 0) begin
          fail($sformatf("stimulus: TRP%0d exemption never met mask %0d", t, m));
        end
      end
    end
    for (int t = 0; t < 2; t++) begin
      for (int q = 0; q < 4; q++) begin
        if (model.qm_layers[t][q] == 0) begin
          fail($sformatf("stimulus: TRP%0d never used modulation code %0d", t, q));
        end
      end
    end
  endtask

  // ===========================================================================
  // Test: overlapped, single and mixed runs with fixed latency
  // ===========================================================================

  task automatic test_overlap();
    int qm_pairs [7][2] = '{'{0, 0}, '{1, 1}, '{2, 2}, '{3, 3}, '{3, 2}, '{1, 3}, '{0, 2}};

    setup_common();
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 63, 100);
    model.alloc_range(1, 32, 95, 100);
    model.load_bitmaps(0, 0, 0, 13);
    wait_inputs_done();

    for (int pair = 0; pair < 7; pair++) begin
      config_write(REG_CW0, (qm_pairs[pair][0] << 20) | model.legal_length(qm_pairs[pair][0], 64, 400));
      config_write(REG_CW1, (qm_pairs[pair][1] << 20) | model.legal_length(qm_pairs[pair][1], 64, 400));
      model.send_run(CLASS_BOTH, CLASS_BOTH, 40);
      model.send_run(CLASS_SINGLE0, CLASS_SINGLE0, 40);
      model.send_run(CLASS_SINGLE1, CLASS_SINGLE1, 40);
      model.send_run(CLASS_BOTH, CLASS_SINGLE0, 40);
      model.send_run(CLASS_BOTH, CLASS_SINGLE1, 40);
      model.send_run(CLASS_SINGLE0, CLASS_SINGLE1, 40);
      for (int i = 0; i < 60; i++) begin
        if (model.chance(15)) begin
          model.send_idle(model.random_range(1, 3));
        end
        model.send_run(model.random_range(1, 3), model.random_range(1, 3), 1);
      end
      wait_inputs_done();
    end
    wait_drained();
    note($sformatf("overlap: %0d and %0d words checked at fixed latency", model.words_strict[0], model.words_strict[1]));
    if (model.words_strict[0] < 100 || model.words_strict[1] < 100) begin
      fail("overlap: too few words on the direct path");
    end
  endtask

  // ===========================================================================
  // Test: stream held off until the ring fills, then recovery
  // ===========================================================================

  task automatic test_stall(int stream);
    longint drained_edge;
    longint drained_layers;
    longint release_edge;
    real    rate;

    setup_common();
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 63, 100);
    model.alloc_range(1, 32, 95, 100);
    model.load_bitmaps(0, 0, 0, 13);
    wait_inputs_done();
    if (stream == 0) begin
      configure_basic(3, 1024, 1, 600);
    end else begin
      configure_basic(1, 600, 3, 1024);
    end

    // Ring fill
    llr_hold[stream] = 1;
    model.send_mix(stream, 2500, 25);
    while (smp_ready_low_run < 300) begin
      @(posedge clk);
      if (model.smp_queue.size() == 0 && !smp_presented) begin
        fail("ring never filled: smp_ready did not fall");
        break;
      end
    end
    note($sformatf("ring %0d full: %0d completed words held, smp_ready low for %0d cycles",
                   stream, outstanding[stream], smp_ready_low_run));
    if (outstanding[stream] < 400) begin
      fail($sformatf("smp_ready fell with only %0d words held", outstanding[stream]));
    end
    llr_hold[stream] = 0;
    wait_drained();

    // Short stall in a long run
    model.send_mix(stream, 5000, 33);
    wait_cycles(300);
    llr_hold[stream] = 1;
    wait_cycles(24);
    llr_hold[stream] = 0;
    release_edge     = edge_count;
    while (outstanding[stream] > 4 || edge_count < release_edge + 2) begin
      @(posedge clk);
    end
    drained_edge   = edge_count;
    drained_layers = model.layers;
    wait_inputs_done();
    rate = real'(model.layers - drained_layers) / real'(model.last_capture_edge - drained_edge);
    note($sformatf("recovery: backlog drained %0d cycles after release, then %.4f layer symbols per cycle",
                   drained_edge - release_edge, rate));
    if (rate < 0.9) begin
      fail($sformatf("rate after the backlog drained is %.4f, below 0.9", rate));
    end
    wait_drained();

    // Random back-pressure
    llr_duty[stream] = 45;
    model.send_mix(stream, 1500, 30);
    wait_inputs_done();
    llr_duty[stream] = 100;
    wait_drained();

    ring_sweep(stream);
    queue_refill();
    ring_tail(stream);
  endtask

  // Short codewords and slot changes put last words at every ring place. Each
  // round holds both streams until the ring is full, so that places are
  // rewritten while older words wait, then drains at random.
  task automatic ring_sweep(int stream);
    int lengths [4][2] = '{'{70, 86}, '{68, 88}, '{66, 90}, '{72, 88}};
    string bank_name [2] = '{"even", "odd"};
    int    code;
    int    places;

    model.load_bitmaps(1, 0, 0, 13);
    wait_inputs_done();
    for (int round = 0; round < 16; round++) begin
      code = (round + stream) % 4;
      config_write(REG_CW0, (code << 20) | (round % 6 == 5 ? 64 : lengths[code][round % 2]));
      config_write(REG_CW1, (code << 20) | lengths[code][(round + 1) % 2]);
      llr_hold[0] = 1;
      llr_hold[1] = 1;
      while (smp_ready_low_run < 40) begin
        if (model.smp_queue.size() < 50) begin
          model.send_spread(50, 35, 20, 0, 1);
        end
        @(posedge clk);
      end
      model.smp_queue.delete();
      for (int t = 0; t < 2; t++) begin
        llr_duty[t] = model.random_range(20, 80);
        llr_hold[t] = 0;
      end
      wait_drained();
    end
    llr_duty[0] = 100;
    llr_duty[1] = 100;

    for (int t = 0; t < 2; t++) begin
      for (int bank = 0; bank < 2; bank++) begin
        places = model.ring_last_places(t, bank);
        note($sformatf("llr%0d: last words read from the ring at %0d of 256 %s places", t, places,
                       bank_name[bank]));
        if (places < 256) begin
          fail($sformatf("stimulus: llr%0d last words missed %0d %s ring places", t, 256 - places,
                         bank_name[bank]));
        end
      end
    end
  endtask

  // Overlapped input at 256QAM completes a word on each stream every second
  // cycle in groups of three. Short holds fill the queue and leave a word or
  // two in the ring, which the reader then takes between completions until
  // the queue runs empty.
  task automatic queue_refill();
    bit done;

    config_write(REG_CW0, (3 << 20) | 1536);
    config_write(REG_CW1, (3 << 20) | 1536);
    done = 0;
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          if (model.chance(3)) begin
            model.send_idle(model.random_range(1, 3));
          end
          model.send_class(CLASS_BOTH, 0, 32, 63);
        end
        wait_inputs_done();
        done = 1;
      end
      begin
        while (!done) begin
          wait_cycles(model.junk_range(15, 40));
          llr_hold[model.junk_range(0, 1)] = 1;
          wait_cycles(model.junk_range(10, 13));
          llr_hold[0] = 0;
          llr_hold[1] = 0;
        end
      end
    join
    wait_drained();
  endtask

  // Each burst is one codeword of 16 overlapped elements at 256QAM, whose 12
  // words per stream complete in groups of three, one every second cycle. A
  // hold of about one group fills the output queue, so that the first word of
  // the next group goes to the ring. After the release the reader takes ring
  // words between completions, and its last ring read finds the queue empty.
  // Nothing follows a burst, so a word that waits for more activity never
  // leaves. The hold's start and length step a cycle or a group either side
  // of the ones that meet this.
  task automatic ring_tail(int stream);
    longint start;
    longint last_edge;
    int     ahead;
    int     hold;

    config_write(REG_CW0, (3 << 20) | 128);
    config_write(REG_CW1, (3 << 20) | 128);
    for (int burst = 0; burst < 24; burst++) begin
      ahead = 2 + burst % 3 + 4 * ((burst / 3) % 2);
      hold  = 10 + burst / 6;
      start = model.captures;
      for (int i = 0; i < 16; i++) begin
        model.send_class(CLASS_BOTH, 1, 32, 63);
      end
      while (model.captures < start + 16 - ahead) begin
        @(posedge clk);
      end
      llr_hold[stream] = 1;
      wait_cycles(hold);
      llr_hold[stream] = 0;

      wait_inputs_done();
      last_edge = model.last_capture_edge;
      while (model.expected_size(stream) > 0 && edge_count < last_edge + 80) begin
        @(posedge clk);
      end
      if (model.expected_size(stream) > 0) begin
        fail($sformatf("llr%0d: %0d words of burst %0d still held", stream, model.expected_size(stream), burst));
      end
      wait_drained();
      wait_cycles(20);
    end
  endtask

  // ===========================================================================
  // Test: table loads during traffic
  // ===========================================================================

  task automatic test_tables();
    setup_common();
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 95, 100);
    model.alloc_range(1, 32, 127, 100);
    model.load_bitmaps(0, 0, 0, 13);
    configure_basic(3, 2048, 2, 1500);
    wait_inputs_done();

    // TRP0 singles read bank 0 and a bitmap at every edge.
    model.send_random(1500, 0, 0, 31, 0);
    model.load_weights(0, 40, 63);
    model.load_weights(1, 40, 63);
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 272, 60);
    model.alloc_range(1, 0, 272, 60);
    model.load_bitmaps(1, 0, 0, 13);
    wait_inputs_done();

    // Overlapped elements leave the joint banks idle every other cycle.
    model.send_random(1500, 0, 32, 63, 0);
    model.load_weights(2, 40, 63);
    model.load_weights(3, 40, 63);
    wait_inputs_done();

    // New weights in use
    model.send_random(1500, 0, 64, 127, 3);
    wait_inputs_done();

    // New bitmaps of the other half, while the first half is reloaded
    model.send_random(1500, 1, 0, 272, 3);
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 100, 272, 70);
    model.alloc_range(1, 0, 150, 70);
    model.load_bitmaps(0, 2, 0, 13);
    wait_inputs_done();
    model.send_random(1200, 0, 0, 272, 3);

    // Loads to rows in use wait for a quiet window
    for (int i = 0; i < 24; i++) begin
      model.load(model.random_range(0, 3), model.random_range(0, 136), model.random_weight_row());
      model.load_idle(model.random_range(5, 40));
    end
    model.send_random(1500, 0, 0, 272, 3);
    wait_drained();
  endtask

  // ===========================================================================
  // Test: register port
  // ===========================================================================

  localparam int MAPPED_COUNT = 10;
  localparam logic [7:0] MAPPED [MAPPED_COUNT] = '{REG_CTRL, REG_STATUS, REG_CSI0, REG_CSI1, REG_CW0,
                                                   REG_DMRS0, REG_PTRS0, REG_CW1, REG_DMRS1, REG_PTRS1};

  function automatic bit is_mapped(int number);
    for (int i = 0; i < MAPPED_COUNT; i++) begin
      if (MAPPED[i] == number[7:0]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic cw_pair(int t, int qm_code, int length);
    reg_write(t ? REG_CW1 : REG_CW0, (qm_code << 20) | length);
    reg_check(t ? REG_CW1 : REG_CW0);
    check_status();
    clear_status();
    check_status();
  endtask

  localparam int CSI_EDGE_BITS [10] = '{12, 13, 14, 15, 16, 17, 28, 29, 30, 31};

  task automatic test_regs();
    int lengths [12] = '{64, 63, 66, 68, 64, 66, 64, 100, 524280, 0, 524286, 65};
    int codes [12]   = '{0, 0, 1, 1, 2, 2, 3, 3, 3, 0, 2, 0};
    logic [31:0] value;

    power_on();
    check_all_registers();

    // Every mapped register, all ones, zeros and random patterns
    for (int i = 0; i < MAPPED_COUNT; i++) begin
      if (MAPPED[i] != REG_STATUS) begin
        reg_write(MAPPED[i], 32'hFFFF_FFFF);
        reg_check(MAPPED[i]);
        for (int r = 0; r < 3; r++) begin
          reg_write(MAPPED[i], model.random32());
          reg_check(MAPPED[i]);
        end
        reg_write(MAPPED[i], 32'h0);
        reg_check(MAPPED[i]);
      end
    end
    check_status();
    clear_status();

    // CSI exempt codes, and single bits and holes at 12 to 17 and 28 to 31
    for (int csi = 0; csi < 2; csi++) begin
      for (int code = 0; code < 4; code++) begin
        reg_write(csi ? REG_CSI1 : REG_CSI0, code << 14);
        reg_check(csi ? REG_CSI1 : REG_CSI0);
      end
      foreach (CSI_EDGE_BITS[i]) begin
        reg_write(csi ? REG_CSI1 : REG_CSI0, 32'h1 << CSI_EDGE_BITS[i]);
        reg_check(csi ? REG_CSI1 : REG_CSI0);
        reg_write(csi ? REG_CSI1 : REG_CSI0, ~(32'h1 << CSI_EDGE_BITS[i]));
        reg_check(csi ? REG_CSI1 : REG_CSI0);
      end
      reg_write(csi ? REG_CSI1 : REG_CSI0, 32'h0);
    end

    // CW_CFG pair check on both streams
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 12; i++) begin
        cw_pair(t, codes[i], lengths[i]);
      end
    end

    // Unmapped numbers ignore writes
    for (int number = 0; number < 256; number++) begin
      if (!is_mapped(number)) begin
        reg_write(number[7:0], 32'hFFFF_FFFF);
      end
    end
    check_all_registers();

    // STATUS W1C, one bit at a time
    model.load_all_weights();
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 95, 100);
    model.load_bitmaps(0, 0, 0, 13);
    model.load_bitmaps(1, 0, 0, 13);
    config_write(REG_CTRL, 32'h1);
    config_write(REG_CW0, (3 << 20) | 1024);
    wait_inputs_done();
    model.send_random(20, 0, 0, 95, 0);
    model.send(model.illegal_sample(0));
    model.send_random(20, 1, 0, 95, 0);
    model.load(6, 3, model.random_weight_row());
    model.load(7, 200, model.random_weight_row());
    wait_inputs_done();
    reg_write(REG_CW0, 32'h0);
    reg_write(REG_CW1, (2 << 20) | 64);
    wait_cycles(30);
    reg_read(REG_STATUS, value);
    note($sformatf("STATUS after events %02h", value));
    for (int b = 0; b < 6; b++) begin
      reg_write(REG_STATUS, 32'h1 << b);
      check_status();
    end
    reg_write(REG_STATUS, 32'h0);
    check_status();

    // Accesses during traffic; TRP1 holds no RB in this traffic.
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 95, 100);
    model.alloc_range(1, 200, 272, 100);
    model.load_bitmaps(0, 0, 0, 13);
    wait_inputs_done();
    config_write(REG_CTRL, 32'h3);
    config_write(REG_CW0, (2 << 20) | 600);
    for (int i = 0; i < 3000; i++) begin
      if (i % 500 == 250) begin
        model.send(model.illegal_sample(0));
      end
      model.send_at(0, model.random_range(0, 13), model.random_range(0, 95), model.random_range(0, 11));
    end
    while (model.smp_queue.size() > 200) begin
      case (model.random_range(0, 6))
        0: reg_check(MAPPED[model.random_range(0, MAPPED_COUNT - 1)]);
        1: reg_write(REG_DMRS1, model.random32());
        2: reg_write(REG_PTRS1, model.random32());
        3: reg_write(REG_CW1, (model.random_range(0, 3) << 20) | model.random_range(0, 2000));
        4: reg_write(REG_CTRL, 32'h1 | (model.random32() & 32'h2));
        5: check_status();
        default: reg_write(model.random_range(32, 255), model.random32());
      endcase
    end
    wait_drained();
    check_status();
    check_all_registers();

    // CSI writes in mid-slot, on TRP0 RBs 0 to 95 and TRP1 RBs 200 to 272
    config_write(REG_CTRL, 32'h3);
    config_write(REG_DMRS1, 32'h0);
    config_write(REG_PTRS1, 32'h0);
    config_write(REG_CW1, (1 << 20) | 600);
    config_write(REG_CSI0, (32'h0F0 << 16) | (1 << 14) | (1 << 4));
    csi_write_in_traffic(0, (32'h0F0 << 16) | (2 << 14) | (1 << 4), 0, 60, 0);
    csi_write_in_traffic(1, (32'h00F << 16) | (2 << 14) | (1 << 4) | (1 << 9), 0, 60, 0);
    csi_write_in_traffic(1, (32'h00F << 16) | (1 << 14) | (1 << 4) | (1 << 9), 0, 60, 0);
    csi_write_in_traffic(0, (32'h0F0 << 16) | (1 << 4), 0, 60, 0);
    wait_drained();
    reg_check(REG_CSI0);
    reg_check(REG_CSI1);
  endtask

  // ===========================================================================
  // Test: clk reset alone
  // ===========================================================================

  task automatic restore_config();
    config_write(REG_CTRL, 32'h3);
    config_write(REG_DMRS0, (32'h555 << 16) | 32'h0804);
    config_write(REG_CW0, (3 << 20) | 1024);
    config_write(REG_CW1, (1 << 20) | 512);
  endtask

  // A request rising at the clk reset, or a read served just before it, is served afresh.
  task automatic access_across_clk_reset(bit write, logic [7:0] number, logic [31:0] data,
                                         real delay_ns);
    fork
      begin
        if (write) begin
          reg_write(number, data);
        end else begin
          reg_check(number);
        end
      end
      begin
        wait (cfg_req === 1'b1);
        if (delay_ns > 0.0) begin
          @(posedge cfg_clk);
          #(delay_ns);
        end
        @(negedge clk);
        cfg_access_reset = 1;
        rst_n = 1'b0;
        wait_cycles(8);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_reset_clk();
    setup_common();
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 150, 80);
    model.alloc_range(1, 100, 272, 80);
    model.load_bitmaps(0, 0, 0, 13);
    model.load_bitmaps(1, 0, 0, 13);
    wait_inputs_done();
    restore_config();

    // Reset in mid-traffic, with sticky bits set
    model.load(6, 1, '0);
    model.send_random(3000, 0, 0, 272, 2);
    model.send(model.illegal_sample(0));
    wait_cycles(1500);
    note($sformatf("reset with %0d and %0d words checked", model.words_out[0], model.words_out[1]));
    clk_reset(10);
    if (model.words_out[0] == 0 || model.words_out[1] == 0) begin
      fail("no words before the reset");
    end

    // Access in the first cycle after the reset ends, then every default
    check_all_registers();

    // Tables survive the reset.
    restore_config();
    model.send_random(2000, 0, 0, 272, 2);
    wait_drained();
    model.send_random(300, 1, 0, 272, 2);
    wait_drained();

    // Reset at a read request and just after it was served
    reg_write(REG_PTRS0, 32'h0123_0456);
    access_across_clk_reset(0, REG_PTRS0, 0, 0.0);
    reg_write(REG_PTRS0, 32'h0123_0456);
    access_across_clk_reset(0, REG_PTRS0, 0, 2.0);
    reg_write(REG_CW1, (1 << 20) | 512);
    access_across_clk_reset(0, REG_CW1, 0, 2.0);

    // Reset at a write request and just after it was served
    access_across_clk_reset(1, REG_DMRS1, 32'h0AAA_1234, 0.0);
    reg_check(REG_DMRS1);
    access_across_clk_reset(1, REG_CSI1, 32'h0555_0001, 2.0);
    reg_check(REG_CSI1);
    check_all_registers();

    // Exact stream after re-configuration
    restore_config();
    model.send_random(2000, 0, 0, 272, 2);
    wait_drained();
    check_status();

    // Reset in mid-traffic with exempt fields set, and a CSI write in the
    // first cycle after it
    config_write(REG_CSI0, (32'h0F0 << 16) | (1 << 14) | (1 << 3) | (1 << 8));
    config_write(REG_CSI1, (32'h30C << 16) | (2 << 14) | (1 << 3) | (1 << 6));
    model.send_random(1500, 0, 0, 272, 2);
    wait_cycles(600);
    clk_reset(6);
    reg_write(REG_CSI1, (32'h0FF << 16) | (1 << 14) | (1 << 3) | (1 << 10));
    check_all_registers();
    restore_config();
    model.send_random(1500, 0, 0, 272, 2);
    wait_drained();
  endtask

  // ===========================================================================
  // Test: cfg_clk reset alone
  // ===========================================================================

  task automatic access_across_cfg_reset(bit write, logic [7:0] number, logic [31:0] data,
                                         int delay_cycles);
    fork
      begin
        if (write) begin
          reg_write(number, data);
        end else begin
          reg_check(number);
        end
      end
      begin
        wait (cfg_req === 1'b1);
        repeat (delay_cycles) begin
          @(negedge cfg_clk);
        end
        cfg_reset(4);
      end
    join
  endtask

  task automatic test_reset_cfg();
    longint start_edge;
    longint start_captures;
    longint lost;

    setup_common();
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 272, 100);
    model.load_bitmaps(0, 0, 0, 13);
    wait_inputs_done();
    configure_basic(2, 1200, 1, 512);
    reg_write(REG_CW1, (3 << 20) | 800);

    // TRP0 singles at one per cycle, through every register port reset
    model.send_random(9000, 0, 0, 272, 0);
    wait_cycles(100);
    start_edge     = edge_count;
    start_captures = model.captures;

    access_across_cfg_reset(1, REG_DMRS1, 32'h0F0F_0F0F, 0);
    reg_check(REG_DMRS1);
    access_across_cfg_reset(1, REG_PTRS1, 32'h0721_0102, 1);
    reg_check(REG_PTRS1);
    access_across_cfg_reset(0, REG_CW1, 0, 0);
    access_across_cfg_reset(0, REG_CW1, 0, 2);
    access_across_cfg_reset(0, REG_DMRS1, 0, 3);

    // Access in the first cfg_clk cycle after the reset ends
    cfg_reset(5);
    reg_check(REG_PTRS1);
    cfg_reset(3);
    wait (cfg_rst_stage2 === 1'b0);
    reg_write(REG_DMRS1, 32'h0000_0001);
    reg_check(REG_DMRS1);

    // The two counts are taken a quarter period apart, so one cycle of slack.
    lost = (edge_count - start_edge) - (model.captures - start_captures);
    note($sformatf("%0d samples in %0d cycles through the register port resets",
                   model.captures - start_captures, edge_count - start_edge));
    if (model.smp_queue.size() == 0) begin
      fail("traffic ended before the register port resets did");
    end else if (lost > 1) begin
      fail($sformatf("sample port lost %0d cycles during register port resets", lost));
    end
    wait_drained();
    check_all_registers();

    // cfg_clk reset in TRP0 traffic, with a CSI write in the first cycle after it
    config_write(REG_CSI0, (32'h03F << 16) | (1 << 14) | (1 << 6));
    csi_write_in_traffic(0, (32'h03F << 16) | (2 << 14) | (1 << 6), 0, 80, 4);
    wait_drained();
    reg_check(REG_CSI0);

    // clk reset inside a cfg_clk reset, then across its end, with a request
    // in the first cfg_clk cycle after both
    for (int overlap = 0; overlap < 2; overlap++) begin
      fork
        cfg_reset(overlap ? 4 : 8);
        begin
          wait (cfg_rst_stage2 === 1'b1);
          wait_cycles(8);
          clk_reset(overlap ? 20 : 4);
        end
      join
      wait (cfg_rst_stage2 === 1'b0 && rst_stage2 === 1'b0);
      reg_check(REG_CW0);
      check_all_registers();
    end
    restore_config();
    model.send_random(500, 0, 0, 272, 0);
    wait_drained();
  endtask

  // ===========================================================================
  // Test: illegal inputs
  // ===========================================================================

  function automatic void send_trp0(int parity, int count);
    for (int i = 0; i < count; i++) begin
      model.send_class(CLASS_SINGLE0, parity, 0, 63);
    end
  endfunction

  task automatic test_illegal();
    setup_common();
    model.alloc_clear(0);
    model.alloc_clear(1);
    model.alloc_range(0, 0, 150, 100);
    model.alloc_range(1, 64, 272, 100);
    model.load_bitmaps(0, 0, 0, 13);
    model.load_bitmaps(1, 0, 0, 13);
    wait_inputs_done();
    configure_basic(3, 1024, 2, 900);
    check_status();

    // Illegal tags mixed into traffic
    for (int i = 0; i < 1200; i++) begin
      if (model.chance(12)) begin
        model.send(model.illegal_sample(0));
      end else begin
        model.send_at(0, model.random_range(0, 13), model.random_range(0, 272), model.random_range(0, 11));
      end
    end
    wait_drained();
    check_status();
    clear_status();
    check_status();

    // Tables 6 and 7 aimed at rows in use
    for (int row = 0; row < 256; row += 5) begin
      model.load(6, row, {128{1'b1}});
      model.load(7, row, '0);
    end
    model.send_random(1500, 0, 0, 272, 0);
    wait_drained();
    check_status();
    clear_status();

    // Unmapped registers
    for (int number = 0; number < 256; number++) begin
      if (!is_mapped(number)) begin
        reg_write(number[7:0], 32'hFFFF_FFFF);
      end
    end
    check_all_registers();
    model.send_random(800, 0, 0, 272, 0);
    wait_drained();

    // Illegal codeword lengths keep the old pair.
    config_write(REG_CW0, (3 << 20) | 100);
    config_write(REG_CW0, (2 << 20) | 64);
    config_write(REG_CW1, (1 << 20) | 62);
    config_write(REG_CW1, (0 << 20) | 63);
    config_write(REG_CW1, 32'h0);
    reg_check(REG_CW0);
    reg_check(REG_CW1);
    check_status();
    model.send_random(800, 0, 0, 272, 0);
    wait_drained();
    clear_status();

    // Change of order and length in mid-codeword
    model.send_random(70, 0, 0, 272, 0);
    wait_inputs_done();
    note($sformatf("codeword change at LLR %0d of %0d and %0d of %0d", model.cw_count[0], model.cw_length[0],
                   model.cw_count[1], model.cw_length[1]));
    config_write(REG_CW0, (0 << 20) | 200);
    config_write(REG_CW1, (3 << 20) | 128);
    model.send_random(1500, 0, 0, 272, 0);
    wait_drained();
    if (model.cw_qm[0] != 2 || model.cw_qm[1] != 8) begin
      fail("stimulus: new codeword pair never taken");
    end

    // Slot change with a partial word open, then on a word boundary, then with none open
    config_write(REG_CTRL, 32'h1);
    config_write(REG_CW0, (3 << 20) | 1024);
    send_trp0(1, 1);
    send_trp0(0, 1);
    wait_drained();
    check_status();
    clear_status();
    note($sformatf("TRP0 codeword open at LLR %0d", model.cw_count[0]));
    send_trp0(0, 31);
    wait_inputs_done();
    if (model.cw_count[0] != 256) begin
      fail($sformatf("stimulus: TRP0 codeword at LLR %0d, not on a word boundary", model.cw_count[0]));
    end
    send_trp0(1, 1);
    wait_drained();
    check_status();
    clear_status();
    send_trp0(1, 127);
    wait_inputs_done();
    if (model.cw_count[0] != 0) begin
      fail($sformatf("stimulus: TRP0 codeword still open at LLR %0d", model.cw_count[0]));
    end
    send_trp0(0, 3);
    wait_drained();
    check_status();

    // TRP1 close as well, with an overlapped element
    config_write(REG_CTRL, 32'h3);
    model.send_random(200, 0, 64, 150, 0);
    model.send_class(CLASS_BOTH, 1, 64, 150);
    model.send_random(200, 1, 0, 272, 0);
    wait_drained();
    check_status();
  endtask

  // ===========================================================================
  // Test: random mix at small size
  // ===========================================================================

  task automatic random_config();
    int qm0;
    int qm1;
    qm0 = model.random_range(0, 3);
    qm1 = model.random_range(0, 3);
    config_write(REG_CTRL, model.chance(80) ? 32'h3 : model.random_range(0, 3));
    random_masks(model.random_range(0, 3));
    config_write(REG_CW0, (qm0 << 20) | model.legal_length(qm0, 64, 1500));
    config_write(REG_CW1, (qm1 << 20) | model.legal_length(qm1, 64, 1500));
  endtask

  task automatic test_random();
    int parity;
    model.extreme_pct = 4;
    setup_common();
    for (int t = 0; t < 2; t++) begin
      model.alloc_clear(t);
      model.alloc_range(t, 0, 272, model.random_range(30, 80));
    end
    model.load_bitmaps(0, 0, 0, 13);
    model.load_bitmaps(1, 0, 0, 13);
    wait_inputs_done();
    random_config();
    parity = 0;

    for (int step = 0; step < 40; step++) begin
      case (model.random_range(0, 11))
        0, 1, 2: begin
          for (int i = 0; i < model.random_range(100, 400); i++) begin
            if (model.chance(3)) begin
              model.send(model.illegal_sample(parity));
            end else begin
              model.send_at(parity, model.random_range(0, 13), model.random_range(0, 272), model.random_range(0, 11));
            end
            if (model.chance(5)) begin
              model.send_idle(model.random_range(1, 6));
            end
          end
        end
        3: begin
          wait_inputs_done();
          random_config();
        end
        4: begin
          model.load(model.random_range(0, 7), model.random_range(0, 136), model.random_weight_row());
          model.load_idle(model.random_range(0, 10));
          model.load(model.random_range(0, 3), model.random_range(0, 136), model.random_weight_row());
        end
        5: begin
          llr_duty[0] = model.chance(50) ? 100 : model.random_range(20, 90);
          llr_duty[1] = model.chance(50) ? 100 : model.random_range(20, 90);
        end
        6: parity = 1 - parity;
        7: begin
          case (model.random_range(0, 2))
            0: check_status();
            1: reg_write(REG_STATUS, model.random32());
            default: reg_check(MAPPED[model.random_range(0, MAPPED_COUNT - 1)]);
          endcase
        end
        8: begin
          model.alloc_range(model.random_range(0, 1), model.random_range(0, 200), model.random_range(200, 272), model.random_range(20, 90));
          model.load_bitmaps(model.random_range(0, 1), 0, model.random_range(0, 6), model.random_range(7, 13));
        end
        9: begin
          if (model.chance(35)) begin
            wait_inputs_done();
            wait_cycles(20);
            clk_reset(model.random_range(3, 12));
            llr_duty[0] = 100;
            llr_duty[1] = 100;
            random_config();
          end
        end
        10: begin
          if (model.chance(35)) begin
            access_across_cfg_reset(0, MAPPED[model.random_range(0, MAPPED_COUNT - 1)], 0, model.random_range(0, 3));
          end
        end
        default: begin
          model.send_idle(model.random_range(1, 40));
          llr_hold[model.random_range(0, 1)] = 1;
          wait_cycles(model.random_range(5, 120));
          llr_hold[0] = 0;
          llr_hold[1] = 0;
        end
      endcase
      wait_cycles(model.random_range(0, 200));
    end
    llr_duty[0] = 100;
    llr_duty[1] = 100;
    wait_drained();
    check_status();
    check_all_registers();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic initialize();
    edge_count              = 0;
    checks_armed            = 0;
    cfg_armed               = 0;
    cfg_edge_count          = 0;
    cfg_rst_before          = 0;
    cfg_reset_settled       = 0;
    cfg_reset_settled_time  = 0;
    link_reset_pending      = 0;
    link_check_armed        = 0;
    link_end_edge           = 0;
    clk_rst_before_cfg      = 0;
    clk_reset_start_edge    = 0;
    ack_low_since_clk_reset = 1;
    rst_stage1              = 1'b0;
    rst_stage2              = 1'b0;
    cfg_rst_stage1          = 1'b0;
    cfg_rst_stage2          = 1'b0;
    rst_before              = 0;
    reset_end_edge          = 0;
    smp_current             = '{iq: '0, sym: '0, sc: '0, idle: 0};
    smp_presented           = 0;
    smp_idle                = 0;
    smp_hold                = 0;
    tbl_current             = '{addr: '0, data: '0, idle: 0};
    tbl_presented           = 0;
    tbl_idle                = 0;
    tbl_pending             = 0;
    tbl_accept_edge         = 0;
    cfg_issued              = 0;
    cfg_done                = 0;
    cfg_last_read           = '0;
    cfg_access_reset        = 0;
    cfg_ack_before          = 1'b0;
    cfg_rdata_before        = '0;
    smp_ready_low_run       = 0;
    for (int t = 0; t < 2; t++) begin
      llr_hold[t]      = 0;
      llr_duty[t]      = 100;
      prev_valid[t]    = 1'b0;
      prev_ready[t]    = 1'b0;
      prev_data[t]     = '0;
      prev_last[t]     = 1'b0;
      outstanding[t]   = 0;
      drain_run[t]     = 0;
      drain_active[t]  = 0;
      ring_full_run[t] = 0;
      word_wait[t]     = 0;
    end

    // Port levels at time zero, both resets asserted
    clk        = 1'b0;
    cfg_clk    = 1'b0;
    rst_n      = 1'b0;
    cfg_rst_n  = 1'b0;
    smp_valid  = 1'b0;
    smp_iq     = '0;
    smp_sym    = '0;
    smp_sc     = '0;
    tbl_valid  = 1'b0;
    tbl_addr   = '0;
    tbl_data   = '0;
    llr0_ready = 1'b1;
    llr1_ready = 1'b1;
    cfg_req    = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
  endtask

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 0.889;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model = new(test_name, seed);
    initialize();
    watchdog_cycles = 250000;
    $display("sdm_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    start_clocks();

    case (test_name)
      "workload":  test_workload();
      "classes":   test_classes();
      "overlap":   test_overlap();
      "stall0":    test_stall(0);
      "stall1":    test_stall(1);
      "tables":    test_tables();
      "regs":      test_regs();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "illegal":   test_illegal();
      "random":    test_random();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    wait_cycles(40);
    if (model.expected_size(0) != 0 || model.expected_size(1) != 0) begin
      fail("words left over at the end");
    end
    $display("sdm_tb: %0d elements, %0d layer symbols, %0d and %0d words out, %0d and %0d at fixed latency",
             model.captures, model.layers, model.words_out[0], model.words_out[1], model.words_strict[0],
             model.words_strict[1]);
    $display("FIGURE cycles %0d", edge_count);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (clk === 1'b1);
    while (edge_count < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// cfg_bridge.sv  Register port crossing between cfg_clk and clk
// -----------------------------------------------------------------------------

module cfg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register port (cfg_clk)
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // Register file access (clk)
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // ---------------------------------------------------------------------------
  // cfg_clk side: reset and request register
  // ---------------------------------------------------------------------------

  logic       cfg_rst;
  logic       req_q;
  logic [1:0] idle_count;
  logic       link_clear;
  logic       ack_sync;
  logic       ack_edge;

  reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // The request crosses one cfg_clk period after address and data were
  // launched, so they have settled before the clk side can serve.
  //
  // A reset can make the block serve a request again after the requester has
  // seen its acknowledge and dropped it. A new request passes only once the
  // request register has been low for four edges and the acknowledge
  // synchronizer is clear. By then the clk side has dropped the old
  // acknowledge level, within four clk cycles, and none of it is in flight.
  assign link_clear = (idle_count == 2'd3) & ~ack_sync & ~ack_edge;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_q      <= 1'b0;
      idle_count <= 2'd3;
    end else begin
      req_q <= cfg_req & (req_q | link_clear);
      if (req_q) begin
        idle_count <= 2'd0;
      end else if (idle_count != 2'd3) begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // clk side: synchronizers
  // ---------------------------------------------------------------------------

  logic req_sync;
  logic cfg_reset_seen;
  logic confirm;
  logic confirm_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .clear (rst),
    .din   (req_q),
    .dout  (req_sync)
  );

  sync_2ff u_cfg_reset_seen_sync (
    .clk   (clk),
    .clear (rst),
    .din   (cfg_rst),
    .dout  (cfg_reset_seen)
  );

  sync_2ff u_confirm_sync (
    .clk   (clk),
    .clear (rst),
    .din   (confirm),
    .dout  (confirm_sync)
  );

  // ---------------------------------------------------------------------------
  // clk side: reset handshake
  // ---------------------------------------------------------------------------

  logic pending_flag;
  logic confirm_wait;

  // After a clk reset the pending flag stays up until the cfg_clk side has
  // confirmed, and no request is served until that confirmation has dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_flag <= 1'b1;
      confirm_wait <= 1'b0;
    end else if (pending_flag) begin
      if (confirm_sync) begin
        pending_flag <= 1'b0;
        confirm_wait <= 1'b1;
      end
    end else if (confirm_wait) begin
      if (~confirm_sync) begin
        confirm_wait <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // clk side: serve
  // ---------------------------------------------------------------------------

  logic        ack_level;
  logic        serve;
  logic        serve_read;
  logic [31:0] read_hold;
  logic        hold_gclk;

  assign serve = ~rst & req_sync & ~ack_level & ~cfg_reset_seen & ~pending_flag & ~confirm_wait;

  assign serve_read = serve & ~cfg_write;

  assign acc_valid = serve;
  assign acc_write = cfg_write;
  assign acc_addr  = cfg_addr;
  assign acc_wdata = cfg_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (serve) begin
      ack_level <= 1'b1;
    end else if (~req_sync) begin
      ack_level <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (serve_read),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (hold_gclk)
  );

  // The hold register keeps its value through a clk reset, so a capture on
  // the cfg_clk side never sees it change.
  always_ff @(posedge hold_gclk) begin
    if (serve_read) begin
      read_hold <= acc_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // cfg_clk side: confirmation
  // ---------------------------------------------------------------------------

  logic       pending_seen;
  logic [1:0] confirm_count;
  logic       link_hold;

  sync_2ff u_pending_sync (
    .clk   (cfg_clk),
    .clear (cfg_rst),
    .din   (pending_flag),
    .dout  (pending_seen)
  );

  // Confirmation is raised after the acknowledge synchronizer has been held
  // clear for two cycles.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      confirm_count <= 2'd0;
      confirm       <= 1'b0;
    end else if (pending_seen) begin
      if (confirm_count != 2'd2) begin
        confirm_count <= confirm_count + 2'd1;
      end
      confirm <= (confirm_count == 2'd2);
    end else begin
      confirm_count <= 2'd0;
      confirm       <= 1'b0;
    end
  end

  assign link_hold = pending_seen | confirm;

  // ---------------------------------------------------------------------------
  // cfg_clk side: acknowledge and read data
  // ---------------------------------------------------------------------------

  logic ack_clear;
  logic ack_shown;
  logic capture_load;
  logic capture_gclk;

  assign ack_clear = cfg_rst | link_hold;

  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .clear (ack_clear),
    .din   (ack_level),
    .dout  (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (ack_clear) begin
      ack_edge <= 1'b0;
    end else begin
      ack_edge <= ack_sync;
    end
  end

  assign capture_load = ack_sync & ~ack_edge;

  clock_gate u_capture_gate (
    .clk         (cfg_clk),
    .enable      (capture_load),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (capture_load) begin
      cfg_rdata <= read_hold;
    end
  end

  // cfg_ack rises only while the request register is high, and then stays
  // high until the acknowledge level falls.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack_shown <= 1'b0;
    end else begin
      ack_shown <= cfg_ack;
    end
  end

  assign cfg_ack = ack_edge & (req_q | ack_shown) & ~link_hold & ~cfg_rst;

endmodule

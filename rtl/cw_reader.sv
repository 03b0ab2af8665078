// -----------------------------------------------------------------------------
// cw_reader.sv  Codeword ring reader and output queue
// -----------------------------------------------------------------------------

module cw_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   comp_count,
  input  logic [63:0]  comp_data0,
  input  logic [63:0]  comp_data1,
  input  logic         comp_last0,
  input  logic         comp_last1,
  input  logic [1:0]   bank_busy,
  input  logic [9:0]   frontier,
  input  logic [63:0]  rd_data,
  input  logic         rd_last,
  output logic         rd_req,
  output logic [8:0]   rd_word,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [63:0]  llr_data,
  output logic         llr_last,
  output logic         hold_input
);

  // Ring space and drain hold thresholds
  localparam logic [9:0] SPACE_LIMIT = 10'd480;
  localparam logic [9:0] DRAIN_LIMIT = 10'd4;

  // ---------------------------------------------------------------------------
  // Pointers and queue control
  // ---------------------------------------------------------------------------

  logic         control_gclk;
  logic         queue_gclk;
  logic [9:0]   complete_pointer;
  logic [9:0]   read_pointer;
  logic         read_pending;
  logic [1:0]   queue_head;
  logic [2:0]   queue_count;
  logic [9:0]   backlog;
  logic         backlog_empty;
  logic         direct_first;
  logic         direct_second;
  logic         pop;
  logic         push_first;
  logic [2:0]   push_count;
  logic [1:0]   queue_tail;
  logic [1:0]   queue_tail_next;
  logic         active;

  assign backlog = complete_pointer - read_pointer;
  assign backlog_empty = (backlog == 10'd0);

  // Direct path from the merge stage
  // Queue room is taken from registers only, so a pop in this cycle does not
  // make room for a word arriving at the same edge.
  assign direct_first = (comp_count != 2'd0) & backlog_empty & ~read_pending & (queue_count != 3'd4);
  assign direct_second = comp_count[1] & direct_first & (queue_count <= 3'd2);

  // Backlog read from the ring when the writer leaves the bank free
  assign rd_word = read_pointer[8:0];
  assign rd_req = ~backlog_empty & ~bank_busy[read_pointer[0]] & ({1'b0, queue_count} + {3'd0, read_pending} <= 4'd3);

  assign pop = llr_valid & llr_ready;
  assign push_first = read_pending | direct_first;
  assign push_count = {2'd0, push_first} + {2'd0, direct_second};
  assign queue_tail = queue_head + queue_count[1:0];
  assign queue_tail_next = queue_tail + 2'd1;

  assign active = (comp_count != 2'd0) | read_pending | ~backlog_empty | (queue_count != 3'd0);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (rst) begin
      complete_pointer <= 10'd0;
      read_pointer <= 10'd0;
      read_pending <= 1'b0;
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      complete_pointer <= complete_pointer + {8'd0, comp_count};
      read_pointer <= read_pointer + {9'd0, direct_first} + {9'd0, direct_second} + {9'd0, rd_req};
      read_pending <= rd_req;
      queue_head <= queue_head + {1'b0, pop};
      queue_count <= queue_count + push_count - {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  logic [63:0]  first_data;
  logic         first_last;
  logic [63:0]  queue_data [4];
  logic [3:0]   queue_last;

  // A ring read in flight is always older than the words at the merge stage
  assign first_data = read_pending ? rd_data : comp_data0;
  assign first_last = read_pending ? rd_last : comp_last0;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push_first),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (queue_gclk)
  );

  always_ff @(posedge queue_gclk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (push_first & (queue_tail == entry[1:0])) begin
        queue_data[entry] <= first_data;
        queue_last[entry] <= first_last;
      end else if (direct_second & (queue_tail_next == entry[1:0])) begin
        queue_data[entry] <= comp_data1;
        queue_last[entry] <= comp_last1;
      end
    end
  end

  assign llr_valid = (queue_count != 3'd0) & ~rst;
  assign llr_data  = queue_data[queue_head];
  assign llr_last  = queue_last[queue_head] & llr_valid;

  // ---------------------------------------------------------------------------
  // Input hold
  // ---------------------------------------------------------------------------

  logic [9:0]   ring_used;
  logic         space_low;
  logic         drain_hold;
  logic         drain_next;

  // Hold below 32 free words. The open word at the frontier is counted as
  // used, so the limit is 480 words behind it.
  assign ring_used = frontier - read_pointer;
  assign space_low = (ring_used >= SPACE_LIMIT);
  assign drain_next = ((backlog >= DRAIN_LIMIT) & llr_ready) | (drain_hold & ~backlog_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_hold <= 1'b0;
      hold_input <= 1'b0;
    end else begin
      drain_hold <= drain_next;
      hold_input <= space_low | drain_next;
    end
  end

endmodule

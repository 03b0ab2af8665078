// -----------------------------------------------------------------------------
// detector.sv  Complex multiply lanes, lane sum and rounding
// -----------------------------------------------------------------------------

module detector (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        lay_valid,
  input  logic        lay_trp,
  input  logic [1:0]  lay_qm,
  input  logic        lay_cw_first,
  input  logic        lay_cw_last,
  input  logic        lay_cw_close,
  input  logic [95:0] lay_iq,

  // Each clone feeds only its own lane pair, so half of each row is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0] w_row_a,
  input  logic [79:0] w_row_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] w_scale_a,
  input  logic [11:0] w_scale_b,

  output logic        det_valid,
  output logic        det_trp,
  output logic [1:0]  det_qm,
  output logic        det_cw_first,
  output logic        det_cw_last,
  output logic        det_cw_close,
  output logic [15:0] det_yr,
  output logic [15:0] det_yi,
  output logic [11:0] det_scale_a,
  output logic [11:0] det_scale_b
);

  // ---------------------------------------------------------------------------
  // Input register (edge 3)
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_trp;
  logic [1:0]  in_qm;
  logic        in_cw_first;
  logic        in_cw_last;
  logic        in_cw_close;
  logic [95:0] in_iq_a;
  logic [95:0] in_iq_b;
  logic        in_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lay_valid;
    end
  end

  // Samples are not loaded for empty slots, which also holds the multiplier inputs still.
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (lay_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (in_gclk)
  );

  // Two sample copies keep each bit at one multiplier per weight component.
  always_ff @(posedge in_gclk) begin
    in_trp      <= lay_trp;
    in_qm       <= lay_qm;
    in_cw_first <= lay_cw_first;
    in_cw_last  <= lay_cw_last;
    in_cw_close <= lay_cw_close;
    in_iq_a     <= lay_iq;
    in_iq_b     <= lay_iq;
  end

  // ---------------------------------------------------------------------------
  // A1: real products (edge 4)
  // ---------------------------------------------------------------------------

  // The lane count was fixed at trial synthesis. Four lanes, the largest
  // accepted count, keep the block far under its size estimate.
  localparam int LANES = 4;

  logic               a1_valid;
  logic               a1_trp;
  logic [1:0]         a1_qm;
  logic               a1_cw_first;
  logic               a1_cw_last;
  logic               a1_cw_close;
  logic [11:0]        a1_scale_a;
  logic [11:0]        a1_scale_b;
  logic signed [21:0] a1_rr [LANES];
  logic signed [21:0] a1_ii [LANES];
  logic signed [21:0] a1_ri [LANES];
  logic signed [21:0] a1_ir [LANES];
  logic               a1_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= in_valid;
    end
  end

  clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (a1_gclk)
  );

  always_ff @(posedge a1_gclk) begin
    a1_trp      <= in_trp;
    a1_qm       <= in_qm;
    a1_cw_first <= in_cw_first;
    a1_cw_last  <= in_cw_last;
    a1_cw_close <= in_cw_close;
    a1_scale_a  <= w_scale_a;
    a1_scale_b  <= w_scale_b;
  end

  // Lane weights from the row clone of their lane pair
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        [19:0] weight;
    logic signed [9:0]  weight_re;
    logic signed [9:0]  weight_im;
    logic signed [11:0] sample_re_a;
    logic signed [11:0] sample_im_a;
    logic signed [11:0] sample_re_b;
    logic signed [11:0] sample_im_b;

    if (lane < LANES / 2) begin : g_clone_a
      assign weight = w_row_a[20*lane +: 20];
    end else begin : g_clone_b
      assign weight = w_row_b[20*lane +: 20];
    end

    assign weight_re   = weight[9:0];
    assign weight_im   = weight[19:10];
    assign sample_re_a = in_iq_a[24*lane +: 12];
    assign sample_im_a = in_iq_a[24*lane+12 +: 12];
    assign sample_re_b = in_iq_b[24*lane +: 12];
    assign sample_im_b = in_iq_b[24*lane+12 +: 12];

    always_ff @(posedge a1_gclk) begin
      a1_rr[lane] <= 22'(weight_re) * 22'(sample_re_a);
      a1_ri[lane] <= 22'(weight_re) * 22'(sample_im_a);
      a1_ii[lane] <= 22'(weight_im) * 22'(sample_im_b);
      a1_ir[lane] <= 22'(weight_im) * 22'(sample_re_b);
    end
  end

  // ---------------------------------------------------------------------------
  // A2: complex sums, lane sum, round and saturate (edge 5)
  // ---------------------------------------------------------------------------

  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [18:0] shift_re;
  logic signed [18:0] shift_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic               a2_gclk;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_re = sum_re + 25'(a1_rr[lane]) - 25'(a1_ii[lane]);
      sum_im = sum_im + 25'(a1_ri[lane]) + 25'(a1_ir[lane]);
    end
  end

  assign shift_re = 19'((26'(sum_re) + 26'sd64) >>> 7);
  assign shift_im = 19'((26'(sum_im) + 26'sd64) >>> 7);

  always_comb begin
    if (shift_re > 19'sd32767) begin
      y_re = 16'sh7fff;
    end else if (shift_re < -19'sd32768) begin
      y_re = 16'sh8000;
    end else begin
      y_re = shift_re[15:0];
    end
  end

  always_comb begin
    if (shift_im > 19'sd32767) begin
      y_im = 16'sh7fff;
    end else if (shift_im < -19'sd32768) begin
      y_im = 16'sh8000;
    end else begin
      y_im = shift_im[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= a1_valid;
    end
  end

  clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a1_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (a2_gclk)
  );

  always_ff @(posedge a2_gclk) begin
    det_trp      <= a1_trp;
    det_qm       <= a1_qm;
    det_cw_first <= a1_cw_first;
    det_cw_last  <= a1_cw_last;
    det_cw_close <= a1_cw_close;
    det_scale_a  <= a1_scale_a;
    det_scale_b  <= a1_scale_b;
    det_yr       <= y_re;
    det_yi       <= y_im;
  end

endmodule

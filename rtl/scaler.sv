// -----------------------------------------------------------------------------
// scaler.sv  Scale product with rounding and saturation
// -----------------------------------------------------------------------------

module scaler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        det_valid,
  input  logic        det_trp,
  input  logic [1:0]  det_qm,
  input  logic        det_cw_first,
  input  logic        det_cw_last,
  input  logic        det_cw_close,
  input  logic [15:0] det_yr,
  input  logic [15:0] det_yi,
  input  logic [11:0] det_scale_a,
  input  logic [11:0] det_scale_b,

  output logic        sc_valid,
  output logic        sc_trp,
  output logic [1:0]  sc_qm,
  output logic        sc_cw_first,
  output logic        sc_cw_last,
  output logic        sc_cw_close,
  output logic [11:0] sc_zr,
  output logic [11:0] sc_zi
);

  // ---------------------------------------------------------------------------
  // Scale product and rounding
  // ---------------------------------------------------------------------------

  logic signed [12:0] scale_re;
  logic signed [12:0] scale_im;
  logic signed [27:0] product_re;
  logic signed [27:0] product_im;
  logic signed [17:0] shift_re;
  logic signed [17:0] shift_im;
  logic signed [11:0] z_re;
  logic signed [11:0] z_im;
  logic               gclk;

  assign scale_re   = {1'b0, det_scale_a};
  assign scale_im   = {1'b0, det_scale_b};
  assign product_re = 28'($signed(det_yr)) * 28'(scale_re);
  assign product_im = 28'($signed(det_yi)) * 28'(scale_im);
  assign shift_re   = 18'((product_re + 28'sd512) >>> 10);
  assign shift_im   = 18'((product_im + 28'sd512) >>> 10);

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  always_comb begin
    if (shift_re > 18'sd2047) begin
      z_re = 12'sh7ff;
    end else if (shift_re < -18'sd2048) begin
      z_re = 12'sh800;
    end else begin
      z_re = shift_re[11:0];
    end
  end

  always_comb begin
    if (shift_im > 18'sd2047) begin
      z_im = 12'sh7ff;
    end else if (shift_im < -18'sd2048) begin
      z_im = 12'sh800;
    end else begin
      z_im = shift_im[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // A3 register (edge 6)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sc_valid <= 1'b0;
    end else begin
      sc_valid <= det_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (det_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    sc_trp      <= det_trp;
    sc_qm       <= det_qm;
    sc_cw_first <= det_cw_first;
    sc_cw_last  <= det_cw_last;
    sc_cw_close <= det_cw_close;
    sc_zr       <= z_re;
    sc_zi       <= z_im;
  end

endmodule

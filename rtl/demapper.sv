// -----------------------------------------------------------------------------
// demapper.sv  Max-log Gray soft demapper
// -----------------------------------------------------------------------------

module demapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        sc_valid,
  input  logic        sc_trp,
  input  logic [1:0]  sc_qm,
  input  logic        sc_cw_first,
  input  logic        sc_cw_last,
  input  logic        sc_cw_close,
  input  logic [11:0] sc_zr,
  input  logic [11:0] sc_zi,

  output logic        dm_valid,
  output logic        dm_trp,
  output logic [1:0]  dm_qm,
  output logic        dm_cw_first,
  output logic        dm_cw_last,
  output logic        dm_cw_close,
  output logic [47:0] dm_llr
);

  localparam logic [1:0] QAM16 = 2'd1;
  localparam logic [1:0] QAM64 = 2'd2;

  // Rounding and clip of one bit metric
  function automatic logic [5:0] clip_llr(input logic signed [13:0] metric_in);
    logic signed [9:0] scaled;
    scaled = 10'((metric_in + 14'sd8) >>> 4);
    if (scaled > 10'sd31) begin
      return 6'sd31;
    end else if (scaled < -10'sd31) begin
      return -6'sd31;
    end else begin
      return scaled[5:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Piecewise-linear bit metrics
  // ---------------------------------------------------------------------------

  logic signed [13:0] peak_outer;
  logic signed [13:0] peak_inner;
  logic signed [13:0] centre_inner;
  logic signed [11:0] component [2];
  logic        [11:0] pair_llr [4];

  // Fold constants by modulation, the default branch serving 256QAM (QPSK reads none)
  always_comb begin
    case (sc_qm)
      QAM16: begin
        peak_outer   = 14'sd128;
        peak_inner   = 14'sd128;
        centre_inner = 14'sd256;
      end
      QAM64: begin
        peak_outer   = 14'sd256;
        peak_inner   = 14'sd128;
        centre_inner = 14'sd256;
      end
      default: begin
        peak_outer   = 14'sd512;
        peak_inner   = 14'sd256;
        centre_inner = 14'sd512;
      end
    endcase
  end

  assign component[0] = sc_zr;
  assign component[1] = sc_zi;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [13:0] value;
    logic signed [13:0] magnitude;
    logic signed [13:0] fold_inner;
    logic signed [13:0] fold_innermost;
    logic signed [13:0] metric [4];

    assign value          = 14'(component[part]);
    assign magnitude      = value < 0 ? -value : value;
    assign fold_inner     = magnitude < centre_inner ? centre_inner - magnitude : magnitude - centre_inner;
    assign fold_innermost = fold_inner < 14'sd256 ? 14'sd256 - fold_inner : fold_inner - 14'sd256;

    assign metric[0] = value;
    assign metric[1] = peak_outer - magnitude;
    assign metric[2] = peak_inner - fold_inner;
    assign metric[3] = 14'sd128 - fold_innermost;

    for (genvar index = 0; index < 4; index++) begin : g_index
      assign pair_llr[index][6*part +: 6] = clip_llr(metric[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // LLR packing with pairs beyond the modulation order cleared
  // ---------------------------------------------------------------------------

  logic [47:0] llr;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (index <= int'(sc_qm)) begin
        llr[12*index +: 12] = pair_llr[index];
      end else begin
        llr[12*index +: 12] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // A4 register (edge 7)
  // ---------------------------------------------------------------------------

  logic gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= sc_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (sc_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    dm_trp      <= sc_trp;
    dm_qm       <= sc_qm;
    dm_cw_first <= sc_cw_first;
    dm_cw_last  <= sc_cw_last;
    dm_cw_close <= sc_cw_close;
    dm_llr      <= llr;
  end

endmodule

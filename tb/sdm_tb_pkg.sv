// -----------------------------------------------------------------------------
// sdm_tb_pkg.sv  Testbench types and reference arithmetic
// -----------------------------------------------------------------------------

package sdm_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register numbers
  // ---------------------------------------------------------------------------

  localparam logic [7:0] REG_CTRL   = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CSI0   = 8'h02;
  localparam logic [7:0] REG_CSI1   = 8'h03;
  localparam logic [7:0] REG_CW0    = 8'h10;
  localparam logic [7:0] REG_DMRS0  = 8'h11;
  localparam logic [7:0] REG_PTRS0  = 8'h12;
  localparam logic [7:0] REG_CW1    = 8'h18;
  localparam logic [7:0] REG_DMRS1  = 8'h19;
  localparam logic [7:0] REG_PTRS1  = 8'h1A;

  localparam logic [31:0] MASK_CTRL   = 32'h0000_0003;
  localparam logic [31:0] MASK_STATUS = 32'h0000_003F;
  localparam logic [31:0] MASK_CSI    = 32'h0FFF_FFFF;
  localparam logic [31:0] MASK_CW     = 32'h0037_FFFF;
  localparam logic [31:0] MASK_DMRS   = 32'h0FFF_3FFF;
  localparam logic [31:0] MASK_PTRS   = 32'h073F_3FFF;
  localparam logic [31:0] RESET_CW    = 32'h0000_0040;

  // STATUS bits
  localparam int ST_TAG_RANGE   = 0;
  localparam int ST_TABLE_RANGE = 1;
  localparam int ST_CW_REJECT0  = 2;
  localparam int ST_CW_CLOSED0  = 4;

  // Element classes
  localparam int CLASS_NONE    = 0;
  localparam int CLASS_SINGLE0 = 1;
  localparam int CLASS_SINGLE1 = 2;
  localparam int CLASS_BOTH    = 3;

  // Mask reasons of one TRP: bits 0 to 3 mask (DMRS, PTRS, CSI0, CSI1), and
  // bits 4 and 5 mark a CSI hit that the pattern's exempt field lifts.
  localparam int REASON_MASKS   = 32'h0F;
  localparam int REASON_EXEMPT0 = 32'h10;
  localparam int REASON_EXEMPT1 = 32'h20;

  // ---------------------------------------------------------------------------
  // Transaction types
  // ---------------------------------------------------------------------------

  // An entry with idle > 0 stands for that many cycles without a transfer.
  typedef struct {
    logic [95:0] iq;
    logic [4:0]  sym;
    logic [12:0] sc;
    int          idle;
  } sample_t;

  typedef struct {
    logic [10:0]  addr;
    logic [127:0] data;
    int           idle;
  } load_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    longint      write_edge;
    longint      capture_edge;
    int          codeword;
    int          index;
    int          place;
  } word_t;

  typedef struct {
    longint earliest;
    longint latest;
  } window_t;

  // ---------------------------------------------------------------------------
  // Field functions
  // ---------------------------------------------------------------------------

  function automatic longint signed_field(logic [31:0] value, int width);
    longint result;
    result = longint'(value & ((32'd1 << width) - 1));
    if (result >= (64'sd1 <<< (width - 1))) begin
      result = result - (64'sd1 <<< width);
    end
    return result;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int qm_of(logic [1:0] code);
    return 2 * (int'(code) + 1);
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] number);
    case (number)
      REG_CTRL:             return MASK_CTRL;
      REG_STATUS:           return MASK_STATUS;
      REG_CSI0, REG_CSI1:   return MASK_CSI;
      REG_CW0, REG_CW1:     return MASK_CW;
      REG_DMRS0, REG_DMRS1: return MASK_DMRS;
      REG_PTRS0, REG_PTRS1: return MASK_PTRS;
      default:              return 32'h0;
    endcase
  endfunction

  function automatic bit cw_pair_legal(logic [31:0] value);
    int length;
    int qm;
    length = int'(value[18:0]);
    qm     = qm_of(value[21:20]);
    return (length >= 64) && (length % qm == 0);
  endfunction

  function automatic bit tag_in_range(logic [4:0] sym, logic [12:0] sc);
    return (sc[12:4] <= 272) && (sc[3:0] <= 11) && (sym[3:0] <= 13);
  endfunction

  // Bitmap row {slot parity, symbol, RB / 64}
  function automatic int bitmap_row(logic [4:0] sym, logic [12:0] sc);
    return int'({sym[4], sym[3:0], sc[12:10]});
  endfunction

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------

  // Max-log soft bit of level i for one component at modulation order qm
  function automatic longint soft_bit(longint x, int level, int qm);
    longint ax;
    ax = magnitude(x);
    if (level == 0) begin
      return x;
    end
    case (qm)
      4: return 128 - ax;
      6: begin
        if (level == 1) begin
          return 256 - ax;
        end
        return 128 - magnitude(ax - 256);
      end
      default: begin
        if (level == 1) begin
          return 512 - ax;
        end
        if (level == 2) begin
          return 256 - magnitude(ax - 512);
        end
        return 128 - magnitude(magnitude(ax - 512) - 256);
      end
    endcase
  endfunction

  function automatic logic [5:0] llr_of(longint metric);
    longint value;
    value = clamp((metric + 8) >>> 4, -31, 31);
    return value[5:0];
  endfunction

  // Scaled symbol of one layer: z = {zi, zr}
  function automatic void layer_symbol(input logic [95:0] iq, input logic [127:0] row,
                                       output longint zr, output longint zi);
    longint sum_r;
    longint sum_i;
    longint wr;
    longint wi;
    longint xr;
    longint xi;
    longint yr;
    longint yi;
    longint scale;
    sum_r = 0;
    sum_i = 0;
    for (int a = 0; a < 4; a++) begin
      wr    = signed_field(32'(row[20*a +: 10]), 10);
      wi    = signed_field(32'(row[20*a+10 +: 10]), 10);
      xr    = signed_field(32'(iq[24*a +: 12]), 12);
      xi    = signed_field(32'(iq[24*a+12 +: 12]), 12);
      sum_r = sum_r + (wr * xr - wi * xi);
      sum_i = sum_i + (wr * xi + wi * xr);
    end
    yr    = clamp((sum_r + 64) >>> 7, -32768, 32767);
    yi    = clamp((sum_i + 64) >>> 7, -32768, 32767);
    scale = longint'(row[91:80]);
    zr    = clamp((yr * scale + 512) >>> 10, -2048, 2047);
    zi    = clamp((yi * scale + 512) >>> 10, -2048, 2047);
  endfunction

  // The Qm LLRs of one layer symbol, LLR k in bits [6k+5:6k]
  function automatic logic [47:0] layer_llrs(logic [95:0] iq, logic [127:0] row, int qm);
    logic [47:0] llrs;
    longint      zr;
    longint      zi;
    layer_symbol(iq, row, zr, zi);
    llrs = '0;
    for (int level = 0; level < qm / 2; level++) begin
      llrs[12*level +: 6]     = llr_of(soft_bit(zr, level, qm));
      llrs[12*level + 6 +: 6] = llr_of(soft_bit(zi, level, qm));
    end
    return llrs;
  endfunction

endpackage

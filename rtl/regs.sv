// -----------------------------------------------------------------------------
// regs.sv  Configuration and status registers
// -----------------------------------------------------------------------------

module regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Access from the register port crossing
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  // Bits 31 to 28 are reserved in every register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] acc_rdata,

  // Sticky events
  input  logic        err_tag_range,
  input  logic        err_table_range,
  input  logic [1:0]  err_cw_closed,

  // Configuration
  output logic [1:0]  trp_enable,
  output logic [13:0] csi_sym0,
  output logic [11:0] csi_re0,
  output logic [13:0] csi_sym1,
  output logic [11:0] csi_re1,
  output logic [1:0]  csi_exempt0,
  output logic [1:0]  csi_exempt1,
  output logic [18:0] cw_length0,
  output logic [1:0]  cw_qm0,
  output logic [18:0] cw_length1,
  output logic [1:0]  cw_qm1,
  output logic [13:0] dmrs_sym0,
  output logic [11:0] dmrs_re0,
  output logic [13:0] dmrs_sym1,
  output logic [11:0] dmrs_re1,
  output logic [13:0] ptrs_sym0,
  output logic [3:0]  ptrs_re0,
  output logic [1:0]  ptrs_period0,
  output logic [2:0]  ptrs_offset0,
  output logic [13:0] ptrs_sym1,
  output logic [3:0]  ptrs_re1,
  output logic [1:0]  ptrs_period1,
  output logic [2:0]  ptrs_offset1
);

  // ---------------------------------------------------------------------------
  // Register numbers
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_CSI0    = 8'h02;
  localparam logic [7:0] ADDR_CSI1    = 8'h03;
  localparam logic [7:0] ADDR_CW_CFG0 = 8'h10;
  localparam logic [7:0] ADDR_DMRS0   = 8'h11;
  localparam logic [7:0] ADDR_PTRS0   = 8'h12;
  localparam logic [7:0] ADDR_CW_CFG1 = 8'h18;
  localparam logic [7:0] ADDR_DMRS1   = 8'h19;
  localparam logic [7:0] ADDR_PTRS1   = 8'h1A;

  // ---------------------------------------------------------------------------
  // Codeword configuration check
  // ---------------------------------------------------------------------------

  logic        write_strobe;
  logic [18:0] new_length;
  logic [1:0]  new_qm;
  logic [4:0]  digit_sum;
  logic        length_fits;
  logic        cw_config_ok;
  logic [1:0]  cw_write;
  logic [1:0]  cw_reject;

  assign write_strobe = acc_valid & acc_write;
  assign new_length   = acc_wdata[18:0];
  assign new_qm       = acc_wdata[21:20];

  // Residue modulo 3 from the sum of the base-4 digits
  always_comb begin
    digit_sum = 5'd0;
    for (int digit = 0; digit < 9; digit++) begin
      digit_sum = digit_sum + {3'd0, new_length[2 * digit +: 2]};
    end
    digit_sum = digit_sum + {4'd0, new_length[18]};
  end

  always_comb begin
    case (new_qm)
      2'd0:    length_fits = (new_length[0] == 1'b0);
      2'd1:    length_fits = (new_length[1:0] == 2'b00);
      2'd2:    length_fits = (new_length[0] == 1'b0) & ((digit_sum % 5'd3) == 5'd0);
      default: length_fits = (new_length[2:0] == 3'b000);
    endcase
  end

  assign cw_config_ok = (new_length >= 19'd64) & length_fits;

  assign cw_write[0]  = write_strobe & (acc_addr == ADDR_CW_CFG0);
  assign cw_write[1]  = write_strobe & (acc_addr == ADDR_CW_CFG1);
  assign cw_reject[0] = cw_write[0] & ~cw_config_ok;
  assign cw_reject[1] = cw_write[1] & ~cw_config_ok;

  // ---------------------------------------------------------------------------
  // Register file (clock gated by the write strobe)
  // ---------------------------------------------------------------------------

  logic file_gclk;

  clock_gate u_file_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (file_gclk)
  );

  always_ff @(posedge file_gclk) begin
    if (rst) begin
      trp_enable   <= 2'b00;
      csi_sym0     <= 14'd0;
      csi_re0      <= 12'd0;
      csi_sym1     <= 14'd0;
      csi_re1      <= 12'd0;
      csi_exempt0  <= 2'd0;
      csi_exempt1  <= 2'd0;
      cw_length0   <= 19'd64;
      cw_qm0       <= 2'd0;
      cw_length1   <= 19'd64;
      cw_qm1       <= 2'd0;
      dmrs_sym0    <= 14'd0;
      dmrs_re0     <= 12'd0;
      dmrs_sym1    <= 14'd0;
      dmrs_re1     <= 12'd0;
      ptrs_sym0    <= 14'd0;
      ptrs_re0     <= 4'd0;
      ptrs_period0 <= 2'd0;
      ptrs_offset0 <= 3'd0;
      ptrs_sym1    <= 14'd0;
      ptrs_re1     <= 4'd0;
      ptrs_period1 <= 2'd0;
      ptrs_offset1 <= 3'd0;
    end else if (write_strobe) begin
      case (acc_addr)
        ADDR_CTRL: begin
          trp_enable <= acc_wdata[1:0];
        end
        ADDR_CSI0: begin
          csi_sym0    <= acc_wdata[13:0];
          csi_exempt0 <= acc_wdata[15:14];
          csi_re0     <= acc_wdata[27:16];
        end
        ADDR_CSI1: begin
          csi_sym1    <= acc_wdata[13:0];
          csi_exempt1 <= acc_wdata[15:14];
          csi_re1     <= acc_wdata[27:16];
        end
        ADDR_CW_CFG0: begin
          if (cw_config_ok) begin
            cw_length0 <= new_length;
            cw_qm0     <= new_qm;
          end
        end
        ADDR_CW_CFG1: begin
          if (cw_config_ok) begin
            cw_length1 <= new_length;
            cw_qm1     <= new_qm;
          end
        end
        ADDR_DMRS0: begin
          dmrs_sym0 <= acc_wdata[13:0];
          dmrs_re0  <= acc_wdata[27:16];
        end
        ADDR_DMRS1: begin
          dmrs_sym1 <= acc_wdata[13:0];
          dmrs_re1  <= acc_wdata[27:16];
        end
        ADDR_PTRS0: begin
          ptrs_sym0    <= acc_wdata[13:0];
          ptrs_re0     <= acc_wdata[19:16];
          ptrs_period0 <= acc_wdata[21:20];
          ptrs_offset0 <= acc_wdata[26:24];
        end
        ADDR_PTRS1: begin
          ptrs_sym1    <= acc_wdata[13:0];
          ptrs_re1     <= acc_wdata[19:16];
          ptrs_period1 <= acc_wdata[21:20];
          ptrs_offset1 <= acc_wdata[26:24];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status
  // ---------------------------------------------------------------------------

  logic [5:0] status;
  logic [5:0] status_set;
  logic [5:0] status_clear;
  logic       status_event;
  logic       status_gclk;

  assign status_set   = {err_cw_closed, cw_reject, err_table_range, err_tag_range};
  assign status_clear = (write_strobe & (acc_addr == ADDR_STATUS)) ? acc_wdata[5:0] : 6'd0;
  assign status_event = write_strobe | (|status_set);

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_event),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (status_gclk)
  );

  // A bit set by an event in the cycle of its clearing write stays set.
  always_ff @(posedge status_gclk) begin
    if (rst) begin
      status <= 6'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  always_comb begin
    case (acc_addr)
      ADDR_CTRL:    acc_rdata = {30'd0, trp_enable};
      ADDR_STATUS:  acc_rdata = {26'd0, status};
      ADDR_CSI0:    acc_rdata = {4'd0, csi_re0, csi_exempt0, csi_sym0};
      ADDR_CSI1:    acc_rdata = {4'd0, csi_re1, csi_exempt1, csi_sym1};
      ADDR_CW_CFG0: acc_rdata = {10'd0, cw_qm0, 1'b0, cw_length0};
      ADDR_CW_CFG1: acc_rdata = {10'd0, cw_qm1, 1'b0, cw_length1};
      ADDR_DMRS0:   acc_rdata = {4'd0, dmrs_re0, 2'd0, dmrs_sym0};
      ADDR_DMRS1:   acc_rdata = {4'd0, dmrs_re1, 2'd0, dmrs_sym1};
      ADDR_PTRS0:   acc_rdata = {5'd0, ptrs_offset0, 2'd0, ptrs_period0, ptrs_re0, 2'd0, ptrs_sym0};
      ADDR_PTRS1:   acc_rdata = {5'd0, ptrs_offset1, 2'd0, ptrs_period1, ptrs_re1, 2'd0, ptrs_sym1};
      default:      acc_rdata = 32'd0;
    endcase
  end

endmodule

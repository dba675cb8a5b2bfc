// ============================================================================
// ecp5_block_models.v  DP16KD and MULT18X18D models for netlist runs
// ============================================================================

// The Yosys ECP5 cell library declares both cells as black boxes. These
// models cover only the settings that synth_ecp5 writes (no output
// registers, no cascade, no chip select decode, no clock inversion) and stop
// the simulation on any other setting instead of guessing.

`timescale 1ps/1ps

// ============================================================================
// DP16KD
// ============================================================================

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
  input  DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
  output DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
  input  DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
  output DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                     DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                     DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  reg  [17:0] doa, dob;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
          DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
          DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // 1,024 words of 18 bits, as the INITVAL layout orders them
  reg [17:0] mem [0:1023];

  localparam PDP = (DATA_WIDTH_A == 36);

  // ==========================================================================
  // Settings check and initial contents
  // ==========================================================================

  function [319:0] initval(input integer i);
    case (i)
      0: initval = INITVAL_00;  1: initval = INITVAL_01;  2: initval = INITVAL_02;  3: initval = INITVAL_03;
      4: initval = INITVAL_04;  5: initval = INITVAL_05;  6: initval = INITVAL_06;  7: initval = INITVAL_07;
      8: initval = INITVAL_08;  9: initval = INITVAL_09;  10: initval = INITVAL_0A; 11: initval = INITVAL_0B;
      12: initval = INITVAL_0C; 13: initval = INITVAL_0D; 14: initval = INITVAL_0E; 15: initval = INITVAL_0F;
      16: initval = INITVAL_10; 17: initval = INITVAL_11; 18: initval = INITVAL_12; 19: initval = INITVAL_13;
      20: initval = INITVAL_14; 21: initval = INITVAL_15; 22: initval = INITVAL_16; 23: initval = INITVAL_17;
      24: initval = INITVAL_18; 25: initval = INITVAL_19; 26: initval = INITVAL_1A; 27: initval = INITVAL_1B;
      28: initval = INITVAL_1C; 29: initval = INITVAL_1D; 30: initval = INITVAL_1E; 31: initval = INITVAL_1F;
      32: initval = INITVAL_20; 33: initval = INITVAL_21; 34: initval = INITVAL_22; 35: initval = INITVAL_23;
      36: initval = INITVAL_24; 37: initval = INITVAL_25; 38: initval = INITVAL_26; 39: initval = INITVAL_27;
      40: initval = INITVAL_28; 41: initval = INITVAL_29; 42: initval = INITVAL_2A; 43: initval = INITVAL_2B;
      44: initval = INITVAL_2C; 45: initval = INITVAL_2D; 46: initval = INITVAL_2E; 47: initval = INITVAL_2F;
      48: initval = INITVAL_30; 49: initval = INITVAL_31; 50: initval = INITVAL_32; 51: initval = INITVAL_33;
      52: initval = INITVAL_34; 53: initval = INITVAL_35; 54: initval = INITVAL_36; 55: initval = INITVAL_37;
      56: initval = INITVAL_38; 57: initval = INITVAL_39; 58: initval = INITVAL_3A; 59: initval = INITVAL_3B;
      60: initval = INITVAL_3C; 61: initval = INITVAL_3D; 62: initval = INITVAL_3E; default: initval = INITVAL_3F;
    endcase
  endfunction

  integer i, j;
  reg [319:0] slice;

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        (PDP && DATA_WIDTH_B != 36 && DATA_WIDTH_B != 18) ||
        (!PDP && DATA_WIDTH_A != DATA_WIDTH_B)) begin
      $display("DP16KD %m: setting outside the model (widths %0d/%0d, REGMODE %s/%s)",
               DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B);
      $fatal(1);
    end
    for (i = 0; i < 64; i = i + 1) begin
      slice = initval(i);
      for (j = 0; j < 16; j = j + 1) mem[i * 16 + j] = slice[j * 20 +: 18];
    end
    doa = 18'h0;
    dob = 18'h0;
  end

  // ==========================================================================
  // Narrow words
  // ==========================================================================

  // Data bit k of the 16,384 data bits sits in word k / 16, skipping the
  // parity bits 8 and 17
  function integer data_position(input integer k);
    data_position = (k % 16 < 8) ? (k % 16) : (k % 16 + 1);
  endfunction

  task read_narrow(input integer width, input [13:0] ad, output [17:0] q);
    integer b, k, w;
    begin
      q = 18'h0;
      case (width)
        18: q = mem[ad[13:4]];
        9:  begin
              w = mem[ad[13:4]];
              q[8:0] = ad[3] ? mem[ad[13:4]][17:9] : mem[ad[13:4]][8:0];
            end
        default: begin
          for (b = 0; b < width; b = b + 1) begin
            k = ad * width + b;
            q[b] = mem[k / 16][data_position(k)];
          end
        end
      endcase
    end
  endtask

  task write_narrow(input integer width, input [13:0] ad, input [17:0] d);
    integer b, k;
    begin
      case (width)
        18: begin
              if (ad[0]) mem[ad[13:4]][8:0]  = d[8:0];
              if (ad[1]) mem[ad[13:4]][17:9] = d[17:9];
            end
        9:  if (ad[3]) mem[ad[13:4]][17:9] = d[8:0];
            else       mem[ad[13:4]][8:0]  = d[8:0];
        default:
          for (b = 0; b < width; b = b + 1) begin
            k = ad * width + b;
            mem[k / 16][data_position(k)] = d[b];
          end
      endcase
    end
  endtask

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg [17:0] old_a, old_b;

  // Narrow widths address with the low bits of AD, 18 with AD[13:4]
  function [13:0] narrow_address(input integer width, input [13:0] ad);
    case (width)
      1:  narrow_address = ad;
      2:  narrow_address = {1'b0, ad[13:1]};
      4:  narrow_address = {2'b0, ad[13:2]};
      default: narrow_address = ad;
    endcase
  endfunction

  // Resets behave as the memory mapping of synth_ecp5 assumes. A synchronous
  // reset acts whether or not CE is high and blocks the write of its port.
  // An asynchronous reset holds the output at zero for as long as it is high.
  // A pseudo dual-port read drives both halves from port B, so RSTB clears
  // both.
  wire reset_a_sync  = RSTA && RESETMODE == "SYNC";
  wire reset_b_sync  = RSTB && RESETMODE == "SYNC";
  wire reset_a_async = RSTA && RESETMODE == "ASYNC";
  wire reset_b_async = RSTB && RESETMODE == "ASYNC";

  reg [17:0] new_a, new_b;

  always @(posedge CLKA) begin
    if (PDP) begin
      // Write port of the pseudo dual-port mode, AD[3:0] enable the 9-bit bytes
      if (CEA) begin
        if (ada[0]) mem[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
        if (ada[1]) mem[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
        if (ada[2]) mem[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
        if (ada[3]) mem[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
      end
    end else if (reset_a_sync)
      doa <= 18'h0;
    else if (CEA) begin
      read_narrow(DATA_WIDTH_A, narrow_address(DATA_WIDTH_A, ada), old_a);
      new_a = doa;
      if (!WEA)
        new_a = old_a;
      else begin
        write_narrow(DATA_WIDTH_A, narrow_address(DATA_WIDTH_A, ada), dia);
        if (WRITEMODE_A == "WRITETHROUGH") read_narrow(DATA_WIDTH_A, narrow_address(DATA_WIDTH_A, ada), new_a);
        else if (WRITEMODE_A == "READBEFOREWRITE") new_a = old_a;
      end
      if (!reset_a_async) doa <= new_a;
    end
  end

  always @(posedge CLKB) begin
    if (PDP) begin
      if (reset_b_sync) begin
        doa <= 18'h0;
        dob <= 18'h0;
      end else if (CEB && !reset_b_async) begin
        if (DATA_WIDTH_B == 36) begin
          doa <= mem[{adb[13:5], 1'b0}];
          dob <= mem[{adb[13:5], 1'b1}];
        end else
          dob <= mem[adb[13:4]];
      end
    end else if (reset_b_sync)
      dob <= 18'h0;
    else if (CEB) begin
      read_narrow(DATA_WIDTH_B, narrow_address(DATA_WIDTH_B, adb), old_b);
      new_b = dob;
      if (!WEB)
        new_b = old_b;
      else begin
        write_narrow(DATA_WIDTH_B, narrow_address(DATA_WIDTH_B, adb), dib);
        if (WRITEMODE_B == "WRITETHROUGH") read_narrow(DATA_WIDTH_B, narrow_address(DATA_WIDTH_B, adb), new_b);
        else if (WRITEMODE_B == "READBEFOREWRITE") new_b = old_b;
      end
      if (!reset_b_async) dob <= new_b;
    end
  end

  always @(posedge reset_a_async) if (!PDP) doa <= 18'h0;

  always @(posedge reset_b_async) begin
    dob <= 18'h0;
    if (PDP) doa <= 18'h0;
  end

endmodule

// ============================================================================
// MULT18X18D
// ============================================================================

module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
  input  SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
  input  SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
  output SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
  output SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
  output ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
  output ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
  output ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // Registers on CLK0, CE0 and RST0 only
  localparam REGISTER_A        = REG_INPUTA_CLK == "CLK0";
  localparam REGISTER_B        = REG_INPUTB_CLK == "CLK0";
  localparam REGISTER_PIPELINE = REG_PIPELINE_CLK == "CLK0";
  localparam REGISTER_OUTPUT   = REG_OUTPUT_CLK == "CLK0";
  localparam ASYNC_RESET       = RESETMODE == "ASYNC";

  reg [17:0] a_q, b_q;
  reg        signed_a_q, signed_b_q;
  reg [35:0] pipeline_q, output_q;

  wire [17:0] a = REGISTER_A ? a_q : a_in;
  wire [17:0] b = REGISTER_B ? b_q : b_in;
  wire        signed_a = REGISTER_A ? signed_a_q : SIGNEDA;
  wire        signed_b = REGISTER_B ? signed_b_q : SIGNEDB;

  wire signed [18:0] a_ext = {signed_a & a[17], a};
  wire signed [18:0] b_ext = {signed_b & b[17], b};
  wire signed [37:0] product = a_ext * b_ext;
  wire [35:0] after_pipeline = REGISTER_PIPELINE ? pipeline_q : product[35:0];
  wire [35:0] p = REGISTER_OUTPUT ? output_q : after_pipeline;

  wire async_reset = ASYNC_RESET ? RST0 : 1'b0;

  always @(posedge CLK0 or posedge async_reset)
    if (RST0) begin
      a_q        <= 18'h0;
      b_q        <= 18'h0;
      signed_a_q <= 1'b0;
      signed_b_q <= 1'b0;
      pipeline_q <= 36'h0;
      output_q   <= 36'h0;
    end else if (CE0) begin
      a_q        <= a_in;
      b_q        <= b_in;
      signed_a_q <= SIGNEDA;
      signed_b_q <= SIGNEDB;
      pipeline_q <= product[35:0];
      output_q   <= after_pipeline;
    end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;
  assign SIGNEDP = signed_a | signed_b;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
          ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
          ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
          ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'h0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
          SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'h0;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
          SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'h0;

  // The model knows one clock, enable and reset for every register
  initial
    if (!(REG_INPUTA_CLK == "NONE" || REG_INPUTA_CLK == "CLK0") ||
        !(REG_INPUTB_CLK == "NONE" || REG_INPUTB_CLK == "CLK0") ||
        !(REG_PIPELINE_CLK == "NONE" || REG_PIPELINE_CLK == "CLK0") ||
        !(REG_OUTPUT_CLK == "NONE" || REG_OUTPUT_CLK == "CLK0") ||
        (REGISTER_A && (REG_INPUTA_CE != "CE0" || REG_INPUTA_RST != "RST0")) ||
        (REGISTER_B && (REG_INPUTB_CE != "CE0" || REG_INPUTB_RST != "RST0")) ||
        (REGISTER_PIPELINE && (REG_PIPELINE_CE != "CE0" || REG_PIPELINE_RST != "RST0")) ||
        (REGISTER_OUTPUT && (REG_OUTPUT_CE != "CE0" || REG_OUTPUT_RST != "RST0")) ||
        REG_INPUTC_CLK != "NONE" || SOURCEB_MODE != "B_SHIFT" || MULT_BYPASS != "DISABLED") begin
      $display("MULT18X18D %m: register or bypass setting outside the model");
      $fatal(1);
    end

endmodule

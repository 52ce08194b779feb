// DP16KD block RAM model
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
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
  parameter INIT_DATA = "STATIC",
  parameter integer WID = 0,
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Refuse settings the model does not cover.
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers are not modelled");
    if (!width_valid(DATA_WIDTH_A) || !width_valid(DATA_WIDTH_B) || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CSDECODE_A[31:24] != "b" || CSDECODE_B[31:24] != "b")
      $fatal(1, "DP16KD %m: chip select decode %s, %s", CSDECODE_A, CSDECODE_B);
  end

  function automatic bit width_valid(input integer width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // Narrow entries lie in the two 9-bit halves of an 18-bit word, lowest
  // address in the lowest bits.
  function automatic integer entry_offset(input integer width, input logic [13:0] address);
    case (width)
      9: return 9 * address[3];
      4: return 9 * address[3] + 4 * address[2];
      2: return 9 * address[3] + 2 * address[2:1];
      1: return 9 * address[3] + address[2:0];
      default: return 0;
    endcase
  endfunction

  // Take the write mask of one 18-bit word, with the byte enables on the
  // low address bits at width 18.
  function automatic logic [17:0] entry_mask(input integer width, input logic [13:0] address);
    if (width == 18) return {{9{address[1]}}, {9{address[0]}}};
    return 18'((1 << width) - 1) << entry_offset(width, address);
  endfunction

  // pins as vectors
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  logic [17:0] data_out_a = '0;
  logic [17:0] data_out_b = '0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // clocks, selects and resets
  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire sync_reset_a = RESETMODE == "SYNC" && RSTA;
  wire sync_reset_b = RESETMODE == "SYNC" && RSTB;

  // load the initial contents, sixteen 18-bit words in every 20 bits of INITVAL
  logic [17:0] words [0:1023];
  localparam logic [319:0] INITIAL_ROWS [0:63] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06,
    INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D,
    INITVAL_0E, INITVAL_0F, INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14,
    INITVAL_15, INITVAL_16, INITVAL_17, INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B,
    INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F, INITVAL_20, INITVAL_21, INITVAL_22,
    INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27, INITVAL_28, INITVAL_29,
    INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F, INITVAL_30,
    INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E,
    INITVAL_3F
  };

  initial begin
    for (int i = 0; i < 1024; i++) words[i] = INITIAL_ROWS[i / 16][20 * (i % 16) +: 18];
  end

  generate
    if (DATA_WIDTH_A == 36) begin : wide

      // write 36 bits through port A, byte enables on ADA[3:0]
      wire [9:0] write_low = {address_a[13:5], 1'b0};
      wire [9:0] write_high = {address_a[13:5], 1'b1};

      always @(posedge clock_a) begin
        if (enable_a && WEA) begin
          if (address_a[0]) words[write_low][8:0] <= data_in_a[8:0];
          if (address_a[1]) words[write_low][17:9] <= data_in_a[17:9];
          if (address_a[2]) words[write_high][8:0] <= data_in_b[8:0];
          if (address_a[3]) words[write_high][17:9] <= data_in_b[17:9];
        end
      end

      // read 36 bits through port B, low half on DOA
      wire [9:0] read_low = {address_b[13:5], 1'b0};
      wire [9:0] read_high = {address_b[13:5], 1'b1};

      always @(posedge clock_b or posedge async_reset_b) begin
        if (async_reset_b || sync_reset_b) begin
          data_out_a <= '0;
          data_out_b <= '0;
        end else if (enable_b) begin
          data_out_a <= words[read_low];
          data_out_b <= words[read_high];
        end
      end

    end else begin : dual

      // port A: read, write, or both as WRITEMODE_A gives
      always @(posedge clock_a or posedge async_reset_a) begin
        logic [9:0] index;
        logic [4:0] shift;
        logic [17:0] mask, old, written, field;
        if (async_reset_a) begin
          data_out_a <= '0;
        end else begin
          index = address_a[13:4];
          shift = 5'(entry_offset(DATA_WIDTH_A, address_a));
          mask = entry_mask(DATA_WIDTH_A, address_a);
          field = 18'((1 << DATA_WIDTH_A) - 1);
          old = words[index];
          written = (old & ~mask) | ((data_in_a << shift) & mask);

          // Write only the port's own bits, because the two ports can write
          // the two halves of one word on the same edge.
          if (enable_a && WEA && DATA_WIDTH_A == 18) begin
            if (address_a[0]) words[index][8:0] <= data_in_a[8:0];
            if (address_a[1]) words[index][17:9] <= data_in_a[17:9];
          end else if (enable_a && WEA) begin
            words[index][shift +: DATA_WIDTH_A] <= data_in_a[DATA_WIDTH_A - 1:0];
          end
          if (sync_reset_a)
            data_out_a <= '0;
          else if (enable_a && !WEA)
            data_out_a <= (old >> shift) & field;
          else if (enable_a && WRITEMODE_A == "WRITETHROUGH")
            data_out_a <= (written >> shift) & field;
          else if (enable_a && WRITEMODE_A == "READBEFOREWRITE")
            data_out_a <= (old >> shift) & field;
        end
      end

      // port B: read, write, or both as WRITEMODE_B gives
      always @(posedge clock_b or posedge async_reset_b) begin
        logic [9:0] index;
        logic [4:0] shift;
        logic [17:0] mask, old, written, field;
        if (async_reset_b) begin
          data_out_b <= '0;
        end else begin
          index = address_b[13:4];
          shift = 5'(entry_offset(DATA_WIDTH_B, address_b));
          mask = entry_mask(DATA_WIDTH_B, address_b);
          field = 18'((1 << DATA_WIDTH_B) - 1);
          old = words[index];
          written = (old & ~mask) | ((data_in_b << shift) & mask);

          // Write only the port's own bits, because the two ports can write
          // the two halves of one word on the same edge.
          if (enable_b && WEB && DATA_WIDTH_B == 18) begin
            if (address_b[0]) words[index][8:0] <= data_in_b[8:0];
            if (address_b[1]) words[index][17:9] <= data_in_b[17:9];
          end else if (enable_b && WEB) begin
            words[index][shift +: DATA_WIDTH_B] <= data_in_b[DATA_WIDTH_B - 1:0];
          end
          if (sync_reset_b)
            data_out_b <= '0;
          else if (enable_b && !WEB)
            data_out_b <= (old >> shift) & field;
          else if (enable_b && WRITEMODE_B == "WRITETHROUGH")
            data_out_b <= (written >> shift) & field;
          else if (enable_b && WRITEMODE_B == "READBEFOREWRITE")
            data_out_b <= (old >> shift) & field;
        end
      end
    end
  endgenerate

endmodule

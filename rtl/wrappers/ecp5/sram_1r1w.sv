// ============================================================================
// sram_1r1w.sv : one-read one-write SRAM on ECP5 DP16KD
// ============================================================================

module sram_1r1w #(
  parameter int WIDTH = 108,
  parameter int DEPTH = 8192
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // A memory deeper than 1,024 rows uses the 2,048 x 9 mode, which halves the
  // bank multiplexer and the read data that meet at it against 1,024 x 18,
  // for the same number of block RAMs. Write on port A, read on port B.
  localparam int ADDR_BITS  = $clog2(DEPTH);
  localparam int LANE       = (DEPTH > 1024) ? 9 : 18;
  localparam int ROW_BITS   = (LANE == 9) ? 11 : 10;
  localparam int BANK_ROWS  = 1 << ROW_BITS;
  localparam int BANKS      = (DEPTH + BANK_ROWS - 1) / BANK_ROWS;
  localparam int BANK_BITS  = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam int COLUMNS    = (WIDTH + LANE - 1) / LANE;
  localparam int PAD_WIDTH  = COLUMNS * LANE;

  logic [PAD_WIDTH-1:0] write_data;
  logic [ROW_BITS-1:0]  write_row;
  logic [ROW_BITS-1:0]  read_row;
  logic [BANK_BITS-1:0] write_bank;
  logic [BANK_BITS-1:0] read_bank;
  logic [13:0]          write_pins;
  logic [13:0]          read_pins;

  assign write_data = PAD_WIDTH'(wdata);

  if (BANKS > 1) begin : g_banked
    assign write_row  = waddr[ROW_BITS-1:0];
    assign read_row   = raddr[ROW_BITS-1:0];
    assign write_bank = waddr[ADDR_BITS-1:ROW_BITS];
    assign read_bank  = raddr[ADDR_BITS-1:ROW_BITS];
  end else begin : g_single
    assign write_row  = ROW_BITS'(waddr);
    assign read_row   = ROW_BITS'(raddr);
    assign write_bank = '0;
    assign read_bank  = '0;
  end

  // The row sits in the top address pins. In the 18-bit mode ADA[1:0] are
  // the byte write enables, held on.
  if (LANE == 18) begin : g_wide_pins
    assign write_pins = {write_row, 4'b0011};
    assign read_pins  = {read_row, 4'b0000};
  end else begin : g_narrow_pins
    assign write_pins = {write_row, 3'b000};
    assign read_pins  = {read_row, 3'b000};
  end

  // --------------------------------------------------------------------------
  // Block RAMs
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][PAD_WIDTH-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = we && (write_bank == BANK_BITS'(bank));

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [17:0] din;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] dout;
      logic [17:0] unused_port_a;
      /* verilator lint_on UNUSEDSIGNAL */

      assign din = 18'(write_data[LANE*column +: LANE]);
      assign bank_data[bank][LANE*column +: LANE] = dout[LANE-1:0];

      DP16KD #(
        .DATA_WIDTH_A        (LANE),
        .DATA_WIDTH_B        (LANE),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("DISABLED")
      ) u_ram (
        .CLKA  (clk),
        .CEA   (1'b1),
        .OCEA  (1'b1),
        .WEA   (bank_write),
        .RSTA  (1'b0),
        .CSA0  (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA13 (write_pins[13]), .ADA12 (write_pins[12]), .ADA11 (write_pins[11]),
        .ADA10 (write_pins[10]), .ADA9  (write_pins[9]),  .ADA8  (write_pins[8]),
        .ADA7  (write_pins[7]),  .ADA6  (write_pins[6]),  .ADA5  (write_pins[5]),
        .ADA4  (write_pins[4]),  .ADA3  (write_pins[3]),  .ADA2  (write_pins[2]),
        .ADA1  (write_pins[1]),  .ADA0  (write_pins[0]),
        .DIA17 (din[17]), .DIA16 (din[16]), .DIA15 (din[15]), .DIA14 (din[14]),
        .DIA13 (din[13]), .DIA12 (din[12]), .DIA11 (din[11]), .DIA10 (din[10]),
        .DIA9  (din[9]),  .DIA8  (din[8]),  .DIA7  (din[7]),  .DIA6  (din[6]),
        .DIA5  (din[5]),  .DIA4  (din[4]),  .DIA3  (din[3]),  .DIA2  (din[2]),
        .DIA1  (din[1]),  .DIA0  (din[0]),
        .DOA17 (unused_port_a[17]), .DOA16 (unused_port_a[16]), .DOA15 (unused_port_a[15]),
        .DOA14 (unused_port_a[14]), .DOA13 (unused_port_a[13]), .DOA12 (unused_port_a[12]),
        .DOA11 (unused_port_a[11]), .DOA10 (unused_port_a[10]), .DOA9  (unused_port_a[9]),
        .DOA8  (unused_port_a[8]),  .DOA7  (unused_port_a[7]),  .DOA6  (unused_port_a[6]),
        .DOA5  (unused_port_a[5]),  .DOA4  (unused_port_a[4]),  .DOA3  (unused_port_a[3]),
        .DOA2  (unused_port_a[2]),  .DOA1  (unused_port_a[1]),  .DOA0  (unused_port_a[0]),

        .CLKB  (clk),
        .CEB   (re),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .RSTB  (1'b0),
        .CSB0  (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB13 (read_pins[13]), .ADB12 (read_pins[12]), .ADB11 (read_pins[11]),
        .ADB10 (read_pins[10]), .ADB9  (read_pins[9]),  .ADB8  (read_pins[8]),
        .ADB7  (read_pins[7]),  .ADB6  (read_pins[6]),  .ADB5  (read_pins[5]),
        .ADB4  (read_pins[4]),  .ADB3  (read_pins[3]),  .ADB2  (read_pins[2]),
        .ADB1  (read_pins[1]),  .ADB0  (read_pins[0]),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0),
        .DIB13 (1'b0), .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0),
        .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
        .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0),
        .DIB1  (1'b0), .DIB0  (1'b0),
        .DOB17 (dout[17]), .DOB16 (dout[16]), .DOB15 (dout[15]), .DOB14 (dout[14]),
        .DOB13 (dout[13]), .DOB12 (dout[12]), .DOB11 (dout[11]), .DOB10 (dout[10]),
        .DOB9  (dout[9]),  .DOB8  (dout[8]),  .DOB7  (dout[7]),  .DOB6  (dout[6]),
        .DOB5  (dout[5]),  .DOB4  (dout[4]),  .DOB3  (dout[3]),  .DOB2  (dout[2]),
        .DOB1  (dout[1]),  .DOB0  (dout[0])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Bank multiplexer
  // --------------------------------------------------------------------------
  logic [BANK_BITS-1:0] bank_address_q;
  logic [BANK_BITS-1:0] bank_output_q;

  always_ff @(posedge clk) begin
    if (re) bank_address_q <= read_bank;
    bank_output_q <= bank_address_q;
    rdata         <= WIDTH'(bank_data[bank_output_q]);
  end

endmodule

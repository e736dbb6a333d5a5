// ============================================================================
// ethernet_pkg.sv : Ethernet constants and byte-wide CRC-32
// ============================================================================

package ethernet_pkg;

  localparam logic [7:0]  PREAMBLE_BYTE  = 8'h55;
  localparam logic [7:0]  SFD_BYTE       = 8'hD5;
  localparam logic [47:0] PAUSE_ADDRESS  = 48'h0180_C200_0001;
  localparam logic [15:0] CONTROL_TYPE   = 16'h8808;
  localparam logic [15:0] PAUSE_OPCODE   = 16'h0001;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB_20E3;
  localparam int          MIN_FRAME      = 64;
  localparam int          MAX_FRAME      = 1518;
  localparam int          MIN_PAYLOAD    = 60;
  localparam int          IFG_BYTES      = 12;

  // In-band status of RGMII, sent while RX_DV and RX_ER are low
  localparam logic [1:0]  SPEED_1000     = 2'b10;

  // Status word that ends each frame in a receive FIFO
  localparam logic [7:0]  STATUS_GOOD    = 8'd0;
  localparam logic [7:0]  STATUS_FCS     = 8'd1;
  localparam logic [7:0]  STATUS_RUNT    = 8'd2;
  localparam logic [7:0]  STATUS_CUT     = 8'd3;
  localparam logic [7:0]  STATUS_LONG    = 8'd4;
  localparam logic [7:0]  STATUS_PAUSE   = 8'd5;

  // Reflected CRC-32 (polynomial 0x04C11DB7), one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

endpackage

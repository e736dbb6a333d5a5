// ============================================================================
// header_rewriter.sv : request and response header edits on egress
// ============================================================================

module header_rewriter
  import rpc_pkg::*;
#(
  parameter int INFO_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic [15:0]          in_side,
  input  logic [6:0]           in_row,          // row number within the frame
  input  logic                 in_request,      // worker addresses, tag and checksums
  input  logic                 in_source,       // source MAC only
  input  route_tag_t           in_tag,
  input  logic [INFO_BITS-1:0] in_info,

  input  logic [47:0]          switch_mac,
  input  logic [47:0]          worker_mac,      // one cycle after the row
  input  logic [31:0]          worker_ip,
  input  logic [15:0]          worker_ip_sum,
  input  logic [15:0]          worker_udp_port,

  output logic                 out_valid,
  output logic [127:0]         out_data,
  output logic [15:0]          out_side,
  output logic [INFO_BITS-1:0] out_info
);

  // --------------------------------------------------------------------------
  // Stage 1: align with the worker lookup
  // --------------------------------------------------------------------------
  logic                 valid_q;
  logic [127:0]         data_q;
  logic [15:0]          side_q;
  logic [6:0]           row_q;
  logic                 request_q;
  logic                 source_q;
  route_tag_t           tag_q;
  logic [INFO_BITS-1:0] info_q;

  always_ff @(posedge clk) begin
    data_q    <= in_data;
    side_q    <= in_side;
    row_q     <= in_row;
    request_q <= in_request;
    source_q  <= in_source;
    tag_q     <= in_tag;
    info_q    <= in_info;
  end

  // --------------------------------------------------------------------------
  // Stage 2: checksum sum
  // --------------------------------------------------------------------------
  // Row 1 carries in its side bits the partial sum ~HC + ~old_ip_high +
  // ~old_ip_low (RFC 1624, eqn. 3), written by the parser. Adding the new
  // address gives the updated header checksum without the old address.
  logic                 valid_r;
  logic [127:0]         data_r;
  logic [15:0]          side_r;
  logic                 mac_edit_r;
  logic                 second_edit_r;
  logic                 third_edit_r;
  logic                 source_edit_r;
  route_tag_t           tag_r;
  logic [INFO_BITS-1:0] info_r;
  logic [47:0]          mac_r;
  logic [31:0]          ip_r;
  logic [15:0]          udp_r;
  logic [16:0]          sum_r;
  logic [15:0]          sum_carried_r;

  always_ff @(posedge clk) begin
    data_r        <= data_q;
    side_r        <= side_q;
    tag_r         <= tag_q;
    info_r        <= info_q;
    mac_r         <= worker_mac;
    ip_r          <= worker_ip;
    udp_r         <= worker_udp_port;
    sum_r         <= {1'b0, side_q} + {1'b0, worker_ip_sum};
    sum_carried_r <= side_q + worker_ip_sum + 16'd1;
  end

  // The rows to edit are decoded here, so stage 3 only selects.
  always_ff @(posedge clk) begin
    mac_edit_r    <= request_q && row_q == 7'd0;
    second_edit_r <= request_q && row_q == 7'd1;
    third_edit_r  <= request_q && row_q == 7'd2;
    source_edit_r <= (request_q || source_q) && row_q == 7'd0;
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      valid_r   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_q   <= in_valid;
      valid_r   <= valid_q;
      out_valid <= valid_r;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: field replacement
  // --------------------------------------------------------------------------
  logic [15:0]  checksum;
  logic [127:0] data;

  // The end-around carry is added in stage 2 on a second adder, so stage 3
  // only selects.
  assign checksum = sum_r[16] ? ~sum_carried_r : ~sum_r[15:0];

  function automatic logic [127:0] put_byte(logic [127:0] row, int index, logic [7:0] value);
    row[8*index +: 8] = value;
    return row;
  endfunction

  always_comb begin
    data = data_r;

    if (mac_edit_r)
      for (int i = 0; i < 6; i++) data = put_byte(data, i, mac_r[47-8*i -: 8]);

    if (second_edit_r) begin
      data = put_byte(data, 8,  checksum[15:8]);
      data = put_byte(data, 9,  checksum[7:0]);
      data = put_byte(data, 14, ip_r[31:24]);
      data = put_byte(data, 15, ip_r[23:16]);
    end

    if (third_edit_r) begin
      data = put_byte(data, 0,  ip_r[15:8]);
      data = put_byte(data, 1,  ip_r[7:0]);
      data = put_byte(data, 4,  udp_r[15:8]);
      data = put_byte(data, 5,  udp_r[7:0]);
      data = put_byte(data, 8,  8'h00);
      data = put_byte(data, 9,  8'h00);
      data = put_byte(data, 12, tag_r[15:8]);
      data = put_byte(data, 13, tag_r[7:0]);
    end

    if (source_edit_r)
      for (int i = 0; i < 6; i++) data = put_byte(data, 6 + i, switch_mac[47-8*i -: 8]);
  end

  always_ff @(posedge clk) begin
    out_data  <= data;
    out_side  <= side_r;
    out_info  <= info_r;
  end

endmodule

// ============================================================================
// cdc_handshake.sv : four-phase handshake of a held bus
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  // source side
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  // destination side
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_ready
);

  // --------------------------------------------------------------------------
  // Reset bridge
  // --------------------------------------------------------------------------
  logic src_waiting;
  logic dst_waiting;
  // A side reset is also taken as data by the other side's synchronizer
  // and by the ready and valid gating of its own side.
  /* verilator lint_off SYNCASYNCNET */
  logic src_side_rst_n;
  logic dst_side_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_bridge u_src_reset (
    .clk              (src_clk),
    .rst_n            (src_rst_n),
    .other_waiting    (dst_waiting),
    .other_side_rst_n (dst_side_rst_n),
    .waiting          (src_waiting),
    .side_rst_n       (src_side_rst_n)
  );

  reset_bridge u_dst_reset (
    .clk              (dst_clk),
    .rst_n            (dst_rst_n),
    .other_waiting    (src_waiting),
    .other_side_rst_n (src_side_rst_n),
    .waiting          (dst_waiting),
    .side_rst_n       (dst_side_rst_n)
  );

  // --------------------------------------------------------------------------
  // Source: hold the bus, raise request, drop it on acknowledge
  // --------------------------------------------------------------------------
  logic             request_q;
  logic             acknowledge_q;
  logic             acknowledge_at_src;
  logic [WIDTH-1:0] held_data_q;

  always_ff @(posedge src_clk or negedge src_side_rst_n) begin
    if (!src_side_rst_n)                        request_q <= 1'b0;
    else if (src_valid && src_ready)            request_q <= 1'b1;
    else if (request_q && acknowledge_at_src)   request_q <= 1'b0;
  end

  // The held bus has no reset, because the destination may capture it in
  // the cycles before it sees a source reset.
  always_ff @(posedge src_clk)
    if (src_valid && src_ready) held_data_q <= src_data;

  sync_level u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_side_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_at_src)
  );

  assign src_ready = src_side_rst_n && !request_q && !acknowledge_at_src;

  // --------------------------------------------------------------------------
  // Destination: capture the held bus, acknowledge after acceptance
  // --------------------------------------------------------------------------
  logic             request_at_dst;
  logic             pending_q;

  // Capture register of the held bus. It is loaded only while the request is
  // seen high, when the bus has been stable for at least two cycles.
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_bus_q;

  sync_level u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_side_rst_n),
    .d     (request_q),
    .q     (request_at_dst)
  );

  always_ff @(posedge dst_clk or negedge dst_side_rst_n) begin
    if (!dst_side_rst_n) begin
      pending_q     <= 1'b0;
      acknowledge_q <= 1'b0;
      sync_bus_q    <= '0;
    end else begin
      if (request_at_dst && !acknowledge_q && !pending_q) begin
        pending_q  <= 1'b1;
        sync_bus_q <= held_data_q;
      end else if (pending_q && dst_ready) begin
        pending_q     <= 1'b0;
        acknowledge_q <= 1'b1;
      end

      if (acknowledge_q && !request_at_dst)
        acknowledge_q <= 1'b0;
    end
  end

  assign dst_valid = pending_q;
  assign dst_data  = sync_bus_q;

endmodule

// ============================================================================
// engine_link.sv : host access crossing from clk_sys to clk_engine
// ============================================================================

module engine_link
  import rpc_pkg::*;
#(
  parameter int TAG_BITS = 4
) (
  // clk_sys side
  input  logic      sys_clk,
  input  logic      sys_rst_n,
  input  logic      sys_req_valid,
  input  host_req_t sys_req,
  output logic      sys_req_ready,
  output logic      sys_rsp_valid,
  output host_rsp_t sys_rsp,
  output logic      sys_rsp_refused,
  output logic      sys_engine_running,

  // clk_engine side
  input  logic      engine_clk,
  input  logic      engine_rst_n,
  input  logic      engine_running,
  output logic      hreq_valid,
  output host_req_t hreq,
  input  logic      hreq_ready,
  input  logic      hrsp_valid,
  input  host_rsp_t hrsp
);

  localparam int REQUEST_BITS  = $bits(host_req_t) + TAG_BITS;
  localparam int RESPONSE_BITS = $bits(host_rsp_t) + TAG_BITS + 1;

  // --------------------------------------------------------------------------
  // Reset bridge
  // --------------------------------------------------------------------------
  // Same bridge as inside cdc_handshake, so the state here is reset with
  // the crossings.
  logic sys_waiting;
  logic engine_waiting;
  // A side reset is also taken as data by the other side's synchronizer
  // and by the ready and valid gating of its own side.
  /* verilator lint_off SYNCASYNCNET */
  logic sys_side_rst_n;
  logic engine_side_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_bridge u_sys_reset (
    .clk              (sys_clk),
    .rst_n            (sys_rst_n),
    .other_waiting    (engine_waiting),
    .other_side_rst_n (engine_side_rst_n),
    .waiting          (sys_waiting),
    .side_rst_n       (sys_side_rst_n)
  );

  reset_bridge u_engine_reset (
    .clk              (engine_clk),
    .rst_n            (engine_rst_n),
    .other_waiting    (sys_waiting),
    .other_side_rst_n (sys_side_rst_n),
    .waiting          (engine_waiting),
    .side_rst_n       (engine_side_rst_n)
  );

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  logic [TAG_BITS-1:0]     sys_tag_q;
  logic [TAG_BITS-1:0]     sys_tag_next;
  logic                    request_valid;
  logic [REQUEST_BITS-1:0] request_data;
  logic                    request_ready;

  assign sys_tag_next = sys_tag_q + 1'b1;

  cdc_handshake #(.WIDTH(REQUEST_BITS)) u_request (
    .src_clk   (sys_clk),
    .src_rst_n (sys_rst_n),
    .src_valid (sys_req_valid),
    .src_data  ({sys_tag_next, sys_req}),
    .src_ready (sys_req_ready),
    .dst_clk   (engine_clk),
    .dst_rst_n (engine_rst_n),
    .dst_valid (request_valid),
    .dst_data  (request_data),
    .dst_ready (request_ready)
  );

  always_ff @(posedge sys_clk or negedge sys_side_rst_n) begin
    if (!sys_side_rst_n)                      sys_tag_q <= '0;
    else if (sys_req_valid && sys_req_ready)  sys_tag_q <= sys_tag_next;
  end

  // --------------------------------------------------------------------------
  // Engine side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_WAIT,
    LINK_SEND
  } link_state_t;

  link_state_t              state_q;
  logic [TAG_BITS-1:0]      engine_tag_q;
  logic [RESPONSE_BITS-1:0] response_q;
  logic                     outstanding_q;
  logic                     response_ready;
  logic                     refuse;

  // A request that reaches an engine that is not running is answered at once
  // as refused. Holding it instead would let it run after the host had timed
  // it out.
  assign refuse         = state_q == LINK_IDLE && request_valid && !engine_running;
  assign hreq_valid     = state_q == LINK_IDLE && request_valid && engine_running && !outstanding_q;
  assign hreq           = request_data[$bits(host_req_t)-1:0];
  assign request_ready  = refuse || (hreq_valid && hreq_ready);

  always_ff @(posedge engine_clk or negedge engine_side_rst_n) begin
    if (!engine_side_rst_n) begin
      state_q      <= LINK_IDLE;
      engine_tag_q <= '0;
      response_q   <= '0;
    end else begin
      case (state_q)
        LINK_IDLE: begin
          engine_tag_q <= request_data[REQUEST_BITS-1 -: TAG_BITS];
          if (refuse) begin
            response_q <= {request_data[REQUEST_BITS-1 -: TAG_BITS], 1'b1, {$bits(host_rsp_t){1'b0}}};
            state_q    <= LINK_SEND;
          end else if (hreq_valid && hreq_ready) begin
            state_q    <= LINK_WAIT;
          end
        end

        LINK_WAIT: begin
          if (hrsp_valid) begin
            response_q <= {engine_tag_q, 1'b0, hrsp};
            state_q    <= LINK_SEND;
          end
        end

        default: begin
          if (response_ready) state_q <= LINK_IDLE;
        end
      endcase
    end
  end

  // The engine answers every accepted access unless its own reset cuts it
  // off. This flag follows the engine reset only, so an answer still owed
  // after a clk_sys reset is never paired with a newer request.
  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n)                  outstanding_q <= 1'b0;
    else if (hreq_valid && hreq_ready)  outstanding_q <= 1'b1;
    else if (hrsp_valid)                outstanding_q <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Response crossing
  // --------------------------------------------------------------------------
  logic                     response_valid;
  logic [RESPONSE_BITS-1:0] response_data;

  cdc_handshake #(.WIDTH(RESPONSE_BITS)) u_response (
    .src_clk   (engine_clk),
    .src_rst_n (engine_rst_n),
    .src_valid (state_q == LINK_SEND),
    .src_data  (response_q),
    .src_ready (response_ready),
    .dst_clk   (sys_clk),
    .dst_rst_n (sys_rst_n),
    .dst_valid (response_valid),
    .dst_data  (response_data),
    .dst_ready (1'b1)
  );

  assign sys_rsp_valid   = response_valid && response_data[RESPONSE_BITS-1 -: TAG_BITS] == sys_tag_q;
  assign sys_rsp_refused = response_data[$bits(host_rsp_t)];
  assign sys_rsp         = response_data[$bits(host_rsp_t)-1:0];

  // --------------------------------------------------------------------------
  // Engine status
  // --------------------------------------------------------------------------
  sync_level u_running_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (engine_running),
    .q     (sys_engine_running)
  );

endmodule

// ============================================================================
// sdram_board.sv : SDRAM pins, board traces and the SDRAM model
// ============================================================================

`timescale 1ps/1ps

module sdram_board #(
  parameter int INIT_NOP_CYCLES = 10000,
  parameter int OUTPUT_PS       = 5400,
  parameter int BOARD_PS        = 200
) (
  input  logic        sdram_clk,
  output logic        sdram_clk_fb,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // Every FPGA pin, the clock included, leaves its I/O register OUTPUT_PS
  // after the clock edge, as the primitive models have no delay, and crosses
  // a BOARD_PS trace. The clock comes back on sdram_clk_fb over a trace
  // matched to DQ. The insertion delay of the returned clock is not modelled.
  // A run can set the output delay with +output_ps=, so that the latest and
  // the earliest output are both checked.
  int output_ps = OUTPUT_PS;
  int pin_ps;
  int board_ps = BOARD_PS;

  initial begin
    void'($value$plusargs("output_ps=%d", output_ps));
    $display("sdram_board: output delay %0d ps, board traces %0d ps", output_ps, board_ps);
  end

  assign pin_ps = output_ps + board_ps;

  logic        board_clk;
  logic        board_cke;
  logic        board_cs_n;
  logic        board_ras_n;
  logic        board_cas_n;
  logic        board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [1:0]  board_dqm;
  wire  [15:0] board_dq;

  transport_delay                u_clk_pin  (.delay_ps(pin_ps),   .d(sdram_clk),   .q(board_clk));
  transport_delay                u_cke_pin  (.delay_ps(pin_ps),   .d(sdram_cke),   .q(board_cke));
  transport_delay                u_cs_pin   (.delay_ps(pin_ps),   .d(sdram_cs_n),  .q(board_cs_n));
  transport_delay                u_ras_pin  (.delay_ps(pin_ps),   .d(sdram_ras_n), .q(board_ras_n));
  transport_delay                u_cas_pin  (.delay_ps(pin_ps),   .d(sdram_cas_n), .q(board_cas_n));
  transport_delay                u_we_pin   (.delay_ps(pin_ps),   .d(sdram_we_n),  .q(board_we_n));
  transport_delay #(.WIDTH(2))   u_ba_pins  (.delay_ps(pin_ps),   .d(sdram_ba),    .q(board_ba));
  transport_delay #(.WIDTH(13))  u_a_pins   (.delay_ps(pin_ps),   .d(sdram_a),     .q(board_a));
  transport_delay #(.WIDTH(2))   u_dqm_pins (.delay_ps(pin_ps),   .d(sdram_dqm),   .q(board_dqm));
  transport_delay                u_feedback (.delay_ps(board_ps), .d(board_clk),   .q(sdram_clk_fb));

  // --------------------------------------------------------------------------
  // DQ, split into its two ends
  // --------------------------------------------------------------------------
  // Each end is driven from the other, with the delay of its direction,
  // while the far end drives.
  logic [15:0] forward_dq;
  logic [15:0] return_dq;
  logic [1:0]  return_enable;

  transport_delay #(.WIDTH(16)) u_dq_out (.delay_ps(pin_ps), .d(sdram_dq), .q(forward_dq));
  assign board_dq[7:0]  = model.out_enable[0] ? 8'bz : forward_dq[7:0];
  assign board_dq[15:8] = model.out_enable[1] ? 8'bz : forward_dq[15:8];

  transport_delay #(.WIDTH(16)) u_dq_in        (.delay_ps(board_ps), .d(board_dq),         .q(return_dq));
  transport_delay #(.WIDTH(2))  u_dq_in_enable (.delay_ps(board_ps), .d(model.out_enable), .q(return_enable));
  assign sdram_dq[7:0]  = return_enable[0] ? return_dq[7:0]  : 8'bz;
  assign sdram_dq[15:8] = return_enable[1] ? return_dq[15:8] : 8'bz;

  sdram_model #(.INIT_NOP_CYCLES(INIT_NOP_CYCLES)) model (
    .clk   (board_clk),
    .cke   (board_cke),
    .cs_n  (board_cs_n),
    .ras_n (board_ras_n),
    .cas_n (board_cas_n),
    .we_n  (board_we_n),
    .ba    (board_ba),
    .a     (board_a),
    .dqm   (board_dqm),
    .dq    (board_dq)
  );

  // --------------------------------------------------------------------------
  // Both ends driving
  // --------------------------------------------------------------------------
  // The FPGA driving against the SDRAM shows up as a different value at the
  // FPGA pins, taken in the middle of the returned clock cycle.
  int contention_cycles = 0;

  always @(negedge sdram_clk_fb)
    if ((return_enable[0] && sdram_dq[7:0] !== return_dq[7:0]) ||
        (return_enable[1] && sdram_dq[15:8] !== return_dq[15:8])) begin
      if (contention_cycles == 0)
        $display("ERROR: %0t DQ driven by the FPGA while the SDRAM drives it (%h, SDRAM %h)",
                 $realtime, sdram_dq, return_dq);
      contention_cycles++;
    end

endmodule

// ============================================================================
// sdram_pnr_top.sv : SDRAM controller on its pins for timing runs
// ============================================================================
// A scrambler drives the requests and write data and absorbs the read data,
// so that synthesis keeps every path of the controller.

module sdram_pnr_top (
  input  logic        osc_25m,
  output logic        sdram_clk,
  input  logic        sdram_clk_fb,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  logic        clk;
  logic        rst_n;
  logic        ready;
  logic        req_ready;
  logic        wr_take;
  logic        rd_valid;
  logic        data_cycle;
  logic [63:0] rd_data;
  logic [63:0] scramble_q;

  assign clk = osc_25m;

  reset_sync u_reset (.clk(clk), .arst_n(1'b1), .rst_n(rst_n));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scramble_q <= 64'h0123_4567_89ab_cdef;
    end else if (wr_take || rd_valid || req_ready || data_cycle) begin
      scramble_q <= {scramble_q[62:0], scramble_q[63] ^ scramble_q[62] ^ scramble_q[60] ^ scramble_q[59] ^ ready}
                    ^ (rd_valid ? rd_data : 64'h0);
    end
  end

  sdram_controller u_sdram (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready        (ready),
    .req_valid    (scramble_q[40]),
    .req_ready    (req_ready),
    .req_write    (scramble_q[41]),
    .req_record   ({scramble_q[21:7], 7'h00}),
    .req_count    ({1'b0, scramble_q[6:0]} + 8'd1),
    .wr_take      (wr_take),
    .wr_data      (scramble_q),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .data_cycle   (data_cycle),
    .sdram_clk    (sdram_clk),
    .sdram_clk_fb (sdram_clk_fb),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq)
  );

endmodule

// ============================================================================
// core_harness.sv : switch_core wrapper for out-of-context timing
// ============================================================================

module core_harness
  import rpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic seed,
  output logic result
);

  // --------------------------------------------------------------------------
  // Stimulus register
  // --------------------------------------------------------------------------
  // Every input comes from a flop, so the core's own paths are the ones timed.
  localparam int STIM = 320;

  logic [STIM-1:0] stim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stim <= '0;
    else        stim <= {stim[STIM-2:0], stim[STIM-1] ^ stim[STIM-3] ^ stim[100] ^ seed};
  end

  logic [PORTS-1:0][8:0]      rx_word;
  logic [PORTS-1:0]           rx_valid;
  logic [PORTS-1:0]           rx_ready;
  logic [PORTS-1:0][7:0]      tx_data;
  logic [PORTS-1:0]           tx_valid;
  logic [PORTS-1:0]           tx_last;
  logic [PORTS-1:0]           tx_credit;
  logic [PORTS-1:0]           pause_xoff;
  logic                       op_valid;
  packet_op_t                 op;
  logic                       op_ready;
  logic                       dec_valid;
  decision_t                  dec;
  logic                       dec_ready;
  logic                       engine_reset_seen;
  logic [PORTS-1:0]           port_up;
  logic [PORTS-1:0]           port_overload;
  logic [PORTS-1:0]           port_enable;
  logic [15:0]                cfg_addr;
  logic                       cfg_wr;
  logic [31:0]                cfg_wdata;
  logic                       cfg_rd;
  logic [31:0]                cfg_rdata;
  logic [47:0]                switch_mac;
  logic [15:0]                rpc_udp_port;
  logic                       rx_counted;
  logic [2:0]                 rx_counted_port;
  logic                       rx_counted_rpc;
  logic                       drop_counted;
  logic [2:0]                 drop_counted_port;
  drop_cause_t                drop_counted_cause;

  localparam int IN = PORTS * 9 + PORTS + PORTS + 1 + 1 + $bits(decision_t) + 1 + PORTS
                    + 16 + 1 + 32 + 1 + 48 + 16;

  assign {rx_word, rx_valid, tx_credit, op_ready, dec_valid, dec, engine_reset_seen, port_up,
          cfg_addr, cfg_wr, cfg_wdata, cfg_rd, switch_mac, rpc_udp_port} = stim[IN-1:0];

  logic [CORE_RESETS-1:0] rst_unit_n;

  assign rst_unit_n = {CORE_RESETS{rst_n}};

  switch_core u_core (.*);

  // --------------------------------------------------------------------------
  // Output reduction, four inputs per registered level
  // --------------------------------------------------------------------------
  localparam int OUT = PORTS * (1 + 8 + 1 + 1 + 1 + 1 + 1) + 1 + $bits(packet_op_t) + 1 + 32
                     + 1 + 3 + 1 + 1 + 3 + $bits(drop_cause_t);

  logic [OUT-1:0] level0;

  always_ff @(posedge clk)
    level0 <= {rx_ready, tx_data, tx_valid, tx_last, pause_xoff, port_overload, port_enable,
               op_valid, op, dec_ready, cfg_rdata, rx_counted, rx_counted_port, rx_counted_rpc,
               drop_counted, drop_counted_port, drop_counted_cause};

  localparam int L1 = (OUT + 3) / 4;
  localparam int L2 = (L1 + 3) / 4;
  localparam int L3 = (L2 + 3) / 4;
  localparam int L4 = (L3 + 3) / 4;
  localparam int L5 = (L4 + 3) / 4;
  localparam int L6 = (L5 + 3) / 4;
  localparam int L7 = (L6 + 3) / 4;

  logic [4*L1-1:0] pad0;
  logic [4*L2-1:0] level1;
  logic [4*L3-1:0] level2;
  logic [4*L4-1:0] level3;
  logic [4*L5-1:0] level4;
  logic [4*L6-1:0] level5;
  logic [4*L7-1:0] level6;
  logic [L7-1:0]   level7;

  assign pad0 = (4*L1)'(level0);

  always_ff @(posedge clk) begin
    level1 <= '0;
    level2 <= '0;
    level3 <= '0;
    level4 <= '0;
    level5 <= '0;
    level6 <= '0;
    for (int i = 0; i < L1; i++) level1[i] <= ^pad0[4*i +: 4];
    for (int i = 0; i < L2; i++) level2[i] <= ^level1[4*i +: 4];
    for (int i = 0; i < L3; i++) level3[i] <= ^level2[4*i +: 4];
    for (int i = 0; i < L4; i++) level4[i] <= ^level3[4*i +: 4];
    for (int i = 0; i < L5; i++) level5[i] <= ^level4[4*i +: 4];
    for (int i = 0; i < L6; i++) level6[i] <= ^level5[4*i +: 4];
    for (int i = 0; i < L7; i++) level7[i] <= ^level6[4*i +: 4];
    result <= ^level7;
  end

endmodule

// ============================================================================
// sdram_controller.sv : SDR SDRAM controller for the trace ring
// ============================================================================

module sdram_controller #(
  parameter int INIT_CYCLES = 10000
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  // burst requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [21:0] req_record,
  input  logic [7:0]  req_count,

  // write data, show-ahead
  output logic        wr_take,
  input  logic [63:0] wr_data,

  // read data
  output logic        rd_valid,
  output logic [63:0] rd_data,

  // activity
  output logic        data_cycle,

  // pads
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

  // --------------------------------------------------------------------------
  // Part timing, clk_sdram cycles
  // --------------------------------------------------------------------------
  localparam int CAS_LATENCY = 3;
  localparam int T_RCD       = 2;
  localparam int T_RP        = 2;
  localparam int T_RAS       = 4;
  localparam int T_RC        = 6;
  localparam int T_RRD       = 2;
  localparam int T_WR        = 2;
  localparam int T_MRD       = 2;
  localparam int T_RFC       = 7;

  // Command to command spacing of bursts of four
  localparam int WRITE_TO_PRECHARGE = 3 + T_WR;
  localparam int READ_TO_PRECHARGE  = 4;
  localparam int CAS_TO_CAS         = 4;
  localparam int READ_TO_WRITE      = 8;

  // A refresh is seen due REFRESH_DUE + 1 cycles after the last one. A WRITE
  // decided in the cycle before holds the PRECHARGE ALL off for 4 more cycles
  // and tRP holds the refresh off for 2 after that, so the interval never
  // exceeds REFRESH_LIMIT.
  localparam int REFRESH_LIMIT = 780;
  localparam int REFRESH_WAIT  = WRITE_TO_PRECHARGE + T_RP;
  localparam int REFRESH_DUE   = REFRESH_LIMIT - REFRESH_WAIT;

  // Ready waits until the mode command has certainly reached the pins, which
  // the physical layer's ring and registers delay by 7 to 9 cycles.
  localparam int SETTLE_CYCLES = 16;

  // CAS latency 3, burst length 4, sequential, burst writes
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_010;

  localparam int INIT_BITS    = $clog2(INIT_CYCLES + SETTLE_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_LIMIT + 1);

  // {RAS#, CAS#, WE#} with CS# low
  typedef enum logic [2:0] {
    CMD_MODE      = 3'b000,
    CMD_REFRESH   = 3'b001,
    CMD_PRECHARGE = 3'b010,
    CMD_ACTIVE    = 3'b011,
    CMD_WRITE     = 3'b100,
    CMD_READ      = 3'b101,
    CMD_NOP       = 3'b111
  } command_t;

  // A wait is a thermometer code of the cycles still to wait before a
  // command may be decided, so that its test is a single register bit.
  typedef logic [READ_TO_WRITE-2:0] wait_t;

  typedef enum logic [2:0] {
    INIT_START,
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH_1,
    INIT_REFRESH_2,
    INIT_MODE,
    INIT_SETTLE,
    INIT_DONE
  } init_state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  init_state_t             init_state_q;
  logic [INIT_BITS-1:0]    init_count_q;
  logic                    ready_q;
  logic [REFRESH_BITS-1:0] refresh_count_q;
  logic                    refresh_due_q;

  logic [3:0]             bank_open_q;
  logic [12:0]            bank_row_q [4];
  wait_t                  wait_active_q [4];
  wait_t                  wait_precharge_q [4];
  wait_t                  wait_cas_q [4];
  wait_t                  wait_rrd_q;
  wait_t                  wait_refresh_q;
  wait_t                  wait_write_q;
  wait_t                  wait_read_q;

  logic                   cur_valid_q;
  logic                   cur_write_q;
  logic [1:0]             cur_bank_q;
  logic [12:0]            cur_row_q;
  logic [6:0]             cur_column_q;
  logic [7:0]             cur_left_q;

  logic                   next_valid_q;
  logic [1:0]             next_bank_q;
  logic [12:0]            next_row_q;

  // command stream towards the pins
  logic                   cke_q;
  command_t               cmd_q;
  logic [1:0]             ba_q;
  logic [12:0]            a_q;
  logic [1:0]             dqm_q;
  logic [15:0]            dq_q;
  logic                   dq_oe_q;
  logic [47:0]            wr_hold_q;
  logic [1:0]             words_left_q;
  logic [5:0]             read_pipe_q;

  // rst_n, or the returned clock lost
  logic                   core_rst_n;
  logic                   phy_started;
  logic                   word_valid;
  logic [15:0]            word_data;

  // --------------------------------------------------------------------------
  // Decision of the next command
  // --------------------------------------------------------------------------
  command_t    issue;
  logic        write_issue;
  logic [1:0]  issue_bank;
  logic [12:0] issue_addr;
  logic        all_closed_ready;
  logic        open_precharge_ready;
  logic        cur_active_ready;
  logic        next_active_ready;

  // Row state of the current and the next block, one cycle old
  logic        settled_q;
  logic        cur_other_row_q;
  logic        cur_closed_q;
  logic        next_hit_q;
  logic        next_open_q;

  // READ or WRITE of the held request, decided a cycle ahead
  logic        cur_hit;
  logic        cas_go_q;
  logic        write_go_q;

  // Low bit of each wait: the command is still held off
  logic [3:0] active_busy;
  logic [3:0] precharge_busy;
  logic       refresh_busy;

  for (genvar b = 0; b < 4; b++) begin : g_busy
    assign active_busy[b]    = wait_active_q[b][0];
    assign precharge_busy[b] = wait_precharge_q[b][0];
  end

  assign refresh_busy         = wait_refresh_q[0];
  assign all_closed_ready     = !refresh_busy && (active_busy == '0);
  assign open_precharge_ready = !refresh_busy && ((bank_open_q & precharge_busy) == '0);

  assign cur_active_ready  = !active_busy[cur_bank_q] && !wait_rrd_q[0] && !refresh_busy;
  assign next_active_ready = !active_busy[next_bank_q] && !wait_rrd_q[0] && !refresh_busy;

  always_comb begin
    issue      = CMD_NOP;
    issue_bank = '0;
    issue_addr = '0;

    if (!ready_q) begin
      // Initialization
      case (init_state_q)
        INIT_PRECHARGE: begin
          issue          = CMD_PRECHARGE;
          issue_addr[10] = 1'b1;
        end
        INIT_REFRESH_1, INIT_REFRESH_2: begin
          if (all_closed_ready) issue = CMD_REFRESH;
        end
        INIT_MODE: begin
          if (!refresh_busy) begin
            issue      = CMD_MODE;
            issue_addr = MODE_WORD;
          end
        end
        default: ;
      endcase

    end else if (refresh_due_q) begin
      // Refresh, after every bank is closed
      if (bank_open_q != '0) begin
        if (open_precharge_ready) begin
          issue          = CMD_PRECHARGE;
          issue_addr[10] = 1'b1;
        end
      end else if (all_closed_ready) begin
        issue = CMD_REFRESH;
      end

    end else begin
      // Current burst first, the next row of the ring in the gaps
      if (cas_go_q) begin
        if (cur_write_q) issue = CMD_WRITE;
        else             issue = CMD_READ;
        issue_bank      = cur_bank_q;
        issue_addr[8:2] = cur_column_q;
      end else if (settled_q && cur_valid_q && cur_other_row_q && !precharge_busy[cur_bank_q] &&
                   !refresh_busy) begin
        issue      = CMD_PRECHARGE;
        issue_bank = cur_bank_q;
      end else if (settled_q && cur_valid_q && cur_closed_q && cur_active_ready) begin
        issue      = CMD_ACTIVE;
        issue_bank = cur_bank_q;
        issue_addr = cur_row_q;
      end else if (settled_q && next_valid_q && !next_hit_q) begin
        if (next_open_q) begin
          if (!precharge_busy[next_bank_q] && !refresh_busy) begin
            issue      = CMD_PRECHARGE;
            issue_bank = next_bank_q;
          end
        end else if (next_active_ready) begin
          issue      = CMD_ACTIVE;
          issue_bank = next_bank_q;
          issue_addr = next_row_q;
        end
      end
    end
  end

  // The write is decoded from the early write flag, which synthesis cannot
  // relate to the command decision, so the enable of the write data
  // registers never waits for that decision.
  assign write_issue = ready_q && !refresh_due_q && write_go_q;

  assign wr_take = write_go_q;

  // --------------------------------------------------------------------------
  // Initialization sequence
  // --------------------------------------------------------------------------
  // The 100 us wait is counted once the command stream reaches the pins, so
  // that the SDRAM sees all of it with CKE high.
  logic settle_done;

  assign settle_done = (init_state_q == INIT_SETTLE) && (init_count_q == INIT_BITS'(SETTLE_CYCLES - 1));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_state_q <= INIT_START;
      init_count_q <= '0;
      ready_q      <= 1'b0;
    end else begin
      case (init_state_q)
        INIT_START: if (phy_started) init_state_q <= INIT_WAIT;
        INIT_WAIT: begin
          if (init_count_q == INIT_BITS'(INIT_CYCLES - 1)) init_state_q <= INIT_PRECHARGE;
          else                                             init_count_q <= init_count_q + 1'b1;
        end
        INIT_PRECHARGE: init_state_q <= INIT_REFRESH_1;
        INIT_REFRESH_1: if (issue == CMD_REFRESH) init_state_q <= INIT_REFRESH_2;
        INIT_REFRESH_2: if (issue == CMD_REFRESH) init_state_q <= INIT_MODE;
        INIT_MODE: begin
          init_count_q <= '0;
          if (issue == CMD_MODE) init_state_q <= INIT_SETTLE;
        end
        INIT_SETTLE: begin
          init_count_q <= init_count_q + 1'b1;
          if (settle_done) begin
            init_state_q <= INIT_DONE;
            ready_q      <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  assign ready = ready_q;

  // --------------------------------------------------------------------------
  // Refresh interval
  // --------------------------------------------------------------------------
  logic refresh_falls_due;

  assign refresh_falls_due = refresh_count_q == REFRESH_BITS'(REFRESH_DUE - 1);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refresh_count_q <= '0;
      refresh_due_q   <= 1'b0;
    end else if (issue == CMD_REFRESH) begin
      refresh_count_q <= '0;
      refresh_due_q   <= 1'b0;
    end else if (!refresh_due_q) begin
      refresh_count_q <= refresh_count_q + 1'b1;
      refresh_due_q   <= refresh_falls_due;
    end
  end

  // --------------------------------------------------------------------------
  // Bank state and spacing waits
  // --------------------------------------------------------------------------
  // A load keeps the longer of the new and the running wait.
  function automatic wait_t wait_load(wait_t running, int spacing);
    return (running >> 1) | wait_t'((1 << (spacing - 1)) - 1);
  endfunction

  logic issue_all;
  assign issue_all = (issue == CMD_PRECHARGE) && issue_addr[10];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_open_q    <= '0;
      wait_rrd_q     <= '0;
      wait_refresh_q <= '0;
      wait_write_q   <= '0;
      wait_read_q    <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_row_q[b]       <= '0;
        wait_active_q[b]    <= '0;
        wait_precharge_q[b] <= '0;
        wait_cas_q[b]       <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic selected;
        selected = (issue_bank == 2'(b));
        wait_active_q[b]    <= wait_active_q[b] >> 1;
        wait_precharge_q[b] <= wait_precharge_q[b] >> 1;
        wait_cas_q[b]       <= wait_cas_q[b] >> 1;

        if (issue == CMD_ACTIVE && selected) begin
          bank_open_q[b]      <= 1'b1;
          bank_row_q[b]       <= issue_addr;
          wait_active_q[b]    <= wait_load(wait_active_q[b], T_RC);
          wait_precharge_q[b] <= wait_load(wait_precharge_q[b], T_RAS);
          wait_cas_q[b]       <= wait_load(wait_cas_q[b], T_RCD);
        end
        if (issue == CMD_PRECHARGE && (selected || issue_all)) begin
          bank_open_q[b]      <= 1'b0;
          wait_active_q[b]    <= wait_load(wait_active_q[b], T_RP);
          wait_precharge_q[b] <= wait_load(wait_precharge_q[b], 2);
        end
        if (issue == CMD_WRITE && selected)
          wait_precharge_q[b] <= wait_load(wait_precharge_q[b], WRITE_TO_PRECHARGE);
        if (issue == CMD_READ && selected)
          wait_precharge_q[b] <= wait_load(wait_precharge_q[b], READ_TO_PRECHARGE);
      end

      wait_rrd_q <= (issue == CMD_ACTIVE) ? wait_load(wait_rrd_q, T_RRD) : wait_rrd_q >> 1;

      case (issue)
        CMD_REFRESH: wait_refresh_q <= wait_load(wait_refresh_q, T_RFC);
        CMD_MODE:    wait_refresh_q <= wait_load(wait_refresh_q, T_MRD);
        default:     wait_refresh_q <= wait_refresh_q >> 1;
      endcase

      case (issue)
        CMD_WRITE: begin
          wait_write_q <= wait_load(wait_write_q, CAS_TO_CAS);
          wait_read_q  <= wait_load(wait_read_q, CAS_TO_CAS);
        end
        CMD_READ: begin
          wait_write_q <= wait_load(wait_write_q, READ_TO_WRITE);
          wait_read_q  <= wait_load(wait_read_q, CAS_TO_CAS);
        end
        default: begin
          wait_write_q <= wait_write_q >> 1;
          wait_read_q  <= wait_read_q >> 1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Consecutive blocks of 128 records step through the banks, so the block
  // after the current one is opened ahead in another bank.
  logic [14:0] req_next_block;
  logic        req_taken;
  logic        req_ready_q;

  assign req_ready      = req_ready_q;
  assign req_taken      = req_valid && req_ready_q;
  assign req_next_block = req_record[21:7] + 1'b1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cur_valid_q  <= 1'b0;
      cur_write_q  <= 1'b0;
      cur_bank_q   <= '0;
      cur_row_q    <= '0;
      cur_column_q <= '0;
      cur_left_q   <= '0;
      next_valid_q <= 1'b0;
      next_bank_q  <= '0;
      next_row_q   <= '0;
    end else begin
      if (req_taken) begin
        cur_valid_q  <= 1'b1;
        cur_write_q  <= req_write;
        cur_bank_q   <= req_record[8:7];
        cur_row_q    <= req_record[21:9];
        cur_column_q <= req_record[6:0];
        cur_left_q   <= req_count;
        next_valid_q <= 1'b1;
        next_bank_q  <= req_next_block[1:0];
        next_row_q   <= req_next_block[14:2];
      end else if (cas_go_q) begin
        cur_column_q <= cur_column_q + 1'b1;
        cur_left_q   <= cur_left_q - 1'b1;
        if (cur_left_q == 8'd1) cur_valid_q <= 1'b0;
      end
    end
  end

  // req_ready_q takes the next state of ready_q && !cur_valid_q
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) req_ready_q <= 1'b0;
    else             req_ready_q <= (ready_q || settle_done) && !req_taken &&
                                    (!cur_valid_q || (cas_go_q && cur_left_q == 8'd1));
  end

  // The row state is registered to keep the row compare out of the decision.
  // A flag is one cycle old, which is safe: after an ACTIVE or PRECHARGE the
  // spacing waits hold off the same command for longer than that, and no
  // request is served in the cycle after it is taken.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settled_q       <= 1'b0;
      cur_other_row_q <= 1'b0;
      cur_closed_q    <= 1'b0;
      next_hit_q      <= 1'b0;
      next_open_q     <= 1'b0;
    end else begin
      settled_q       <= !req_taken;
      cur_other_row_q <= bank_open_q[cur_bank_q] && (bank_row_q[cur_bank_q] != cur_row_q);
      cur_closed_q    <= !bank_open_q[cur_bank_q];
      next_hit_q      <= bank_open_q[next_bank_q] && (bank_row_q[next_bank_q] == next_row_q);
      next_open_q     <= bank_open_q[next_bank_q];
    end
  end

  // The READ or WRITE is decided a cycle ahead, so that wr_take and the
  // column count come straight from registers. cur_hit is the row flag of
  // the next cycle, and bit 1 of a wait is its low bit of the next cycle.
  // The loads that bit 1 misses cannot matter: an ACTIVE of the bank leaves
  // its row closed in cur_hit, a REFRESH is only issued once one is due, LOAD
  // MODE REGISTER comes before any request, and a READ or WRITE holds off
  // the next one for CAS_TO_CAS cycles.
  logic cas_wait_soon;
  logic cas_next;

  assign cur_hit       = bank_open_q[cur_bank_q] && (bank_row_q[cur_bank_q] == cur_row_q);
  assign cas_wait_soon = wait_cas_q[cur_bank_q][1] || wait_refresh_q[1] ||
                         (cur_write_q ? wait_write_q[1] : wait_read_q[1]);
  assign cas_next      = !req_taken && cur_valid_q && !cas_go_q && cur_hit && !cas_wait_soon &&
                         !refresh_due_q && !refresh_falls_due;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cas_go_q   <= 1'b0;
      write_go_q <= 1'b0;
    end else begin
      cas_go_q   <= cas_next;
      write_go_q <= cas_next && cur_write_q;
    end
  end

  // --------------------------------------------------------------------------
  // Command stream
  // --------------------------------------------------------------------------
  // DQM stays high until the mode is loaded, so that a write burst cut by a
  // reset writes nothing when the SDRAM finishes it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cke_q        <= 1'b0;
      cmd_q        <= CMD_NOP;
      ba_q         <= '0;
      a_q          <= '0;
      dqm_q        <= '1;
      dq_q         <= '0;
      dq_oe_q      <= 1'b0;
      wr_hold_q    <= '0;
      words_left_q <= '0;
      read_pipe_q  <= '0;
    end else begin
      cke_q       <= 1'b1;
      cmd_q       <= issue;
      ba_q        <= issue_bank;
      a_q         <= issue_addr;
      dqm_q       <= {2{!ready_q}};
      read_pipe_q <= {read_pipe_q[4:0], cmd_q == CMD_READ};

      if (write_issue) begin
        dq_q         <= wr_data[15:0];
        wr_hold_q    <= wr_data[63:16];
        dq_oe_q      <= 1'b1;
        words_left_q <= 2'd3;
      end else if (words_left_q != '0) begin
        dq_q         <= wr_hold_q[15:0];
        wr_hold_q    <= {16'h0000, wr_hold_q[47:16]};
        words_left_q <= words_left_q - 1'b1;
      end else begin
        dq_oe_q <= 1'b0;
      end
    end
  end

  // Write data is on DQ with its command, read data CAS_LATENCY cycles after
  assign data_cycle = dq_oe_q || (read_pipe_q[CAS_LATENCY+2:CAS_LATENCY-1] != '0);

  // --------------------------------------------------------------------------
  // Physical layer
  // --------------------------------------------------------------------------
  sdram_phy #(
    .CAS_LATENCY (CAS_LATENCY)
  ) u_phy (
    .clk          (clk),
    .rst_n        (rst_n),
    .cke          (cke_q),
    .cmd          (cmd_q),
    .ba           (ba_q),
    .a            (a_q),
    .dqm          (dqm_q),
    .dq_out       (dq_q),
    .dq_oe        (dq_oe_q),
    .core_rst_n   (core_rst_n),
    .started      (phy_started),
    .word_valid   (word_valid),
    .word_data    (word_data),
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

  // --------------------------------------------------------------------------
  // Read records
  // --------------------------------------------------------------------------
  // Every READ returns exactly four words, so the word count stays aligned
  // with the records from reset on.
  logic [1:0] word_index_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_index_q <= '0;
      rd_valid     <= 1'b0;
      rd_data      <= '0;
    end else begin
      rd_valid <= word_valid && (word_index_q == 2'd3);
      if (word_valid) begin
        word_index_q <= word_index_q + 1'b1;
        rd_data      <= {word_data, rd_data[63:16]};
      end
    end
  end

`ifndef SYNTHESIS
  // The checks wait for an edge in reset, because a flop with a random start
  // value keeps it until one, and core_rst_n itself may start high.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) if (!core_rst_n) reset_seen <= 1'b1;

  // --------------------------------------------------------------------------
  // Request rules
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset_seen && core_rst_n && req_valid && req_ready) begin
      if (req_count == '0 || req_count > 8'd128)
        $error("sdram_controller: request of %0d records", req_count);
      if ({1'b0, req_record[6:0]} + req_count > 9'd128)
        $error("sdram_controller: request at record %0d for %0d records crosses a row", req_record, req_count);
    end
  end

  // --------------------------------------------------------------------------
  // Early READ or WRITE decision
  // --------------------------------------------------------------------------
  logic hit_seen_q;
  logic cas_allowed;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) hit_seen_q <= 1'b0;
    else             hit_seen_q <= cur_hit;
  end

  assign cas_allowed = ready_q && !refresh_due_q && settled_q && cur_valid_q && hit_seen_q &&
                       !wait_cas_q[cur_bank_q][0] && !refresh_busy &&
                       (cur_write_q ? !wait_write_q[0] : !wait_read_q[0]);

  always @(posedge clk) begin
    if (reset_seen && core_rst_n && (cas_go_q != cas_allowed || write_go_q != (cas_allowed && cur_write_q)))
      $error("sdram_controller: early decision %0b, write %0b, against %0b from the waits",
             cas_go_q, write_go_q, cas_allowed);
  end

  // The write data registers load on write_issue, which must name exactly
  // the cycles in which the command decision chooses CMD_WRITE.
  always @(posedge clk) begin
    if (reset_seen && core_rst_n && write_issue != (issue == CMD_WRITE))
      $error("sdram_controller: write_issue %0b with command %0d", write_issue, issue);
  end
`endif

endmodule

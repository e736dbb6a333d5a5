// ============================================================================
// host_port_tb.sv : host port commands, counters, time-outs, clock stops, resets
// ============================================================================

`timescale 1ps/1ps

module host_port_tb;

  import rpc_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_usb runs near 60 MHz and can be stopped. clk_engine drifts around
  // 50 MHz, so the phase between the three clocks keeps moving.
  logic usb_clk    = 1'b0;
  logic sys_clk    = 1'b0;
  logic engine_clk = 1'b0;

  bit          usb_clock_on = 1'b1;
  int unsigned usb_half     = 8333;
  int unsigned engine_half  = 10000;

  always #4000 sys_clk = ~sys_clk;

  always begin
    #(usb_half);
    if (usb_clock_on) usb_clk = ~usb_clk;
  end

  always begin
    #(engine_half);
    engine_clk = ~engine_clk;
  end

  always begin
    #2_000_000;
    usb_half    = 8200 + $urandom_range(0, 260);
    engine_half = 9900 + $urandom_range(0, 200);
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic usb_rst_n    = 1'b0;
  logic sys_rst_n    = 1'b0;
  logic engine_rst_n = 1'b0;

  task automatic reset_usb(input bit level);
    if (!level) usb_rst_n = 1'b0;
    else begin @(posedge usb_clk); #1; usb_rst_n = 1'b1; end
  endtask

  task automatic reset_sys(input bit level);
    if (!level) sys_rst_n = 1'b0;
    else begin @(posedge sys_clk); #1; sys_rst_n = 1'b1; end
  endtask

  task automatic reset_engine(input bit level);
    if (!level) engine_rst_n = 1'b0;
    else begin @(posedge engine_clk); #1; engine_rst_n = 1'b1; end
  endtask

  // The shell reset of clk_sys is low with the host logic reset, on a clk_sys
  // soft reset, and when a test holds it.
  logic shell_hold_n       = 1'b1;
  logic soft_shell_reset   = 1'b0;
  int   soft_shell_resets  = 0;

  assign shell_rst_n = sys_rst_n && shell_hold_n && !soft_shell_reset;

  task automatic reset_shell(input bit level);
    if (!level) shell_hold_n = 1'b0;
    else begin @(posedge sys_clk); #1; shell_hold_n = 1'b1; end
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [7:0]     usb_data_in;
  logic [7:0]     usb_data_out;
  logic [7:0]     usb_data_off;
  logic           usb_rxf_n;
  logic           usb_txe_n;
  logic           usb_rd_n;
  logic           usb_wr_n;
  logic           usb_oe_n;
  logic           usb_siwu_n;
  logic [7:0]     port_up = 8'hA5;
  logic           pll_locked = 1'b1;
  logic [15:0]    rpc_udp_port;
  logic [47:0]    switch_mac;
  logic           soft_reset_engine;
  logic           soft_reset_sdram;
  logic           soft_reset_usb;
  logic [7:0]     soft_reset_rx;
  logic           soft_reset_sys;
  logic [15:0]    cfg_addr;
  logic           cfg_wr;
  logic [31:0]    cfg_wdata;
  logic           cfg_rd;
  logic [31:0]    cfg_rdata;
  logic           shell_rst_n;
  logic [PORTS-1:0]       rx_frames_add      = '0;
  logic [PORTS-1:0][10:0] rx_bytes_add       = '0;
  logic [PORTS-1:0]       rx_fcs_errors_add  = '0;
  logic [PORTS-1:0][1:0]  rx_runts_add       = '0;
  logic [PORTS-1:0][1:0]  rx_cut_add         = '0;
  logic [PORTS-1:0]       tx_frames_add      = '0;
  logic [PORTS-1:0][10:0] tx_bytes_add       = '0;
  logic [PORTS-1:0]       pause_sent_add     = '0;
  logic [PORTS-1:0]       pause_received_add = '0;
  logic                   rx_counted         = 1'b0;
  logic [2:0]             rx_counted_port    = '0;
  logic                   rx_counted_rpc     = 1'b0;
  logic                   drop_counted       = 1'b0;
  logic [2:0]             drop_counted_port  = '0;
  drop_cause_t            drop_counted_cause = DROP_NONE;
  logic           engine_running;
  logic           hreq_valid;
  host_req_t      hreq;
  logic           hreq_ready;
  logic           hrsp_valid;
  host_rsp_t      hrsp;

  host_port_ooc dut (.*);

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  int checks = 0;
  int errors = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // USB bridge model
  // --------------------------------------------------------------------------
  // Pins change just after the rising edge and are sampled on it, as in the
  // synchronous FIFO mode. A byte moves at an edge where RD# and RXF# are
  // both low, or WR# and TXE# are both low.
  byte unsigned to_device [$];
  byte unsigned to_host   [$];

  int unsigned rxf_gap_percent  = 0;
  int unsigned txe_gap_percent  = 0;
  bit          host_reading     = 1'b1;
  int unsigned host_buffer      = 512;

  logic       model_rxf_n  = 1'b1;
  logic       model_txe_n  = 1'b1;
  logic       model_drive  = 1'b0;
  logic [7:0] model_data   = 8'h00;
  logic       oe_n_before  = 1'b1;

  always @(posedge usb_clk) begin
    bit rxf_next;

    if (!usb_rd_n && !model_rxf_n) begin
      check(!oe_n_before && !usb_oe_n, "RD# low without OE# low one cycle before");
      check(to_device.size() > 0, "model read from an empty queue");
      if (to_device.size() > 0) void'(to_device.pop_front());
    end

    if (!usb_wr_n && !model_txe_n) begin
      check(usb_data_off == 8'h00, "WR# low while the data bus is not driven");
      check(usb_oe_n, "WR# low while OE# is low");
      to_host.push_back(usb_data_out);
    end

    if (model_drive) check(usb_data_off == 8'hFF, "data bus driven by both sides");
    check(usb_siwu_n, "SIWU asserted");

    oe_n_before <= usb_oe_n;
    model_drive <= !usb_oe_n;

    rxf_next = to_device.size() == 0 || ($urandom_range(0, 99) < rxf_gap_percent);
    model_rxf_n <= rxf_next;
    model_data  <= (to_device.size() > 0) ? to_device[0] : 8'h00;
    model_txe_n <= !host_reading || to_host.size() >= host_buffer ||
                   ($urandom_range(0, 99) < txe_gap_percent);
  end

  assign usb_rxf_n   = model_rxf_n;
  assign usb_txe_n   = model_txe_n;
  assign usb_data_in = model_drive ? model_data : (usb_data_off[0] ? 8'hEE : usb_data_out);

  // --------------------------------------------------------------------------
  // cfg bus unit: worker address table at 0x0200 to 0x02FF
  // --------------------------------------------------------------------------
  logic [31:0] unit_table [256];
  logic [31:0] unit_data_q [3];
  int          cfg_writes = 0;
  logic        cfg_rd_last = 1'b0;
  logic        cfg_wr_last = 1'b0;

  always @(posedge sys_clk) begin
    unit_data_q[0] <= (cfg_rd && cfg_addr[15:8] == 8'h02) ? unit_table[cfg_addr[7:0]] : 32'h0;
    unit_data_q[1] <= unit_data_q[0];
    unit_data_q[2] <= unit_data_q[1];
    if (cfg_wr && cfg_addr[15:8] == 8'h02) begin
      unit_table[cfg_addr[7:0]] <= cfg_wdata;
      cfg_writes++;
    end
    if (sys_rst_n) begin
      check(!(cfg_rd && cfg_rd_last), "cfg_rd longer than one cycle");
      check(!(cfg_wr && cfg_wr_last), "cfg_wr longer than one cycle");
      check(!(cfg_rd && cfg_wr), "cfg_rd and cfg_wr together");
    end
    cfg_rd_last <= cfg_rd;
    cfg_wr_last <= cfg_wr;
  end

  // Data is on the bus in exactly the third cycle after cfg_rd, as from a
  // block's bus stage, decode and read data register, and zero otherwise, so
  // a read sampled one cycle early or late returns zero.
  assign cfg_rdata = unit_data_q[2];

  // --------------------------------------------------------------------------
  // Port counter events and reference counts
  // --------------------------------------------------------------------------
  // Events are drawn for the coming cycle and pass one register, as at their
  // sources, before the bank sees them. The reference counts take an event
  // at the edge that loads that register.
  localparam int FIELDS          = 16;
  localparam int COUNTER_WORDS   = PORTS * FIELDS;
  localparam int F_RX_FRAMES     = 0;
  localparam int F_RX_BYTES      = 1;
  localparam int F_RX_RUNTS      = 3;
  localparam int F_RX_CUT        = 4;
  localparam int F_RX_RPC        = 5;
  localparam int F_RX_OTHER      = 6;
  localparam int F_DROP_FIRST    = 7;
  localparam int F_DROP_LAST     = 11;
  localparam int F_TX_BYTES      = 13;

  localparam drop_cause_t FIELD_CAUSE [5] = '{DROP_NOT_RPC, DROP_NO_WORKER, DROP_PORT_DOWN,
                                              DROP_HEADROOM, DROP_RESET};

  int unsigned event_next   [PORTS][FIELDS];
  logic [31:0] model_count  [PORTS][FIELDS];
  int unsigned byte_credit  [PORTS][2];
  bit          stray_drop   = 1'b0;
  int unsigned event_percent = 0;
  bit          core_events  = 1'b1;
  longint      sys_cycle    = 0;

  function automatic bit is_core(input int field);
    return field >= F_RX_RPC && field <= F_DROP_LAST;
  endfunction

  function automatic int byte_slot(input int field);
    return field == F_RX_BYTES ? 0 : 1;
  endfunction

  // largest amount one source register carries
  function automatic int unsigned field_limit(input int field);
    case (field)
      F_RX_BYTES, F_TX_BYTES: return 2047;
      F_RX_RUNTS:             return 2;
      F_RX_CUT:               return 3;
      default:                return 1;
    endcase
  endfunction

  // One frame and one drop decision per cycle reach the bank from
  // switch_core, so a core event replaces any other of its kind.
  function automatic void add_event(input int port, input int field, input int unsigned amount);
    if (field == F_RX_RPC || field == F_RX_OTHER) begin
      for (int p = 0; p < PORTS; p++) begin
        event_next[p][F_RX_RPC]   = 0;
        event_next[p][F_RX_OTHER] = 0;
      end
    end else if (field >= F_DROP_FIRST && field <= F_DROP_LAST) begin
      stray_drop = 1'b0;
      for (int p = 0; p < PORTS; p++)
        for (int f = F_DROP_FIRST; f <= F_DROP_LAST; f++) event_next[p][f] = 0;
    end
    event_next[port][field] += amount;
    if (event_next[port][field] > field_limit(field)) event_next[port][field] = field_limit(field);
  endfunction

  // Background traffic within the rates the pending counts are sized for: a
  // byte count never exceeds the cycles since the previous one (at most
  // 2,047), runts and cuts come up to two and three a cycle.
  function automatic void draw_events();
    foreach (event_next[p, f]) event_next[p][f] = 0;
    stray_drop = 1'b0;
    if (event_percent == 0) return;
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FIELDS; f++) begin
        if (is_core(f) || $urandom_range(0, 99) >= event_percent) continue;
        if (f == F_RX_BYTES || f == F_TX_BYTES) begin
          int unsigned credit = byte_credit[p][byte_slot(f)];
          if (credit == 0) continue;
          event_next[p][f] = $urandom_range(1, credit);
        end else if (f == F_RX_RUNTS) begin
          event_next[p][f] = $urandom_range(1, 2);
        end else if (f == F_RX_CUT) begin
          event_next[p][f] = $urandom_range(1, 3);
        end else begin
          event_next[p][f] = 1;
        end
      end
    end
    if (core_events && $urandom_range(0, 99) < event_percent)
      add_event($urandom_range(0, PORTS - 1), $urandom_range(F_RX_RPC, F_RX_OTHER), 1);
    if (core_events && $urandom_range(0, 99) < event_percent) begin
      if ($urandom_range(0, 9) == 0) stray_drop = 1'b1;
      else add_event($urandom_range(0, PORTS - 1), $urandom_range(F_DROP_FIRST, F_DROP_LAST), 1);
    end
  endfunction

  // Host reads of counters, watched from reg_valid to reg_done
  bit          watch_on      = 1'b0;
  int          watch_port;
  int          watch_field;
  logic [31:0] watch_values [$];
  longint      watch_start;
  longint      watch_cycles;
  bit          watch_shell_ready;
  longint      shell_ready_at = 0;

  always @(posedge sys_clk) begin
    sys_cycle <= sys_cycle + 1;

    // source registers and reference counts
    rx_counted   <= 1'b0;
    drop_counted <= 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_frames_add[p]      <= shell_rst_n && event_next[p][0] != 0;
      rx_bytes_add[p]       <= shell_rst_n ? 11'(event_next[p][1]) : 11'd0;
      rx_fcs_errors_add[p]  <= shell_rst_n && event_next[p][2] != 0;
      rx_runts_add[p]       <= shell_rst_n ? 2'(event_next[p][3]) : 2'd0;
      rx_cut_add[p]         <= shell_rst_n ? 2'(event_next[p][4]) : 2'd0;
      tx_frames_add[p]      <= shell_rst_n && event_next[p][12] != 0;
      tx_bytes_add[p]       <= shell_rst_n ? 11'(event_next[p][13]) : 11'd0;
      pause_sent_add[p]     <= shell_rst_n && event_next[p][14] != 0;
      pause_received_add[p] <= shell_rst_n && event_next[p][15] != 0;
      if (event_next[p][F_RX_RPC] != 0 || event_next[p][F_RX_OTHER] != 0) begin
        rx_counted      <= shell_rst_n;
        rx_counted_port <= 3'(p);
        rx_counted_rpc  <= event_next[p][F_RX_RPC] != 0;
      end
      for (int f = F_DROP_FIRST; f <= F_DROP_LAST; f++) begin
        if (event_next[p][f] != 0) begin
          drop_counted       <= shell_rst_n;
          drop_counted_port  <= 3'(p);
          drop_counted_cause <= FIELD_CAUSE[f - F_DROP_FIRST];
        end
      end
    end
    if (stray_drop) begin
      drop_counted       <= shell_rst_n;
      drop_counted_port  <= 3'($urandom_range(0, PORTS - 1));
      drop_counted_cause <= ($urandom_range(0, 1) == 0) ? DROP_ERRORED : DROP_NONE;
    end

    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FIELDS; f++) begin
        if (!shell_rst_n) model_count[p][f] = '0;
        else              model_count[p][f] = model_count[p][f] + 32'(event_next[p][f]);
      end
      for (int k = 0; k < 2; k++) begin
        if (event_next[p][k == 0 ? F_RX_BYTES : F_TX_BYTES] != 0) byte_credit[p][k] = 1;
        else if (byte_credit[p][k] < 2047)                       byte_credit[p][k]++;
      end
    end
    if (!shell_rst_n) shell_ready_at = sys_cycle + 1;

    // counter reads
    if (watch_on) begin
      watch_values.push_back(model_count[watch_port][watch_field]);
      if (dut.reg_done) begin
        watch_on     = 1'b0;
        watch_cycles = sys_cycle - watch_start;
      end
    end else if (dut.reg_valid && !dut.reg_write && dut.reg_addr[15:8] == 8'h01 && dut.reg_addr[4]) begin
      watch_on          = 1'b1;
      watch_port        = int'(dut.reg_addr[7:5]);
      watch_field       = int'(dut.reg_addr[3:0]);
      watch_start       = sys_cycle;
      watch_shell_ready = shell_rst_n;
      watch_values.delete();
      watch_values.push_back(model_count[watch_port][watch_field]);
    end

    draw_events();
  end

  // A clk_sys soft reset holds the shell in reset for 16 cycles
  initial forever begin
    @(posedge sys_clk);
    if (soft_reset_sys) begin
      #1 soft_shell_reset = 1'b1;
      soft_shell_resets++;
      repeat (16) @(posedge sys_clk);
      #1 soft_shell_reset = 1'b0;
    end
  end

  // The bank answers nothing while it is in reset
  always @(posedge sys_clk) begin
    if (!shell_rst_n) check(!dut.counter_done, "counter answer while the bank is in reset");
  end

  function automatic logic [15:0] counter_address(input int port, input int field);
    return 16'h0110 + 16'(32 * port) + 16'(field);
  endfunction

  // --------------------------------------------------------------------------
  // Engine stub
  // --------------------------------------------------------------------------
  // Takes a host access in slot 2 of a running engine and answers it a fixed
  // number of cycles later. Table reads return flags derived from the row so
  // that every field of the reply is seen.
  typedef struct {
    longint    due;
    host_rsp_t rsp;
  } pending_t;

  pending_t    engine_pending [$];
  logic [31:0] engine_regs [logic [15:0]];
  logic [ENTRY_DATA-1:0] engine_table [logic [15:0]];
  logic        engine_next_way [logic [15:0]];
  longint      engine_cycle = 0;
  int          engine_slot = 0;
  int unsigned engine_init_cycles = 64;
  int unsigned engine_latency = 9;
  int unsigned engine_hold_next = 0;
  bit          engine_silent = 1'b0;
  int          engine_accepted = 0;
  logic        hreq_valid_last = 1'b0;
  logic        hreq_taken_last = 1'b0;
  host_req_t   hreq_last;

  function automatic host_rsp_t engine_answer(input host_req_t request);
    host_rsp_t rsp = '0;
    if (!request.table_access) begin
      check(request.wdata[ENTRY_DATA-1:32] == '0, "register access with data above bit 31");
      if (request.write) engine_regs[request.addr] = request.wdata[31:0];
      else if (request.addr == REG_ENGINE_ID) rsp.rdata[31:0] = ENGINE_ID_VALUE;
      else if (engine_regs.exists(request.addr)) rsp.rdata[31:0] = engine_regs[request.addr];
    end else if (request.write) begin
      engine_table[request.addr]    = request.wdata;
      engine_next_way[request.addr] = request.next_way;
    end else begin
      if (engine_table.exists(request.addr)) begin
        rsp.rdata    = engine_table[request.addr];
        rsp.next_way = engine_next_way[request.addr];
      end
      rsp.corrected     = request.addr[0];
      rsp.uncorrectable = request.addr[1];
      rsp.busy          = request.addr[15:14] == LOC_STASH && request.addr[2];
      rsp.kick          = request.addr[3:0] ^ 4'h5;
    end
    return rsp;
  endfunction

  always @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      engine_cycle    <= 0;
      engine_slot     <= 0;
      engine_running  <= 1'b0;
      hrsp_valid      <= 1'b0;
      hrsp            <= '0;
      hreq_valid_last <= 1'b0;
      hreq_taken_last <= 1'b0;
      engine_pending.delete();
    end else begin
      engine_cycle <= engine_cycle + 1;
      engine_slot  <= (engine_slot + 1) % 4;
      if (engine_cycle + 1 >= longint'(engine_init_cycles)) engine_running <= 1'b1;

      if (hreq_valid_last && !hreq_taken_last && dut.u_link.engine_side_rst_n) begin
        check(hreq_valid, "hreq_valid dropped before it was accepted");
        check(hreq == hreq_last, "hreq changed while offered");
      end
      hreq_valid_last <= hreq_valid;
      hreq_taken_last <= hreq_valid && hreq_ready;
      hreq_last       <= hreq;

      if (hreq_valid && hreq_ready) begin
        pending_t entry;
        engine_accepted++;
        entry.rsp = engine_answer(hreq);
        entry.due = engine_cycle + longint'(engine_latency) + longint'(engine_hold_next);
        engine_hold_next = 0;
        if (!engine_silent) engine_pending.push_back(entry);
      end

      hrsp_valid <= 1'b0;
      if (engine_pending.size() > 0 && engine_pending[0].due <= engine_cycle) begin
        hrsp_valid <= 1'b1;
        hrsp       <= engine_pending[0].rsp;
        void'(engine_pending.pop_front());
      end
    end
  end

  assign hreq_ready = engine_running && engine_slot == 2;

  always @(posedge engine_clk) begin
    if (!engine_rst_n || !sys_rst_n) check(!hreq_valid, "hreq_valid while a side is in reset");
  end

  // --------------------------------------------------------------------------
  // Soft reset pulses
  // --------------------------------------------------------------------------
  logic [16:0] soft_seen = '0;

  always @(posedge sys_clk) begin
    if (soft_reset_engine) soft_seen[0]    <= 1'b1;
    if (soft_reset_sdram)  soft_seen[1]    <= 1'b1;
    if (soft_reset_usb)    soft_seen[2]    <= 1'b1;
    soft_seen[15:8] <= soft_seen[15:8] | soft_reset_rx;
    if (soft_reset_sys)    soft_seen[16]   <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------
  typedef byte unsigned bytes_t [$];

  byte unsigned sequence_number = 8'h00;
  bytes_t       none;

  task automatic send_command(input byte unsigned opcode, input bytes_t payload);
    sequence_number++;
    to_device.push_back(8'hA5);
    to_device.push_back(opcode);
    to_device.push_back(sequence_number);
    to_device.push_back(8'(payload.size()));
    foreach (payload[i]) to_device.push_back(payload[i]);
  endtask

  task automatic wait_host_bytes(input int count, input int timeout_us, output bit ok);
    longint limit = longint'(timeout_us) * 125;
    ok = 1'b1;
    for (longint cycle = 0; to_host.size() < count; cycle++) begin
      if (cycle >= limit) begin
        ok = 1'b0;
        return;
      end
      @(posedge sys_clk);
    end
  endtask

  task automatic expect_reply(input byte unsigned opcode, input byte unsigned status,
                              input bytes_t payload, input string what,
                              input int timeout_us = 400);
    bit ok;
    byte unsigned header [8];
    int length;
    wait_host_bytes(8, timeout_us, ok);
    check(ok, $sformatf("%s: no reply header", what));
    if (!ok) return;
    foreach (header[i]) header[i] = to_host.pop_front();
    length = {header[7], header[6], header[5], header[4]};
    check(header[0] == 8'h5A, $sformatf("%s: reply start %02x", what, header[0]));
    check(header[1] == opcode, $sformatf("%s: opcode %02x", what, header[1]));
    check(header[2] == sequence_number, $sformatf("%s: sequence %02x, expected %02x", what, header[2], sequence_number));
    check(header[3] == status, $sformatf("%s: status %0d, expected %0d", what, header[3], status));
    check(length == payload.size(), $sformatf("%s: length %0d, expected %0d", what, length, payload.size()));
    if (length != payload.size() || length > 64) return;
    wait_host_bytes(length, timeout_us, ok);
    check(ok, $sformatf("%s: reply payload missing", what));
    if (!ok) return;
    foreach (payload[i]) begin
      byte unsigned got = to_host.pop_front();
      check(got == payload[i], $sformatf("%s: payload byte %0d is %02x, expected %02x", what, i, got, payload[i]));
    end
  endtask

  function automatic bytes_t le16(input logic [15:0] value);
    return '{value[7:0], value[15:8]};
  endfunction

  function automatic bytes_t le32(input logic [31:0] value);
    return '{value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic bytes_t entry_bytes(input logic [ENTRY_DATA-1:0] entry);
    bytes_t result;
    logic [103:0] padded = {4'h0, entry};
    for (int i = 0; i < 13; i++) result.push_back(padded[8*i +: 8]);
    return result;
  endfunction

  task automatic register_read(input logic [15:0] address, input logic [31:0] expected,
                               input string what);
    send_command(8'h01, le16(address));
    expect_reply(8'h01, 8'd0, le32(expected), what);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value,
                                input string what);
    send_command(8'h02, {le16(address), le32(value)});
    expect_reply(8'h02, 8'd0, none, what);
  endtask

  task automatic expect_silence(input int microseconds, input string what);
    repeat (microseconds * 125) @(posedge sys_clk);
    check(to_host.size() == 0, $sformatf("%s: %0d unexpected bytes", what, to_host.size()));
    to_host.delete();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge sys_clk);
  endtask

  // --------------------------------------------------------------------------
  // Expected engine table, kept beside the stub
  // --------------------------------------------------------------------------
  function automatic bytes_t table_reply(input logic [15:0] location,
                                         input logic [ENTRY_DATA-1:0] entry,
                                         input logic next_way);
    bytes_t result = entry_bytes(entry);
    logic [3:0] kick = location[3:0] ^ 4'h5;
    result.push_back({4'h0, next_way, location[15:14] == LOC_STASH && location[2],
                      location[1], location[0]});
    result.push_back({4'h0, kick});
    result.push_back(8'h00);
    return result;
  endfunction

  function automatic logic [ENTRY_DATA-1:0] random_entry();
    return ENTRY_DATA'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  logic [31:0] host_errors_expected   = 0;
  logic [31:0] host_timeouts_expected = 0;

  task automatic test_global_registers();
    register_read(16'h0000, 32'h52505357, "ID");
    register_read(16'h0001, 32'h00020000, "VERSION");
    register_read(16'h0002, 32'h0, "SCRATCH after reset");
    register_write(16'h0002, 32'hCAFEF00D, "SCRATCH write");
    register_read(16'h0002, 32'hCAFEF00D, "SCRATCH read back");
    register_read(16'h0004, 32'd7000, "RPC_UDP_PORT after reset");
    register_write(16'h0004, 32'hFFFF1234, "RPC_UDP_PORT write");
    register_read(16'h0004, 32'h1234, "RPC_UDP_PORT read back");
    check(rpc_udp_port == 16'h1234, "rpc_udp_port output");
    register_read(16'h0005, 32'h0200, "SWITCH_MAC_HI after reset");
    register_read(16'h0006, 32'h00000001, "SWITCH_MAC_LO after reset");
    register_write(16'h0005, 32'h0000_0A0B, "SWITCH_MAC_HI write");
    register_write(16'h0006, 32'h0C0D_0E0F, "SWITCH_MAC_LO write");
    check(switch_mac == 48'h0A0B_0C0D_0E0F, "switch_mac output");
    port_up = 8'h5C;
    settle(4);
    register_read(16'h0007, {22'd0, 1'b1, 1'b1, 8'h5C}, "STATUS");
    register_read(16'h000A, 32'h0, "unmapped global");
    register_read(16'h00FF, 32'h0, "unmapped global top");
    register_read(16'h1000, 32'h0, "above engine range");
    register_read(16'hFFFF, 32'h0, "top of address space");
    register_write(16'h0000, 32'h12345678, "write to ID");
    register_read(16'h0000, 32'h52505357, "ID unchanged");
  endtask

  task automatic test_soft_reset();
    soft_seen = '0;
    register_write(16'h0003, 32'h0000_A503, "SOFT_RESET engine, SDRAM, rx");
    settle(4);
    check(soft_seen == 17'h0_A503, $sformatf("soft reset pulses %05x", soft_seen));
    register_read(16'h0003, 32'h0, "SOFT_RESET reads zero");

    // A reset of the USB port gets no reply. The host port stays out of the
    // clk_sys shell reset, so that write is answered.
    soft_seen = '0;
    send_command(8'h02, {le16(16'h0003), le32(32'h0000_0004)});
    expect_silence(20, "SOFT_RESET of the USB port");
    check(soft_seen == 17'h0_0004, "USB port soft reset pulse");
    soft_seen = '0;
    register_write(16'h0003, 32'h0001_0000, "SOFT_RESET of clk_sys");
    check(soft_seen == 17'h1_0000, "clk_sys soft reset pulse");
    register_read(16'h0002, 32'hCAFEF00D, "command after a suppressed reply");
  endtask

  task automatic test_resynchronization();
    to_device.push_back(8'h00);
    to_device.push_back(8'h5A);
    to_device.push_back(8'hFF);
    host_errors_expected += 3;
    register_read(16'h0000, 32'h52505357, "ID after three stray bytes");
    register_read(16'h0008, host_errors_expected, "HOST_ERRORS");
  endtask

  task automatic test_bad_commands();
    bytes_t long_payload;
    send_command(8'h07, '{8'h01, 8'h02, 8'h03});
    expect_reply(8'h07, 8'd1, none, "unknown opcode");
    send_command(8'h00, none);
    expect_reply(8'h00, 8'd1, none, "opcode zero");
    send_command(8'h01, '{8'h00, 8'h00, 8'h00});
    expect_reply(8'h01, 8'd2, none, "REG_READ with three bytes");
    send_command(8'h02, '{8'h02, 8'h00, 8'h11});
    expect_reply(8'h02, 8'd2, none, "REG_WRITE with three bytes");
    send_command(8'h03, le16(16'hC000));
    expect_reply(8'h03, 8'd2, none, "TABLE_READ of target 3");
    send_command(8'h03, le16(16'h8008));
    expect_reply(8'h03, 8'd2, none, "TABLE_READ of stash slot 8");
    send_command(8'h03, le16(16'h9FFF));
    expect_reply(8'h03, 8'd2, none, "TABLE_READ of stash slot 8191");
    send_command(8'h04, {le16(16'h0001), entry_bytes('0)});
    expect_reply(8'h04, 8'd2, none, "TABLE_WRITE with fifteen bytes");
    send_command(8'h05, {le32(0), le32(16)});
    expect_reply(8'h05, 8'd4, none, "TRACE_READ");
    send_command(8'h05, none);
    expect_reply(8'h05, 8'd2, none, "TRACE_READ without payload");
    for (int i = 0; i < 255; i++) long_payload.push_back(8'hA5);
    send_command(8'h09, long_payload);
    expect_reply(8'h09, 8'd1, none, "unknown opcode with 255 bytes of 0xA5");
    register_read(16'h0002, 32'hCAFEF00D, "command after a long payload");
    register_read(16'h0008, host_errors_expected, "HOST_ERRORS unchanged");
  endtask

  task automatic test_cfg_bus();
    int writes_before = cfg_writes;
    register_write(16'h0201, 32'h1122_3344, "worker 0 MAC low");
    register_write(16'h02FF, 32'h0000_1B58, "worker 63 UDP port");
    check(cfg_writes == writes_before + 2, "cfg writes seen by the unit");
    register_read(16'h0201, 32'h1122_3344, "worker 0 MAC low read back");
    register_read(16'h02FF, 32'h0000_1B58, "worker 63 UDP port read back");
    register_read(16'h0100, 32'h0, "port 0 config without a unit");
    register_read(16'h0300, 32'h0, "trace range without a unit");
    register_read(16'h03FF, 32'h0, "top of clk_sys range");
  endtask

  // A counter read must return one of the reference counts between the edge
  // that ends its reg_valid cycle and reg_done, so it holds every event
  // counted up to and in that cycle. reg_done comes 9 to 136 cycles after
  // reg_valid, and at most 135 cycles after the shell reset ends.
  localparam longint READ_LATENCY_MIN = 9;
  localparam longint READ_LATENCY_MAX = 136;
  localparam longint READ_AFTER_RESET = 135;

  task automatic counter_read(input int port, input int field, input string what,
                              output logic [31:0] value);
    send_command(8'h01, le16(counter_address(port, field)));
    counter_reply(port, field, what, value);
  endtask

  task automatic counter_reply(input int port, input int field, input string what,
                               output logic [31:0] value);
    bit           ok;
    bit           found;
    byte unsigned header [8];
    byte unsigned data [4];
    longint       limit;

    value = 'x;
    wait_host_bytes(12, 400, ok);
    check(ok, $sformatf("%s: no reply", what));
    if (!ok) return;
    foreach (header[i]) header[i] = to_host.pop_front();
    foreach (data[i]) data[i] = to_host.pop_front();
    check(header[0] == 8'h5A && header[1] == 8'h01 && header[2] == sequence_number && header[3] == 8'd0 &&
          {header[7], header[6], header[5], header[4]} == 32'd4,
          $sformatf("%s: reply header %p", what, header));
    value = {data[3], data[2], data[1], data[0]};

    check(!watch_on && watch_port == port && watch_field == field,
          $sformatf("%s: read not seen at the register file", what));
    found = 1'b0;
    foreach (watch_values[i]) if (watch_values[i] == value) found = 1'b1;
    check(found, $sformatf("%s: port %0d field %0d read %0d, counts in the read window %0d to %0d",
                           what, port, field, value, watch_values[0], watch_values[$]));
    limit = watch_start + READ_LATENCY_MAX;
    if (shell_ready_at + READ_AFTER_RESET > limit) limit = shell_ready_at + READ_AFTER_RESET;
    check(watch_cycles >= READ_LATENCY_MIN && watch_start + watch_cycles <= limit,
          $sformatf("%s: answered %0d cycles after reg_valid, %0d cycles after the shell reset",
                    what, watch_cycles, watch_start + watch_cycles - shell_ready_at));
  endtask

  task automatic counter_check(input int port, input int field, input string what);
    logic [31:0] value;
    counter_read(port, field, what, value);
  endtask

  // An event on the counter being read, offset cycles after its reg_valid
  task automatic counter_race(input int port, input int field, input int offset,
                              input int unsigned amount, input string what);
    fork
      begin
        do begin @(posedge sys_clk); #1; end while (dut.reg_valid !== 1'b1);
        repeat (offset) begin @(posedge sys_clk); #1; end
        add_event(port, field, amount);
      end
      counter_check(port, field, what);
    join
  endtask

  task automatic wait_shell_clear();
    while (!shell_rst_n || sys_cycle < shell_ready_at + 130) @(posedge sys_clk);
  endtask

  task automatic test_counters();
    logic [31:0] value;
    logic [31:0] previous;

    // every counter with traffic running, then quiet and exact
    wait_shell_clear();
    event_percent = 40;
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < FIELDS; f++)
        counter_check(p, f, $sformatf("counter %0d of port %0d under traffic", f, p));
    event_percent = 0;
    settle(300);
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < FIELDS; f++) begin
        counter_read(p, f, $sformatf("counter %0d of port %0d at rest", f, p), value);
        check(value == model_count[p][f], $sformatf("port %0d field %0d at rest: %0d, expected %0d",
                                                   p, f, value, model_count[p][f]));
      end

    // an event in the reg_valid cycle is counted, a later one may be
    foreach (model_count[p, f]) begin
      if ((p + f) % 5 != 0) continue;
      previous = model_count[p][f];
      counter_race(p, f, 0, (f == F_RX_BYTES || f == F_TX_BYTES) ? 1500 : 1,
                   $sformatf("port %0d field %0d, event in the reg_valid cycle", p, f));
      counter_read(p, f, "read after the race", value);
      check(value != previous, $sformatf("port %0d field %0d: racing event lost", p, f));
    end
    for (int offset = 1; offset < 4; offset++)
      counter_race(3, F_RX_RPC, offset, 1, $sformatf("event %0d cycles after reg_valid", offset));
    event_percent = 60;
    for (int i = 0; i < 24; i++)
      counter_race($urandom_range(0, PORTS - 1), $urandom_range(0, FIELDS - 1), $urandom_range(0, 2), 1,
                   "racing event under traffic");
    event_percent = 0;

    // Reads aimed so that the scanner reaches the counter two or three
    // cycles after reg_valid, with an event on it in the reg_valid cycle. Two
    // cycles is a visit too early to answer, three is the earliest that may.
    for (int ahead = 2; ahead <= 3; ahead++) begin
      int     hits  = 0;
      longint delay = 40;
      for (int attempt = 0; attempt < 150 && hits < 6; attempt++) begin
        int     index = (int'(dut.u_counters.scan_q) + int'(delay) + ahead) % COUNTER_WORDS;
        longint sent  = sys_cycle;
        fork
          begin
            do begin @(posedge sys_clk); #1; end while (dut.reg_valid !== 1'b1);
            if ((int'(dut.u_counters.scan_q) + ahead) % COUNTER_WORDS == index) hits++;
            delay = sys_cycle - sent;
            add_event(index / FIELDS, index % FIELDS, 1);
          end
          counter_check(index / FIELDS, index % FIELDS,
                        $sformatf("read with the scanner %0d cycles ahead", ahead));
        join
      end
      check(hits >= 6, $sformatf("%0d reads with the scanner %0d cycles ahead", hits, ahead));
    end
  endtask

  task automatic test_counter_resets();
    logic [31:0] value;

    // Reads held while the bank is in reset. The first three counters are
    // visited in the first three cycles after the reset, before the bank sees
    // the request, so their answers take the longest.
    event_percent = 30;
    for (int i = 0; i < 3; i++) begin
      int port  = (i == 0) ? 2 : 0;
      int field = (i == 0) ? F_RX_CUT : (i == 1) ? F_RX_FRAMES : F_RX_BYTES;
      settle(200);
      reset_shell(1'b0);
      settle(5);
      send_command(8'h01, le16(counter_address(port, field)));
      settle(2000);
      check(to_host.size() == 0, "counter read answered while the bank is in reset");
      fork
        counter_reply(port, field, "read held over a shell reset", value);
        begin settle(40); reset_shell(1'b1); end
      join
      if (i > 0)
        check(watch_start + watch_cycles == shell_ready_at + READ_AFTER_RESET - 3 + longint'(i),
              $sformatf("counter %0d answered %0d cycles after the shell reset", i - 1,
                        watch_start + watch_cycles - shell_ready_at));
    end

    // a read whose reg_valid is the first cycle after the reset
    for (int i = 0; i < 4; i++) begin
      int port  = $urandom_range(0, PORTS - 1);
      int field = (i == 0) ? F_RX_BYTES : $urandom_range(0, FIELDS - 1);
      reset_shell(1'b0);
      settle(20);
      fork
        begin
          do begin @(posedge sys_clk); #1; end while (dut.reg_valid !== 1'b1);
          shell_hold_n = 1'b1;
        end
        counter_check(port, field, "read in the first cycle after the shell reset");
      join
      check(watch_start == shell_ready_at, $sformatf("reset ended in cycle %0d, reg_valid in %0d",
                                                     shell_ready_at, watch_start));
    end

    // reads during the clear pass
    reset_shell(1'b0);
    settle(8);
    reset_shell(1'b1);
    settle(60);
    counter_check(7, F_TX_BYTES, "read during the clear pass");
    counter_check(0, F_RX_FRAMES, "read just after the clear pass");

    // a reset in mid-read
    wait_shell_clear();
    fork
      counter_check(5, F_RX_OTHER, "read cut by a shell reset");
      begin
        do begin @(posedge sys_clk); #1; end while (dut.reg_valid !== 1'b1);
        settle(3);
        reset_shell(1'b0);
        settle(30);
        reset_shell(1'b1);
      end
    join

    // SOFT_RESET of clk_sys clears every counter
    event_percent = 0;
    settle(300);
    register_write(16'h0003, 32'h0001_0000, "SOFT_RESET of clk_sys");
    settle(40);
    for (int f = 0; f < FIELDS; f++) begin
      counter_read(6, f, "counter after a clk_sys soft reset", value);
      check(value == 0, $sformatf("port 6 field %0d is %0d after a soft reset", f, value));
    end
  endtask

  task automatic test_engine_access();
    logic [ENTRY_DATA-1:0] entry [3];
    register_read(16'h0400, 32'h454E4731, "ENGINE_ID");
    register_write(16'h0402, 32'h0000_0040, "THRESHOLD write");
    register_read(16'h0402, 32'h0000_0040, "THRESHOLD read back");
    register_write(16'h0FFF, 32'hA1B2_C3D4, "top engine register write");
    register_read(16'h0FFF, 32'hA1B2_C3D4, "top engine register read");

    foreach (entry[i]) entry[i] = random_entry();
    send_command(8'h04, {le16(16'h0005), entry_bytes(entry[0]), 8'h01});
    expect_reply(8'h04, 8'd0, none, "TABLE_WRITE way 0 row 5");
    send_command(8'h04, {le16(16'h5FFF), entry_bytes(entry[1]), 8'h00});
    expect_reply(8'h04, 8'd0, none, "TABLE_WRITE way 1 row 8191");
    send_command(8'h04, {le16(16'h8007), entry_bytes(entry[2]), 8'h01});
    expect_reply(8'h04, 8'd0, none, "TABLE_WRITE stash slot 7");
    send_command(8'h03, le16(16'h0005));
    expect_reply(8'h03, 8'd0, table_reply(16'h0005, entry[0], 1'b1), "TABLE_READ way 0 row 5");
    send_command(8'h03, le16(16'h5FFF));
    expect_reply(8'h03, 8'd0, table_reply(16'h5FFF, entry[1], 1'b0), "TABLE_READ way 1 row 8191");
    send_command(8'h03, le16(16'h8007));
    expect_reply(8'h03, 8'd0, table_reply(16'h8007, entry[2], 1'b1), "TABLE_READ stash slot 7");
    send_command(8'h03, le16(16'h4002));
    expect_reply(8'h03, 8'd0, table_reply(16'h4002, '0, 1'b0), "TABLE_READ of an unwritten row");
  endtask

  task automatic test_engine_not_running();
    engine_init_cycles = 32'hFFFF_FFFF;
    reset_engine(1'b0);
    settle(20);
    reset_engine(1'b1);
    settle(20);
    register_read(16'h0007, {22'd0, 1'b0, 1'b1, port_up}, "STATUS with the engine stopped");
    send_command(8'h01, le16(16'h0400));
    expect_reply(8'h01, 8'd3, none, "engine access while not running", 5);
    register_read(16'h0009, host_timeouts_expected, "HOST_TIMEOUTS unchanged by a refusal");
  endtask

  task automatic test_engine_timeout();
    longint start;
    longint elapsed;

    // no answer at all
    engine_init_cycles = 16;
    reset_engine(1'b0);
    settle(4);
    reset_engine(1'b1);
    settle(200);
    engine_silent = 1'b1;
    send_command(8'h01, le16(16'h0400));
    start = $time;
    expect_reply(8'h01, 8'd3, none, "engine access without an answer");
    elapsed = ($time - start) / 1_000_000;
    check(elapsed >= 100 && elapsed <= 106, $sformatf("time-out after %0d us", elapsed));
    host_timeouts_expected++;
    engine_silent = 1'b0;
    reset_engine(1'b0);
    settle(4);
    reset_engine(1'b1);
    settle(200);

    // a late answer must not be taken for the next access
    engine_regs[16'h0403] = 32'h1111_1111;
    engine_regs[16'h0404] = 32'h2222_2222;
    engine_hold_next = 6000;
    send_command(8'h01, le16(16'h0403));
    expect_reply(8'h01, 8'd3, none, "engine access answered after 120 us");
    host_timeouts_expected++;
    register_read(16'h0404, 32'h2222_2222, "access after a late answer");
    register_read(16'h0403, 32'h1111_1111, "second access after a late answer");
    register_read(16'h0009, host_timeouts_expected, "HOST_TIMEOUTS after time-outs");
  endtask

  task automatic test_engine_reset();
    // reset in mid-access
    engine_hold_next = 500;
    send_command(8'h01, le16(16'h0400));
    settle(400);
    reset_engine(1'b0);
    expect_reply(8'h01, 8'd3, none, "engine reset in mid-access");
    host_timeouts_expected++;

    // access offered while the engine is in reset, running at once after it
    engine_init_cycles = 0;
    send_command(8'h01, le16(16'h0400));
    settle(300);
    reset_engine(1'b1);
    expect_reply(8'h01, 8'd0, le32(32'h454E4731), "access held over an engine reset");

    // access waiting at the bridge when the engine reset ends, taken in the
    // first slot 2 of an engine that runs from its first cycle
    // The request needs two cycles of reset release and three of crossing.
    reset_engine(1'b0);
    settle(50);
    send_command(8'h01, le16(16'h0400));
    wait (dut.eng_req_valid === 1'b1);
    settle(20);
    reset_engine(1'b1);
    begin
      longint released_at = engine_cycle;
      wait (hreq_valid === 1'b1);
      check(engine_cycle - released_at <= 6,
            $sformatf("hreq_valid %0d engine cycles after the reset ends", engine_cycle - released_at));
    end
    expect_reply(8'h01, 8'd0, le32(32'h454E4731), "access in the first cycles after an engine reset");
    engine_init_cycles = 64;
  endtask

  task automatic test_usb_clock_stop();
    // stop without reset, with commands and replies in flight
    for (int i = 0; i < 6; i++) send_command(8'h01, le16(16'h0000));
    settle(30);
    usb_clock_on = 1'b0;
    settle(12500);
    usb_clock_on = 1'b1;
    begin
      byte unsigned last = sequence_number;
      for (int i = 5; i >= 0; i--) begin
        sequence_number = last - 8'(i);
        expect_reply(8'h01, 8'd0, le32(32'h52505357), $sformatf("reply %0d across a clock stop", 5 - i));
      end
      sequence_number = last;
    end

    // stop with the domain held in reset, as the clock monitor does
    for (int i = 0; i < 4; i++) send_command(8'h01, le16(16'h0001));
    settle(20);
    usb_clock_on = 1'b0;
    reset_usb(1'b0);
    settle(2000);
    check(!dut.link_active, "link inactive while the USB domain is in reset");
    check_bridge_free();
    usb_clock_on = 1'b1;
    to_device.delete();
    settle(50);
    reset_usb(1'b1);
    settle(200);
    to_host.delete();
    register_read(16'h0001, 32'h00020000, "VERSION after a clock stop with reset");
  endtask

  // The bridge must stay free while the USB domain is held: the reply bytes
  // are dropped and the command sequencer returns to its start.
  task automatic check_bridge_free();
    check(dut.u_bridge.state_q == dut.u_bridge.CMD_START, "bridge idle while the USB domain is in reset");
    check(dut.tx_ready, "reply stream not blocked while the USB domain is in reset");
  endtask

  task automatic test_usb_reset_first_cycle();
    // partial command, then a reset of the USB domain alone
    to_device.push_back(8'hA5);
    to_device.push_back(8'h01);
    settle(100);
    reset_usb(1'b0);
    settle(10);
    to_device.delete();
    // This command is waiting at the pins when the reset ends.
    send_command(8'h01, le16(16'h0002));
    reset_usb(1'b1);
    expect_reply(8'h01, 8'd0, le32(32'hCAFEF00D), "command waiting when the USB reset ends");
  endtask

  task automatic test_sys_reset();
    // reset of the host logic in clk_sys while a reply is on its way
    register_write(16'h0002, 32'h0BAD_CAFE, "SCRATCH before clk_sys reset");
    host_reading = 1'b0;
    send_command(8'h01, le16(16'h0002));
    settle(300);
    reset_sys(1'b0);
    settle(20);
    host_reading = 1'b1;
    settle(200);
    to_host.delete();
    to_device.delete();
    send_command(8'h01, le16(16'h0002));
    reset_sys(1'b1);
    expect_reply(8'h01, 8'd0, le32(32'h0), "command waiting when the clk_sys reset ends");
    register_read(16'h0400, 32'h454E4731, "engine access after a clk_sys reset");
    host_errors_expected   = 0;
    host_timeouts_expected = 0;
    register_read(16'h0002, 32'h0, "SCRATCH cleared by the clk_sys reset");
    register_write(16'h0002, 32'hCAFEF00D, "SCRATCH restored");
  endtask

  task automatic test_sys_reset_owed_answer();
    // clk_sys reset while the engine still owes an answer
    engine_regs[16'h0405] = 32'h5555_0001;
    engine_regs[16'h0406] = 32'h6666_0002;
    engine_hold_next = 2000;
    send_command(8'h01, le16(16'h0405));
    wait (dut.u_link.outstanding_q === 1'b1);
    settle(10);
    reset_sys(1'b0);
    settle(100);
    to_device.delete();
    to_host.delete();
    send_command(8'h01, le16(16'h0406));
    reset_sys(1'b1);
    expect_reply(8'h01, 8'd0, le32(32'h6666_0002), "engine access while an older answer is owed");
    register_write(16'h0002, 32'hCAFEF00D, "SCRATCH restored");
  endtask

  task automatic test_flow_control();
    // the host stops reading until both FIFOs are full
    host_reading = 1'b0;
    for (int i = 0; i < 600; i++) send_command(8'h01, le16(16'h0002));
    settle(125 * 300);
    check(to_device.size() > 0, "commands held back by a full reply path");
    host_reading = 1'b1;
    begin
      byte unsigned last = sequence_number;
      for (int i = 599; i >= 0; i--) begin
        sequence_number = last - 8'(i);
        expect_reply(8'h01, 8'd0, le32(32'hCAFEF00D), "reply after flow control", 2000);
      end
      sequence_number = last;
    end
  endtask

  task automatic test_random(input int count);
    rxf_gap_percent = 30;
    txe_gap_percent = 30;
    for (int n = 0; n < count; n++) begin
      int kind = $urandom_range(0, 5);
      case (kind)
        0: register_read(16'h0000, 32'h52505357, "random ID");
        1: begin
          logic [31:0] value = $urandom;
          register_write(16'h0002, value, "random SCRATCH write");
          register_read(16'h0002, value, "random SCRATCH read");
        end
        2: begin
          logic [15:0] address = 16'h0600 + 16'($urandom_range(0, 255));
          logic [31:0] value = $urandom;
          register_write(address, value, "random engine write");
          register_read(address, value, "random engine read");
        end
        3: begin
          logic [15:0] location = {2'($urandom_range(0, 1)), 1'b0, 13'($urandom)};
          logic [ENTRY_DATA-1:0] entry = random_entry();
          logic next_way = 1'($urandom);
          byte unsigned way_byte = {7'($urandom), next_way};
          send_command(8'h04, {le16(location), entry_bytes(entry), way_byte});
          expect_reply(8'h04, 8'd0, none, "random TABLE_WRITE");
          send_command(8'h03, le16(location));
          expect_reply(8'h03, 8'd0, table_reply(location, entry, next_way), "random TABLE_READ");
        end
        4: begin
          event_percent = $urandom_range(0, 50);
          counter_check($urandom_range(0, PORTS - 1), $urandom_range(0, FIELDS - 1), "random counter");
        end
        default: begin
          int address = $urandom_range(0, 255);
          logic [31:0] value = $urandom;
          register_write(16'h0200 + 16'(address), value, "random cfg write");
          register_read(16'h0200 + 16'(address), value, "random cfg read");
        end
      endcase
    end
    rxf_gap_percent = 0;
    txe_gap_percent = 0;
    event_percent   = 0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int errors_reported = 0;

  function automatic void report(input string name);
    $display("%10.3f us  %-20s %s", $realtime / 1.0e6, name,
             (errors == errors_reported) ? "pass" : $sformatf("%0d errors", errors - errors_reported));
    errors_reported = errors;
  endfunction

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (unit_table[i]) unit_table[i] = '0;
    #100_000;
    reset_sys(1'b1);
    reset_engine(1'b1);
    reset_usb(1'b1);
    settle(100);

    test_global_registers();       report("global registers");
    test_soft_reset();             report("soft reset");
    test_resynchronization();      report("resynchronization");
    test_bad_commands();           report("bad commands");
    test_cfg_bus();                report("cfg bus");
    test_counters();               report("port counters");
    test_counter_resets();         report("counter resets");
    test_engine_access();          report("engine access");
    test_engine_not_running();     report("engine not running");
    test_engine_timeout();         report("engine time-out");
    test_engine_reset();           report("engine reset");
    test_usb_clock_stop();         report("USB clock stop");
    test_usb_reset_first_cycle();  report("USB reset");
    test_sys_reset();              report("clk_sys reset");
    test_sys_reset_owed_answer();  report("owed engine answer");
    test_flow_control();           report("flow control");
    test_random(300);              report("random commands");

    register_read(16'h0008, host_errors_expected, "HOST_ERRORS at the end");
    register_read(16'h0009, host_timeouts_expected, "HOST_TIMEOUTS at the end");
    settle(100);
    check(to_host.size() == 0, "no bytes left over at the end");

    $display("host_port_tb: seed %0d, %0d checks, %0d errors", seed, checks, errors);
    if (errors != 0 || checks < 1000) $fatal(1, "host_port_tb: FAIL");
    $display("host_port_tb: PASS");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $fatal(1, "host_port_tb: FAIL, simulation time limit");
  end

endmodule

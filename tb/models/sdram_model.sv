// ============================================================================
// sdram_model.sv : 16-bit SDR SDRAM with timing checks
// ============================================================================

`timescale 1ps/1ps

module sdram_model #(
  // command spacing in clocks
  parameter int INIT_NOP_CYCLES  = 10000,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 4,
  parameter int T_RC             = 6,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int T_RFC            = 7,
  parameter int T_REFI           = 780,
  parameter int T_REFI_TOLERANCE = 20,

  // Pin timing in ps. The I/O budget gives no figures for CAS latency 2 or
  // for the shortest clock period, so those are typical of the same grade.
  parameter int T_IS_PS          = 1500,
  parameter int T_IH_PS          = 800,
  parameter int T_AC_CL3_PS      = 5400,
  parameter int T_AC_CL2_PS      = 6000,
  parameter int T_OH_PS          = 2500,
  parameter int T_HZ_PS          = 5400,
  parameter int T_CK_CL3_MIN_PS  = 7000,
  parameter int T_CK_CL2_MIN_PS  = 10000
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  inout  wire  [15:0] dq
);

  // ==========================================================================
  // Results seen by the testbench
  // ==========================================================================
  int     violations      = 0;
  int     figure_count [string];

  bit     init_done       = 1'b0;
  bit     mode_valid      = 1'b0;
  int     mode_cas_latency;
  int     mode_burst_length;
  bit     mode_interleaved;
  bit     mode_single_write;

  longint cycle           = 0;
  longint active_count    = 0;
  longint read_count      = 0;
  longint write_count     = 0;
  longint precharge_count = 0;
  longint refresh_count   = 0;
  longint mode_count      = 0;
  longint write_words     = 0;
  longint read_words      = 0;
  longint unwritten_reads = 0;
  longint refresh_interval_max = 0;

  // ==========================================================================
  // State
  // ==========================================================================
  localparam longint NEVER = -1_000_000_000;

  typedef struct packed {
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  column;
  } location_t;

  logic [15:0] memory [int];

  bit          bank_open [4];
  logic [12:0] bank_row [4];
  longint      act_cycle [4];
  longint      pre_cycle [4];
  longint      write_end [4];
  longint      mrs_cycle;
  longint      ref_cycle;

  // Bursts are kept as one location per data edge, counted in active edges
  // (tick), so that a clock suspend on CKE shifts them.
  longint      tick = 0;
  location_t   read_at [longint];
  location_t   write_at [longint];
  logic [1:0]  dqm_at [longint];

  int          nop_run;
  bit          init_precharged;
  int          init_refreshes;
  bit          init_mode_set;

  bit          refresh_chain;
  longint      refresh_index;
  longint      refresh_lateness_min;
  longint      refresh_last;
  bit          clock_reported;

  bit          cke_q = 1'b0;
  realtime     edge_time = 0;
  realtime     control_change = 0;
  realtime     address_change = 0;
  realtime     mask_change = 0;
  realtime     data_change = 0;
  bit          edge_command = 1'b0;
  bit          edge_write = 1'b0;

  // DQ output, one enable per byte
  logic [15:0] out_value = 16'h0000;
  logic [1:0]  out_enable = 2'b00;
  logic [15:0] out_expected = 16'h0000;
  bit          out_settled = 1'b0;

  assign dq[7:0]  = out_enable[0] ? out_value[7:0]  : 8'bz;
  assign dq[15:8] = out_enable[1] ? out_value[15:8] : 8'bz;

  // ==========================================================================
  // Reporting and testbench access
  // ==========================================================================
  function automatic void violation(string figure, string detail);
    violations++;
    if (figure_count.exists(figure)) figure_count[figure]++;
    else figure_count[figure] = 1;
    $error("sdram_model: VIOLATION %s: %s (cycle %0d, %0t)", figure, detail, cycle, $realtime);
  endfunction

  function automatic int count_of(string figure);
    return figure_count.exists(figure) ? figure_count[figure] : 0;
  endfunction

  function automatic void clear_counts();
    violations = 0;
    figure_count.delete();
  endfunction

  function automatic string figures_seen();
    string text = "";
    foreach (figure_count[name]) text = {text, (text == "") ? "" : ", ", name};
    return (text == "") ? "none" : text;
  endfunction

  function automatic int key_of(int bank, int row, int column);
    location_t where;
    where.bank   = 2'(bank);
    where.row    = 13'(row);
    where.column = 9'(column);
    return int'(where);
  endfunction

  function automatic bit written(int bank, int row, int column);
    return memory.exists(key_of(bank, row, column));
  endfunction

  function automatic logic [15:0] peek(int bank, int row, int column);
    int key = key_of(bank, row, column);
    return memory.exists(key) ? memory[key] : 16'hxxxx;
  endfunction

  function automatic void poke(int bank, int row, int column, logic [15:0] value);
    memory[key_of(bank, row, column)] = value;
  endfunction

  // The controller is held in reset: refreshes stop, so the contents are
  // lost and the schedule is no longer checked. Commands already on their way
  // are still checked.
  function automatic void controller_reset();
    refresh_chain = 1'b0;
    memory.delete();
  endfunction

  // Start of power-up, or the end of a controller reset: the contents are
  // lost, because nothing refreshed them, and a full initialization is due.
  function automatic void begin_init();
    init_done       = 1'b0;
    mode_valid      = 1'b0;
    nop_run         = 0;
    init_precharged = 1'b0;
    init_refreshes  = 0;
    init_mode_set   = 1'b0;
    refresh_chain   = 1'b0;
    clock_reported  = 1'b0;
    memory.delete();
    read_at.delete();
    write_at.delete();
  endfunction

  function automatic void report();
    $display("sdram_model: %0d violations (%s); ACT %0d, READ %0d, WRITE %0d, PRE %0d, REF %0d, MRS %0d; words written %0d, read %0d; longest refresh interval %0d cycles",
             violations, figures_seen(), active_count, read_count, write_count, precharge_count,
             refresh_count, mode_count, write_words, read_words, refresh_interval_max);
  endfunction

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank]  = '0;
      act_cycle[bank] = NEVER;
      pre_cycle[bank] = NEVER;
      write_end[bank] = NEVER;
    end
    mrs_cycle = NEVER;
    ref_cycle = NEVER;
    begin_init();
  end

  // ==========================================================================
  // Input setup and hold
  // ==========================================================================
  // CKE and CS# are checked at every edge, the command and address pins at
  // edges with CS# low, DQ at write data edges.
  always @(cke or cs_n) begin
    if ($realtime - edge_time < T_IH_PS && $realtime > T_IH_PS)
      violation("tIH", $sformatf("CKE or CS# changed %0t after the clock edge", $realtime - edge_time));
    control_change = $realtime;
  end

  always @(ras_n or cas_n or we_n or ba or a) begin
    if (edge_command && $realtime - edge_time < T_IH_PS)
      violation("tIH", $sformatf("command or address changed %0t after the clock edge", $realtime - edge_time));
    address_change = $realtime;
  end

  always @(dqm) begin
    if ($realtime - edge_time < T_IH_PS && $realtime > T_IH_PS)
      violation("tIH", $sformatf("DQM changed %0t after the clock edge", $realtime - edge_time));
    mask_change = $realtime;
  end

  always @(dq) begin
    if (edge_write && out_enable == 2'b00 && $realtime - edge_time < T_IH_PS)
      violation("tIH", $sformatf("write data changed %0t after the clock edge", $realtime - edge_time));
    data_change = $realtime;
  end

  function automatic void check_setup(bit command, bit write_data);
    realtime now = $realtime;
    if (now - control_change < T_IS_PS)
      violation("tIS", $sformatf("CKE or CS# changed %0t before the clock edge", now - control_change));
    if (now - mask_change < T_IS_PS)
      violation("tIS", $sformatf("DQM changed %0t before the clock edge", now - mask_change));
    if (command && now - address_change < T_IS_PS)
      violation("tIS", $sformatf("command or address changed %0t before the clock edge", now - address_change));
    if (write_data && now - data_change < T_IS_PS)
      violation("tIS", $sformatf("write data changed %0t before the clock edge", now - data_change));
  endfunction

  // ==========================================================================
  // Command checks
  // ==========================================================================
  function automatic void check_since(string figure, longint since, int minimum, string what);
    if (cycle - since < minimum)
      violation(figure, $sformatf("%s %0d cycles after the previous command, %0d needed", what,
                                 cycle - since, minimum));
  endfunction

  function automatic void check_common(string what);
    check_since("tMRD", mrs_cycle, T_MRD, what);
    check_since("tRFC", ref_cycle, T_RFC, what);
  endfunction

  function automatic void check_all_idle(string what);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_open[bank]) violation("open bank", $sformatf("%s with bank %0d open", what, bank));
      check_since("tRP", pre_cycle[bank], T_RP, $sformatf("%s after precharge of bank %0d", what, bank));
    end
  endfunction

  function automatic void init_command(string what, bit allowed_after_wait);
    if (init_done) return;
    if (nop_run < INIT_NOP_CYCLES)
      violation("init", $sformatf("%s after %0d NOP cycles with CKE high, %0d needed", what, nop_run,
                                  INIT_NOP_CYCLES));
    else if (!allowed_after_wait)
      violation("init", $sformatf("%s before the initialization ends (PRECHARGE ALL %0d, AUTO REFRESH %0d, LOAD MODE REGISTER %0d)",
                                  what, init_precharged, init_refreshes, init_mode_set));
  endfunction

  function automatic void close_bank(int bank, longint start);
    bank_open[bank] = 1'b0;
    pre_cycle[bank] = start;
  endfunction

  function automatic void cut_read(longint from_tick);
    foreach (read_at[at]) if (at >= from_tick) read_at.delete(at);
  endfunction

  function automatic void cut_write(longint from_tick, int bank, bit any_bank);
    foreach (write_at[at])
      if (at >= from_tick && (any_bank || write_at[at].bank == 2'(bank))) write_at.delete(at);
  endfunction

  function automatic int burst_column(int start, int index, int length, bit interleaved);
    int base = start & ~(length - 1);
    if (interleaved) return base | ((start ^ index) & (length - 1));
    return base | ((start + index) & (length - 1));
  endfunction

  // --------------------------------------------------------------------------
  // One command per active edge
  // --------------------------------------------------------------------------
  function automatic void do_active(int bank, int row);
    active_count++;
    init_command("ACTIVE", init_done);
    check_common("ACTIVE");
    if (bank_open[bank])
      violation("open bank", $sformatf("ACTIVE to bank %0d with row %0d open", bank, bank_row[bank]));
    check_since("tRC", act_cycle[bank], T_RC, $sformatf("ACTIVE to bank %0d", bank));
    check_since("tRP", pre_cycle[bank], T_RP, $sformatf("ACTIVE to bank %0d", bank));
    for (int other = 0; other < 4; other++)
      if (other != bank)
        check_since("tRRD", act_cycle[other], T_RRD, $sformatf("ACTIVE to bank %0d after bank %0d", bank, other));
    bank_open[bank] = 1'b1;
    bank_row[bank]  = 13'(row);
    act_cycle[bank] = cycle;
  endfunction

  function automatic void do_read_write(bit write, int bank, int column, bit auto_precharge);
    string   what = write ? "WRITE" : "READ";
    int      length;
    longint  last;
    location_t where;

    if (write) write_count++;
    else       read_count++;
    init_command(what, init_done);
    check_common(what);
    if (!mode_valid) begin
      violation("mode", $sformatf("%s with no mode register loaded", what));
      return;
    end
    if (!bank_open[bank]) begin
      violation("closed bank", $sformatf("%s to bank %0d, which is not active", what, bank));
      return;
    end
    check_since("tRCD", act_cycle[bank], T_RCD, $sformatf("%s to bank %0d", what, bank));

    length = (write && mode_single_write) ? 1 : mode_burst_length;
    where.bank = 2'(bank);
    where.row  = bank_row[bank];

    // A new burst ends the one before it, and a write also ends read output
    // from this edge on.
    cut_write(tick, 0, 1'b1);
    if (write) begin
      cut_read(tick);
      for (int index = 0; index < length; index++) begin
        where.column = 9'(burst_column(column, index, length, mode_interleaved));
        write_at[tick + index] = where;
      end
    end else begin
      cut_read(tick + mode_cas_latency);
      for (int index = 0; index < length; index++) begin
        where.column = 9'(burst_column(column, index, length, mode_interleaved));
        read_at[tick + mode_cas_latency + index] = where;
      end
    end

    // Auto precharge starts after the burst, and after tWR for a write.
    // Interrupting such a burst is not modelled.
    if (auto_precharge) begin
      last = write ? cycle + length - 1 + T_WR : cycle + length;
      if (last - act_cycle[bank] < T_RAS)
        violation("tRAS", $sformatf("auto precharge of bank %0d %0d cycles after ACTIVE, %0d needed",
                                    bank, last - act_cycle[bank], T_RAS));
      close_bank(bank, last);
    end
  endfunction

  function automatic void do_precharge(int bank, bit all);
    precharge_count++;
    init_command(all ? "PRECHARGE ALL" : "PRECHARGE", all || init_done);
    check_common(all ? "PRECHARGE ALL" : "PRECHARGE");
    for (int target = 0; target < 4; target++) begin
      if (!(all || target == bank) || !bank_open[target]) continue;
      check_since("tRAS", act_cycle[target], T_RAS, $sformatf("PRECHARGE of bank %0d", target));
      if (write_end[target] > act_cycle[target])
        check_since("tWR", write_end[target], T_WR, $sformatf("PRECHARGE of bank %0d after write data", target));
      close_bank(target, cycle);
      cut_write(tick, target, 1'b0);
      foreach (read_at[at])
        if (at >= tick + mode_cas_latency && read_at[at].bank == 2'(target)) read_at.delete(at);
    end
    if (all && !init_done && nop_run >= INIT_NOP_CYCLES) init_precharged = 1'b1;
  endfunction

  function automatic void do_refresh();
    longint lateness;
    refresh_count++;
    init_command("AUTO REFRESH", init_precharged);
    check_common("AUTO REFRESH");
    check_all_idle("AUTO REFRESH");
    if (!init_done && init_precharged) init_refreshes++;

    if (refresh_chain) begin
      refresh_index++;
      lateness = cycle - refresh_index * T_REFI;
      if (lateness < refresh_lateness_min) refresh_lateness_min = lateness;
      if (cycle - refresh_last > refresh_interval_max) refresh_interval_max = cycle - refresh_last;
    end else begin
      refresh_chain        = 1'b1;
      refresh_index        = 0;
      refresh_lateness_min = cycle;
    end
    refresh_last = cycle;
    ref_cycle    = cycle;
  endfunction

  function automatic void do_mode(logic [1:0] bank_bits, logic [12:0] code);
    mode_count++;
    init_command("LOAD MODE REGISTER", init_precharged);
    check_common("LOAD MODE REGISTER");
    check_all_idle("LOAD MODE REGISTER");
    mrs_cycle = cycle;

    mode_valid        = 1'b1;
    mode_single_write = code[9];
    mode_interleaved  = code[3];
    mode_cas_latency  = int'(code[6:4]);
    clock_reported    = 1'b0;
    case (code[2:0])
      3'd0:    mode_burst_length = 1;
      3'd1:    mode_burst_length = 2;
      3'd2:    mode_burst_length = 4;
      3'd3:    mode_burst_length = 8;
      default: begin
        violation("mode", $sformatf("burst length code %0d is not modelled", code[2:0]));
        mode_valid = 1'b0;
      end
    endcase
    if (code[8:7] != 2'b00 || code[12:10] != 3'b000 || bank_bits != 2'b00) begin
      violation("mode", $sformatf("reserved mode bits set (BA %b, A %b)", bank_bits, code));
      mode_valid = 1'b0;
    end
    if (mode_cas_latency != 2 && mode_cas_latency != 3) begin
      violation("CAS latency", $sformatf("CAS latency %0d, the part runs 2 or 3", mode_cas_latency));
      mode_valid = 1'b0;
    end
    if (!init_done && init_precharged) init_mode_set = 1'b1;
  endfunction

  function automatic void do_terminate();
    init_command("BURST TERMINATE", init_done);
    check_common("BURST TERMINATE");
    cut_write(tick, 0, 1'b1);
    cut_read(tick + mode_cas_latency);
  endfunction

  // ==========================================================================
  // Clock edge
  // ==========================================================================
  realtime   period;
  bit        command;
  bit        suspended;
  logic [2:0] code;

  always @(posedge clk) begin
    period    = $realtime - edge_time;
    edge_time = $realtime;
    cycle++;
    suspended = !cke_q;
    command   = !suspended && cs_n === 1'b0;
    code      = {ras_n, cas_n, we_n};

    // Unknown inputs
    if ($isunknown({cke, cs_n}) || (command && $isunknown(code)))
      violation("unknown input", $sformatf("CKE %b CS# %b RAS# %b CAS# %b WE# %b", cke, cs_n, ras_n, cas_n, we_n));

    refresh_deadline();

    // Clock period against the CAS latency loaded
    if (mode_valid && !clock_reported && cycle > 2 &&
        period < ((mode_cas_latency == 2) ? T_CK_CL2_MIN_PS : T_CK_CL3_MIN_PS)) begin
      violation("CAS latency", $sformatf("clock period %0t below the minimum for CAS latency %0d",
                                         period, mode_cas_latency));
      clock_reported = 1'b1;
    end

    // Initialization wait: edges with CKE high and NOP or inhibit
    if (!init_precharged && cke !== 1'b1) nop_run = 0;
    else if ((cs_n === 1'b1 || code === 3'b111) && nop_run < INIT_NOP_CYCLES) nop_run++;

    edge_write = 1'b0;
    if (!suspended) begin
      tick++;
      dqm_at[tick] = dqm;
      if (dqm_at.exists(tick - 8)) dqm_at.delete(tick - 8);

      if (command) begin
        if (code != 3'b111 && ($isunknown(ba) || $isunknown(a)))
          violation("unknown input", $sformatf("address BA %b A %b", ba, a));
        case (code)
          3'b011: do_active(int'(ba), int'(a));
          3'b101: do_read_write(1'b0, int'(ba), int'(a[8:0]), a[10]);
          3'b100: do_read_write(1'b1, int'(ba), int'(a[8:0]), a[10]);
          3'b010: do_precharge(int'(ba), a[10]);
          3'b001: begin
            if (!cke) violation("unsupported", "SELF REFRESH is not modelled");
            else      do_refresh();
          end
          3'b000: do_mode(ba, a);
          3'b110: do_terminate();
          default: ;
        endcase
      end

      if (!init_done && init_precharged && init_refreshes >= 2 && init_mode_set) init_done = 1'b1;

      edge_write = write_at.exists(tick);
      write_data();
      check_read_data();
      read_at.delete(tick);
    end

    edge_command = command;
    if (cycle > 1) check_setup(command, edge_write);

    drive_next(!cke);
    cke_q = cke;
  end

  // --------------------------------------------------------------------------
  // Refresh schedule
  // --------------------------------------------------------------------------
  // Refresh k after any refresh j must come by (k - j) x T_REFI +
  // T_REFI_TOLERANCE, so 8,192 refreshes never take more than 64 ms, and a
  // controller with a free-running due counter may issue each one a little
  // late. The data is gone once the deadline passes.
  function automatic void refresh_deadline();
    if (!refresh_chain || cycle <= refresh_lateness_min + (refresh_index + 1) * T_REFI + T_REFI_TOLERANCE)
      return;
    violation("tREFI", $sformatf("no AUTO REFRESH for %0d cycles, %0d cycles behind the %0d-cycle schedule",
                                 cycle - refresh_last,
                                 cycle - refresh_lateness_min - (refresh_index + 1) * T_REFI, T_REFI));
    refresh_chain = 1'b0;
    memory.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Write data, DQM masks each byte at its own edge
  // --------------------------------------------------------------------------
  function automatic void write_data();
    location_t   where;
    int          key;
    logic [15:0] value;
    if (!write_at.exists(tick)) return;
    where = write_at[tick];
    write_at.delete(tick);
    key   = int'(where);
    value = memory.exists(key) ? memory[key] : 16'hxxxx;

    if (out_enable != 2'b00)
      violation("DQ contention", "write data edge while the SDRAM drives read data");
    if ((!dqm[0] && $isunknown(dq[7:0])) || (!dqm[1] && $isunknown(dq[15:8])))
      violation("unknown input", $sformatf("write data %h", dq));
    if (!dqm[0]) value[7:0]  = dq[7:0];
    if (!dqm[1]) value[15:8] = dq[15:8];
    if (dqm != 2'b11) memory[key] = value;
    write_words++;
    write_end[where.bank] = cycle;
  endfunction

  // A read word must still be on the pins at the edge that takes it. Another
  // driver shows up as a different value on the enabled bytes.
  function automatic void check_read_data();
    if (!out_settled) return;
    if ((out_enable[0] && dq[7:0] !== out_expected[7:0]) || (out_enable[1] && dq[15:8] !== out_expected[15:8]))
      violation("DQ contention", $sformatf("DQ reads %h while the SDRAM drives %h", dq, out_expected));
  endfunction

  // --------------------------------------------------------------------------
  // Read data for the next edge: invalid from tOH, valid from tAC
  // --------------------------------------------------------------------------
  task automatic drive_next(bit hold);
    location_t   where;
    logic [1:0]  enable;
    logic [15:0] value;
    int          access;
    if (hold) return;

    // DQ holds the last word until tOH and is released by tHZ
    if (!read_at.exists(tick + 1)) begin
      out_settled = 1'b0;
      if (out_enable != 2'b00)
        fork
          begin
            #(T_OH_PS);
            out_value = 16'hxxxx;
            #(T_HZ_PS - T_OH_PS);
            out_enable = 2'b00;
          end
        join_none
      return;
    end

    where  = read_at[tick + 1];
    enable = dqm_at.exists(tick - 1) ? ~dqm_at[tick - 1] : 2'b11;
    value  = memory.exists(int'(where)) ? memory[int'(where)] : 16'hxxxx;
    if (!memory.exists(int'(where))) unwritten_reads++;
    read_words++;
    access = (mode_cas_latency == 2) ? T_AC_CL2_PS : T_AC_CL3_PS;
    out_expected = value;
    out_settled  = enable != 2'b00;

    fork
      begin
        #(T_OH_PS);
        out_value = 16'hxxxx;
        if (enable != 2'b00) out_enable = enable;
        #(T_HZ_PS - T_OH_PS);
        out_enable = enable;
      end
      begin
        #(access);
        out_value = value;
      end
    join_none
  endtask

endmodule

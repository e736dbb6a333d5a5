// ============================================================================
// top_tb_socket.svh : host tool sessions over the bridge socket
// ============================================================================

  import "DPI-C" function int    sim_socket_listen(input string path, input int client_limit);
  import "DPI-C" function int    sim_socket_poll(input int handle);
  import "DPI-C" function string sim_socket_line(input int handle);
  import "DPI-C" function void   sim_socket_put_line(input int handle, input string text);
  import "DPI-C" function void   sim_socket_finish(input int handle);

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The control socket is served only beside the bridge socket. Records are
  // logged from the start, so that trace_model can give every record.
  localparam realtime CONTROL_POLL      = 100_000;
  localparam realtime LINK_DROP_TIMEOUT = 40 * US;

  bit    socket_run = 1'b0;
  string control_path;
  int    control_handle = -1;
  bit    control_quit   = 1'b0;
  int    socket_rate    = 100;

  initial begin
    socket_run = $test$plusargs("usb_socket=");
    if (!$value$plusargs("usb_control=%s", control_path)) control_path = "";
    if (!$value$plusargs("socket_rate=%d", socket_rate)) socket_rate = 100;
    if (socket_run) trace_log_on = 1'b1;
  end

  // ==========================================================================
  // Bench counts at the counter bank
  // ==========================================================================
  // Events are counted as the bank adds them, from its event registers, and
  // cleared with the bank. A counter read is answered with the events added
  // up to some cycle between the read's issue and its answer.
  longint bank_count [PORTS][16];
  longint bank_resets = 0;

  initial
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < 16; f++) bank_count[p][f] = 0;

  always @(posedge dut.clk_sys) begin
    if (!dut.u_counter_bank.rst_n) begin
      for (int p = 0; p < PORTS; p++)
        for (int f = 0; f < 16; f++) bank_count[p][f] = 0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        bank_count[p][C_RX_FRAMES]      += longint'(dut.u_counter_bank.rx_frames_q[p]);
        bank_count[p][C_RX_BYTES]       += longint'(dut.u_counter_bank.rx_bytes_q[p]);
        bank_count[p][C_RX_FCS]         += longint'(dut.u_counter_bank.rx_fcs_errors_q[p]);
        bank_count[p][C_RX_RUNTS]       += longint'(dut.u_counter_bank.rx_runts_q[p]);
        bank_count[p][C_RX_CUT]         += longint'(dut.u_counter_bank.rx_cut_q[p]);
        bank_count[p][C_TX_FRAMES]      += longint'(dut.u_counter_bank.tx_frames_q[p]);
        bank_count[p][C_TX_BYTES]       += longint'(dut.u_counter_bank.tx_bytes_q[p]);
        bank_count[p][C_PAUSE_SENT]     += longint'(dut.u_counter_bank.pause_sent_q[p]);
        bank_count[p][C_PAUSE_RECEIVED] += longint'(dut.u_counter_bank.pause_received_q[p]);
      end
      for (int p = 0; p < PORTS; p++) begin
        bank_count[p][C_RX_RPC]         += longint'(dut.u_counter_bank.switch_events_q[p][0]);
        bank_count[p][C_RX_OTHER]       += longint'(dut.u_counter_bank.switch_events_q[p][1]);
        bank_count[p][C_DROP_NOT_RPC]   += longint'(dut.u_counter_bank.switch_events_q[p][2]);
        bank_count[p][C_DROP_NO_WORKER] += longint'(dut.u_counter_bank.switch_events_q[p][3]);
        bank_count[p][C_DROP_PORT_DOWN] += longint'(dut.u_counter_bank.switch_events_q[p][4]);
        bank_count[p][C_DROP_HEADROOM]  += longint'(dut.u_counter_bank.switch_events_q[p][5]);
        bank_count[p][C_DROP_RESET]     += longint'(dut.u_counter_bank.switch_events_q[p][6]);
      end
    end
  end

  // A clk_sys reset by the tool clears the switch's counters, so the final
  // count starts again from it, as in sys_reset.
  always @(negedge dut.u_counter_bank.rst_n)
    if (socket_run && u_bridge.socket_serving) begin
      bank_resets++;
      expect_no_port_down = 1'b0;
      counter_from = $realtime - 30 * US;
      excuse_from.push_back($realtime - 30 * US);
      excuse_to.push_back($realtime + 60 * US);
      snapshot_before_sys_reset();
    end

  // ==========================================================================
  // Register reads of the session
  // ==========================================================================
  // Every register read is logged with its answer. A port counter read must
  // lie between the bench's counts at its issue and at its answer. Engine
  // reads are compared with the model in the host response stream.
  typedef struct {
    int          address;
    logic [31:0] value;
    longint      low;
    longint      high;
  } read_entry_t;

  read_entry_t read_log [$];
  string       table_log [$];
  int          pending_table = -1;
  longint      counter_reads_checked = 0;
  longint      counter_reads_later   = 0;
  longint      counter_reads_failed  = 0;
  int          pending_register = -1;
  longint      pending_low;
  int          pending_engine = -1;

  function automatic bit port_counter(input int address, output int port, output int field);
    port  = (address - 32'h0100) / 32'h20;
    field = (address - 32'h0100) % 32'h20 - 32'h10;
    return address >= 32'h0110 && address < 32'h0200 && field >= 0;
  endfunction

  always @(posedge dut.clk_sys) begin
    int port;
    int field;
    if (socket_run && u_bridge.socket_serving) begin
      if (dut.reg_valid && !dut.reg_write) begin
        pending_register = int'(dut.reg_addr);
        pending_low = port_counter(pending_register, port, field) ? bank_count[port][field] : 0;
      end
      if (dut.reg_done && pending_register >= 0) begin
        read_entry_t entry;
        entry.address = pending_register;
        entry.value   = dut.reg_rdata;
        entry.low     = pending_low;
        entry.high    = pending_low;
        if (port_counter(pending_register, port, field)) begin
          entry.high = bank_count[port][field];
          counter_reads_checked++;
          if (dut.reg_rdata != 32'(entry.low)) counter_reads_later++;
          if (longint'(32'(dut.reg_rdata - 32'(entry.low))) > entry.high - entry.low) begin
            counter_reads_failed++;
            tb_error($sformatf("port %0d %s read %0d, the bench counted %0d at the read's issue and %0d at its answer",
                               port, counter_name[field], dut.reg_rdata, entry.low, entry.high));
          end
        end
        read_log.push_back(entry);
        pending_register = -1;
      end
      if (dut.eng_req_valid && dut.eng_req_ready && !dut.eng_req.table_access && !dut.eng_req.write)
        pending_engine = int'(dut.eng_req.addr);
      if (dut.eng_req_valid && dut.eng_req_ready && dut.eng_req.table_access && !dut.eng_req.write)
        pending_table = int'(dut.eng_req.addr);
      if (dut.eng_rsp_valid && pending_table >= 0) begin
        table_log.push_back($sformatf("%04h:%025h:%0d:%0d:%0d:%0d:%0d", pending_table, dut.eng_rsp.rdata,
                                      dut.eng_rsp.corrected, dut.eng_rsp.uncorrectable, dut.eng_rsp.busy,
                                      dut.eng_rsp.next_way, dut.eng_rsp.kick));
        pending_table = -1;
      end
      if (dut.eng_rsp_valid && pending_engine >= 0) begin
        read_entry_t entry;
        entry.address = pending_engine;
        entry.value   = dut.eng_rsp.rdata[31:0];
        entry.low     = longint'(dut.eng_rsp.rdata[31:0]);
        entry.high    = entry.low;
        read_log.push_back(entry);
        pending_engine = -1;
      end
    end
  end

  // ==========================================================================
  // Control commands
  // ==========================================================================
  string engine_counter_name [20] = '{"REQUESTS", "RESPONSES", "HITS", "INSERTS", "INSERTS_STASH", "INSERT_FAILS",
                                      "SPILLS", "MOVES", "REPINS", "NO_WORKER", "STALE_RESPONSES",
                                      "OLD_PIN_RESPONSES", "NO_SESSION_RESPONSES", "EVICTIONS", "LOST_COUNTS",
                                      "ECC_CORRECTED", "ECC_UNCORRECTABLE", "MOVER_STEPS", "PORT_EVENTS",
                                      "SWEEP_PASSES"};

  string port_counter_name [16] = '{"RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_CUT", "RX_RPC",
                                    "RX_OTHER", "DROP_NOT_RPC", "DROP_NO_WORKER", "DROP_PORT_DOWN",
                                    "DROP_HEADROOM", "DROP_RESET", "TX_FRAMES", "TX_BYTES", "PAUSE_SENT",
                                    "PAUSE_RECEIVED"};

  longint link_drops = 0;

  // The USB clock stops until the clock monitor drops the link, which resets
  // the bridge and flushes both its FIFOs, and runs again after 0 to 3 us.
  // What the switch wrote before the drop is passed to the tool first.
  task automatic control_link_drop(output string reply);
    realtime from;
    from = $realtime;
    u_bridge.clock_enable = 1'b0;
    while (dut.host_link_active !== 1'b0 && $realtime - from < LINK_DROP_TIMEOUT) @(posedge dut.clk_sys);
    u_bridge.socket_flush();
    u_bridge.host_flush();
    if (dut.host_link_active !== 1'b0) begin
      u_bridge.clock_enable = 1'b1;
      reply = "error link still active with the USB clock stopped";
      tb_error(reply);
      return;
    end
    #(($urandom % 3000) * 1000);
    u_bridge.clock_enable = 1'b1;
    from = $realtime;
    while (dut.host_link_active !== 1'b1 && $realtime - from < 20 * US) @(posedge dut.clk_sys);
    if (dut.host_link_active !== 1'b1) begin
      reply = "error link not active 20 us after the USB clock returned";
      tb_error(reply);
      return;
    end
    link_drops++;
    reply = "ok";
  endtask

  // The reset comes at once, or once the switch has written the given number
  // of further bytes into the bridge. It is reported with the number of
  // TRACE_READ commands taken since it was asked for and whether trace
  // capture was still reading records of a readout from the SDRAM.
  longint sdram_reset_due  = -1;
  int     trace_reads_seen = 0;
  int     reads_at_request = 0;
  string  sdram_reset_info = "none";

  always @(posedge dut.trace_read_request) trace_reads_seen++;

  initial forever begin
    bit reading;
    wait (sdram_reset_due >= 0 && u_bridge.bytes_written >= sdram_reset_due);
    sdram_reset_due = -1;
    reading = dut.u_trace.readout_busy;
    pulse_sdram_reset();
    sdram_reset_info = $sformatf("trace_reads=%0d reading=%0d", trace_reads_seen - reads_at_request, reading);
    $display("%t socket mode: clk_sdram reset with %0d bytes written to the host, %s", $time,
             u_bridge.bytes_written, sdram_reset_info);
  end

  function automatic string control_trace_model(input string path);
    int fd;
    fd = $fopen(path, "w");
    if (fd == 0) return $sformatf("error cannot write %s", path);
    foreach (trace_log[i]) $fwrite(fd, "%016h\n", trace_log[i]);
    $fclose(fd);
    return $sformatf("ok %0d", trace_log.size());
  endfunction

  function automatic string control_counts();
    string line = "ok";
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < 16; f++)
        line = {line, $sformatf(" p%0d.%s=%0d", p, port_counter_name[f], 32'(bank_count[p][f]))};
    for (int i = 0; i < 20; i++)
      line = {line, $sformatf(" %s=%0d", engine_counter_name[i], em_reg(model, 32'h0410 + i))};
    for (int p = 0; p < PORTS; p++)
      line = {line, $sformatf(" QUOTA_REFUSED[%0d]=%0d SESSIONS[%0d]=%0d", p, em_reg(model, 32'h0424 + p), p,
                              em_reg(model, 32'h05C8 + p))};
    return line;
  endfunction

  function automatic string control_reads();
    string line = "ok";
    foreach (read_log[i])
      line = {line, $sformatf(" %04h:%0d:%0d:%0d", read_log[i].address, read_log[i].value, read_log[i].low,
                              read_log[i].high)};
    read_log.delete();
    return line;
  endfunction

  function automatic string control_table_reads();
    string line = "ok";
    foreach (table_log[i]) line = {line, " ", table_log[i]};
    table_log.delete();
    return line;
  endfunction

  // A valid row of one way from a random start, with the data bits held in
  // the SRAM and the index of its key among the bench's session keys
  function automatic string control_table_row(input int way);
    int          start;
    int          row;
    logic [99:0] data;
    int          index;
    start = $urandom % ROWS;
    for (int i = 0; i < ROWS; i++) begin
      row = (start + i) % ROWS;
      data = way == 0 ? dut.u_engine.u_way0.mem[row][99:0] : dut.u_engine.u_way1.mem[row][99:0];
      if (!data[99]) continue;
      index = -1;
      for (int p = 0; p < PORTS && index < 0; p++)
        for (longint k = 0; k < key_index[p] && index < 0; k++)
          if (em_key(key_seed, k * PORTS + p) == data[98:35]) index = int'(k * PORTS + p);
      return $sformatf("ok %0d %025h %0d", row, data, index);
    end
    return "error no valid row";
  endfunction

  // Traffic stops and the bench waits until every frame is out, so that
  // every count is final until traffic starts again.
  task automatic control_traffic(input bit on, output string reply);
    if (on) begin
      for (int p = 0; p < PORTS; p++) generate_on[p] = 1'b1;
    end else begin
      drain(300 * US);
      #(20 * US);
    end
    reply = $sformatf("ok %0d outstanding", outstanding());
  endtask

  // Besides the commands of the tool, the tests use sdram_reset after N,
  // sdram_reset_info, hold_after N, counts, reads, table_reads, table_row W,
  // traffic on|off and errors.
  task automatic control_command(input string line, output string reply);
    string  word;
    string  argument;
    int     space;
    longint number;
    space = -1;
    for (int i = 0; i < line.len(); i++)
      if (line[i] == " ") begin
        space = i;
        break;
      end
    word = space < 0 ? line : line.substr(0, space - 1);
    argument = space < 0 ? "" : line.substr(space + 1, line.len() - 1);
    case (word)
      "link_drop":   control_link_drop(reply);
      "sdram_reset": begin
        number = 0;
        if (argument.len() > 6 && argument.substr(0, 5) == "after ") number = argument.substr(6, argument.len() - 1).atoi();
        sdram_reset_due = u_bridge.bytes_written + number;
        reads_at_request = trace_reads_seen;
        sdram_reset_info = "pending";
        reply = "ok";
      end
      "hold_after": begin
        u_bridge.hold_after = argument.atoi();
        reply = "ok";
      end
      "trace_model": reply = argument == "" ? "error trace_model needs a path" : control_trace_model(argument);
      "counts":      reply = control_counts();
      "table_reads": reply = control_table_reads();
      "table_row":   reply = control_table_row(argument.atoi());
      "reads":       reply = control_reads();
      "traffic":     control_traffic(argument == "on", reply);
      "errors":      reply = $sformatf("ok %0d", errors);
      "sdram_reset_info": reply = {"ok ", sdram_reset_info};
      "time":        reply = $sformatf("ok %0d", longint'($realtime / 1000.0));
      "quit": begin
        control_quit = 1'b1;
        reply = "ok";
      end
      default:       reply = $sformatf("error unknown command %s", word);
    endcase
  endtask

  // ==========================================================================
  // Session
  // ==========================================================================
  // The traffic of the named scenario runs without its host accesses, at
  // +socket_rate percent of line rate.
  task automatic socket_traffic(output bit known);
    known = 1'b1;
    case (scenario)
      "line_rate_64", "trace_rate_64", "trace_readout": begin
        traffic(64, socket_rate);
        churn_percent = 10;
      end
      "line_rate_1518": traffic(1518, socket_rate);
      "mixed_sizes": begin
        other_percent = 5;
        traffic(0, socket_rate);
      end
      "errored": begin
        errored_percent = 12;
        other_percent = 10;
        traffic(0, socket_rate);
      end
      "idle": ;
      default: known = 1'b0;
    endcase
  endtask

  task automatic socket_session();
    string line;
    string reply;
    bit    ok;

    expect_no_reset_drop = 1'b0;
    socket_traffic(ok);
    if (!ok) begin
      tb_error($sformatf("scenario %s has no traffic for socket mode", scenario));
      return;
    end
    if (control_path != "") begin
      control_handle = sim_socket_listen(control_path, 4);
      if (control_handle < 0) begin
        tb_error($sformatf("cannot serve the control socket %s", control_path));
        return;
      end
    end
    u_bridge.socket_open(ok);
    if (!ok) begin
      tb_error($sformatf("cannot serve the USB socket %s", u_bridge.socket_path));
      return;
    end
    $display("%t socket mode: serving %s, control %s, scenario %s at %0d %%", $time, u_bridge.socket_path,
             control_path == "" ? "none" : control_path, scenario, socket_rate);
    $fflush();

    while (!control_quit) begin
      #(CONTROL_POLL);
      if (control_handle < 0) continue;
      void'(sim_socket_poll(control_handle));
      line = sim_socket_line(control_handle);
      if (line == "") continue;
      control_command(line, reply);
      tb_note($sformatf("control: %s -> %s", line, reply.len() > 60 ? reply.substr(0, 59) : reply));
      sim_socket_put_line(control_handle, reply);
      void'(sim_socket_poll(control_handle));
    end
    sim_socket_finish(control_handle);

    // The port goes back to the bench with a link drop, whatever the tool
    // left in it.
    u_bridge.socket_close();
    #(1 * US);
    control_link_drop(reply);
    $display("%t socket mode: session over, %0d bytes from the tool, %0d to it, %0d link drops", $time,
             u_bridge.socket_bytes_in, u_bridge.socket_bytes_out, link_drops);
    $display("%t socket mode: %0d port counter reads checked, %0d with events after their issue, %0d outside the bench's counts",
             $time, counter_reads_checked, counter_reads_later, counter_reads_failed);
    if (u_bridge.protocol_errors != 0)
      tb_error($sformatf("%0d bus protocol errors at the USB bridge", u_bridge.protocol_errors));
  endtask

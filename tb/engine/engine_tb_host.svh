// ============================================================================
// engine_tb_host.svh : host port harness and host command tasks
// ============================================================================

  // ==========================================================================
  // USB bridge and pads
  // ==========================================================================
  logic [7:0] bridge_data;
  logic       bridge_drive;
  logic [7:0] usb_data_out;
  logic [7:0] usb_data_off;
  logic [7:0] usb_pad;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;

  usb_bridge_model u_bridge (
    .clkout        (clk_usb),
    .data_out      (bridge_data),
    .data_drive    (bridge_drive),
    .data_in       (usb_data_out),
    .data_in_drive (~&usb_data_off),
    .rxf_n         (usb_rxf_n),
    .txe_n         (usb_txe_n),
    .rd_n          (usb_rd_n),
    .wr_n          (usb_wr_n),
    .oe_n          (usb_oe_n),
    .siwu_n        (usb_siwu_n)
  );

  // Undriven pads float high through the bridge's pull-ups.
  always_comb
    for (int i = 0; i < 8; i++)
      usb_pad[i] = !usb_data_off[i] ? usb_data_out[i] : (bridge_drive ? bridge_data[i] : 1'b1);

  // ==========================================================================
  // Host port RTL
  // ==========================================================================
  logic        usb_rx_valid;
  logic [7:0]  usb_rx_data;
  logic        usb_rx_ready;
  logic        usb_tx_valid;
  logic [7:0]  usb_tx_data;
  logic        usb_tx_ready;
  logic        usb_link_active;
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        eng_req_valid;
  host_req_t   eng_req;
  logic        eng_req_ready;
  logic        eng_rsp_valid;
  host_rsp_t   eng_rsp;
  logic        eng_rsp_refused;
  logic        host_error;
  logic        host_timeout;
  logic        sys_engine_running;
  logic        soft_reset_engine;
  logic        soft_reset_sdram;
  logic        soft_reset_usb;
  logic [7:0]  soft_reset_rx;
  logic        soft_reset_sys;
  logic [15:0] rpc_udp_port;
  logic [47:0] switch_mac;
  logic [15:0] cfg_addr;
  logic        cfg_wr;
  logic [31:0] cfg_wdata;
  logic        cfg_rd;
  logic        counter_request;
  logic [6:0]  counter_index;

  usb_fifo_port u_usb (
    .usb_clk      (clk_usb),
    .usb_rst_n    (usb_rst_n),
    .usb_data_in  (usb_pad),
    .usb_data_out (usb_data_out),
    .usb_data_off (usb_data_off),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .sys_clk      (clk_sys),
    .sys_rst_n    (sys_rst_n),
    .rx_valid     (usb_rx_valid),
    .rx_data      (usb_rx_data),
    .rx_ready     (usb_rx_ready),
    .tx_valid     (usb_tx_valid),
    .tx_data      (usb_tx_data),
    .tx_ready     (usb_tx_ready),
    .link_active  (usb_link_active)
  );

  host_bridge u_host (
    .clk             (clk_sys),
    .rst_n           (sys_rst_n),
    .link_active     (usb_link_active),
    .rx_valid        (usb_rx_valid),
    .rx_data         (usb_rx_data),
    .rx_ready        (usb_rx_ready),
    .tx_valid        (usb_tx_valid),
    .tx_data         (usb_tx_data),
    .tx_ready        (usb_tx_ready),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .eng_req_valid   (eng_req_valid),
    .eng_req         (eng_req),
    .eng_req_ready   (eng_req_ready),
    .eng_rsp_valid   (eng_rsp_valid),
    .eng_rsp         (eng_rsp),
    .eng_rsp_refused (eng_rsp_refused),
    .host_error      (host_error),
    .host_timeout    (host_timeout)
  );

  register_file u_regs (
    .clk               (clk_sys),
    .rst_n             (sys_rst_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .host_error        (host_error),
    .host_timeout      (host_timeout),
    .port_up           (port_up_sys),
    .pll_locked        (1'b1),
    .engine_running    (sys_engine_running),
    .rpc_udp_port      (rpc_udp_port),
    .switch_mac        (switch_mac),
    .soft_reset_engine (soft_reset_engine),
    .soft_reset_sdram  (soft_reset_sdram),
    .soft_reset_usb    (soft_reset_usb),
    .soft_reset_rx     (soft_reset_rx),
    .soft_reset_sys    (soft_reset_sys),
    .cfg_addr          (cfg_addr),
    .cfg_wr            (cfg_wr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rd            (cfg_rd),
    .cfg_rdata         (32'd0),
    .counter_request   (counter_request),
    .counter_index     (counter_index),
    .counter_done      (1'b0),
    .counter_data      (32'd0)
  );

  engine_link u_link (
    .sys_clk            (clk_sys),
    .sys_rst_n          (sys_rst_n),
    .sys_req_valid      (eng_req_valid),
    .sys_req            (eng_req),
    .sys_req_ready      (eng_req_ready),
    .sys_rsp_valid      (eng_rsp_valid),
    .sys_rsp            (eng_rsp),
    .sys_rsp_refused    (eng_rsp_refused),
    .sys_engine_running (sys_engine_running),
    .engine_clk         (clk_engine),
    .engine_rst_n       (engine_rst_n),
    .engine_running     (running),
    .hreq_valid         (hreq_valid),
    .hreq               (hreq),
    .hreq_ready         (hreq_ready),
    .hrsp_valid         (hrsp_valid),
    .hrsp               (hrsp)
  );

  // An engine soft reset from the register file is stretched and applied in
  // step with the model at the next drive point.
  int soft_engine_resets = 0;

  always @(posedge clk_sys)
    if (soft_reset_engine) begin
      soft_engine_resets++;
      if (engine_reset_hold < 4) engine_reset_hold = 4;
    end

  // ==========================================================================
  // Host commands
  // ==========================================================================
  localparam byte unsigned OPC_REG_READ    = 8'h01;
  localparam byte unsigned OPC_REG_WRITE   = 8'h02;
  localparam byte unsigned OPC_TABLE_READ  = 8'h03;
  localparam byte unsigned OPC_TABLE_WRITE = 8'h04;
  localparam byte unsigned OPC_TRACE_READ  = 8'h05;

  localparam longint HOST_BYTE_TIMEOUT_PS = 64'd1_000_000_000;

  byte unsigned host_sequence = 8'd0;
  int           host_commands = 0;
  int           host_refusals = 0;
  // While set, every command ends at once without its reply.
  bit           host_abort = 1'b0;
  bit           host_job_active = 1'b0;
  bit           host_dead = 1'b0;

  // Commands are carried out one at a time by a single process. Callers
  // queue a job and wait for its number to complete.
  typedef struct {
    int           id;
    byte unsigned opcode;
    byte unsigned payload [$];
  } host_job_t;

  host_job_t    host_jobs [$];
  int           host_job_next = 0;
  bit           host_done [int];
  byte unsigned host_done_status [int];
  bit           host_done_ok [int];
  byte unsigned host_done_reply [int][$];

  task automatic host_command(input byte unsigned opcode, input byte unsigned payload [$],
                              output byte unsigned status, output byte unsigned reply [$],
                              output bit ok);
    host_job_t job;
    int        id;
    id = host_job_next++;
    job.id = id;
    job.opcode = opcode;
    job.payload = payload;
    host_jobs.push_back(job);
    while (!host_done.exists(id)) @(posedge clk_sys);
    status = host_done_status[id];
    reply = host_done_reply[id];
    ok = host_done_ok[id];
    host_done.delete(id);
    host_done_status.delete(id);
    host_done_reply.delete(id);
    host_done_ok.delete(id);
  endtask

  initial begin
    host_job_t    job;
    byte unsigned header [8];
    byte unsigned value;
    byte unsigned reply [$];
    bit           got;
    bit           ok;
    int unsigned  length;
    byte unsigned status;
    longint       waited;
    forever begin
      while (host_jobs.size() == 0) @(posedge clk_sys);
      job = host_jobs.pop_front();
      // After one lost reply every later command fails at once, so that a
      // broken host port ends the run instead of timing out each command.
      if (host_dead) begin
        host_done_status[job.id] = 8'hFF;
        host_done_reply[job.id] = reply;
        host_done_ok[job.id] = 1'b0;
        host_done[job.id] = 1'b1;
        report_and_finish();
      end
      host_job_active = 1'b1;
      host_sequence++;
      host_commands++;
      reply.delete();
      status = 8'hFF;
      ok = 1'b1;
      length = 0;

      tb_note($sformatf("host command %0d opcode %0d sequence %0d", job.id, job.opcode, host_sequence));
      u_bridge.host_send(8'hA5);
      u_bridge.host_send(job.opcode);
      u_bridge.host_send(host_sequence);
      u_bridge.host_send(8'(job.payload.size()));
      foreach (job.payload[i]) u_bridge.host_send(job.payload[i]);

      // header then payload, one byte at a time
      for (int i = 0; ok && i < 8 + int'(length); i++) begin
        got = 1'b0;
        waited = 0;
        while (!got && !host_abort && waited < HOST_BYTE_TIMEOUT_PS) begin
          if (u_bridge.to_host.size() != 0) begin
            value = u_bridge.to_host.pop_front();
            got = 1'b1;
          end else begin
            #(2000);
            waited += 2000;
          end
        end
        if (!got) begin
          if (!host_abort) begin
            tb_error($sformatf("host reply to opcode %0d sequence %0d: byte %0d not received", job.opcode,
                               host_sequence, i));
            $display("    bridge: %0d bytes to the device, %0d to the host, RXF# %0b TXE# %0b RD# %0b OE# %0b WR# %0b",
                     u_bridge.to_device.size(), u_bridge.to_host.size(), usb_rxf_n, usb_txe_n, usb_rd_n, usb_oe_n,
                     usb_wr_n);
            $display("    host port: USB reset %0b, clk_sys reset %0b, link active %0b, rx valid %0b ready %0b, tx valid %0b ready %0b",
                     usb_rst_n, sys_rst_n, usb_link_active, usb_rx_valid, usb_rx_ready, usb_tx_valid, usb_tx_ready);
            host_dead = 1'b1;
          end
          ok = 1'b0;
        end else if (i < 8) begin
          header[i] = value;
          if (i == 7) begin
            length = {header[7], header[6], header[5], header[4]};
            if (header[0] != 8'h5A || header[1] != job.opcode || header[2] != host_sequence || length > 4096) begin
              tb_error($sformatf("host reply header %p to opcode %0d sequence %0d", header, job.opcode, host_sequence));
              ok = 1'b0;
            end
            status = header[3];
          end
        end else begin
          reply.push_back(value);
        end
      end
      tb_note($sformatf("host command %0d done, status %0d, %0d reply bytes%s", job.id, status, reply.size(),
                        host_abort ? ", aborted" : ""));
      if (host_abort) status = 8'hFE;
      if (ok && status == 8'd3) host_refusals++;
      host_done_status[job.id] = status;
      host_done_reply[job.id] = reply;
      host_done_ok[job.id] = ok;
      host_done[job.id] = 1'b1;
      host_job_active = 1'b0;
    end
  end

  task automatic host_reg_read(input int addr, output logic [31:0] data, output byte unsigned status);
    byte unsigned payload [$];
    byte unsigned reply [$];
    bit           ok;
    payload = '{8'(addr), 8'(addr >> 8)};
    host_command(OPC_REG_READ, payload, status, reply, ok);
    data = '0;
    if (ok && status == 0) begin
      if (reply.size() != 4) tb_error($sformatf("register read of %h: %0d reply bytes", addr, reply.size()));
      else data = {reply[3], reply[2], reply[1], reply[0]};
    end
  endtask

  task automatic host_reg_write(input int addr, input logic [31:0] data, output byte unsigned status);
    byte unsigned payload [$];
    byte unsigned reply [$];
    bit           ok;
    payload = '{8'(addr), 8'(addr >> 8), data[7:0], data[15:8], data[23:16], data[31:24]};
    host_command(OPC_REG_WRITE, payload, status, reply, ok);
    if (ok && status == 0 && reply.size() != 0)
      tb_error($sformatf("register write of %h: %0d reply bytes", addr, reply.size()));
  endtask

  task automatic host_table_read(input int location, output logic [99:0] entry,
                                 output logic [7:0] table_status, output logic [7:0] kick,
                                 output byte unsigned status);
    byte unsigned payload [$];
    byte unsigned reply [$];
    bit           ok;
    payload = '{8'(location), 8'(location >> 8)};
    host_command(OPC_TABLE_READ, payload, status, reply, ok);
    entry = '0;
    table_status = '0;
    kick = '0;
    if (ok && status == 0) begin
      if (reply.size() != 16) tb_error($sformatf("table read of %h: %0d reply bytes", location, reply.size()));
      else begin
        for (int i = 0; i < 13; i++)
          for (int b = 0; b < 8; b++)
            if (8 * i + b < 100) entry[8 * i + b] = reply[i][b];
        table_status = reply[13];
        kick = reply[14];
      end
    end
  endtask

  task automatic host_table_write(input int location, input logic [99:0] entry, input bit next_way,
                                  output byte unsigned status);
    byte unsigned payload [$];
    byte unsigned reply [$];
    bit           ok;
    logic [103:0] padded;
    padded = {4'd0, entry};
    payload = '{8'(location), 8'(location >> 8)};
    for (int i = 0; i < 13; i++) payload.push_back(padded[8 * i +: 8]);
    payload.push_back(8'(next_way));
    host_command(OPC_TABLE_WRITE, payload, status, reply, ok);
  endtask

  // Register write that must succeed, with the testbench's copy kept
  task automatic config_write(input int addr, input logic [31:0] data);
    byte unsigned status;
    host_reg_write(addr, data, status);
    if (status != 0) tb_error($sformatf("configuration write %h = %h: status %0d", addr, data, status));
    case (addr)
      int'(REG_THRESHOLD):    cfg_threshold = data;
      int'(REG_IDLE_LIMIT):   cfg_idle_limit = data;
      int'(REG_RESP_TIMEOUT): cfg_resp_timeout = data;
      int'(REG_EPOCH_FRAMES): cfg_epoch_frames = data;
      int'(REG_KICK_LIMIT):   cfg_kick_limit = data;
      int'(REG_HASH_SEED0):   shadow_seed[0] = data;
      int'(REG_HASH_SEED1):   shadow_seed[1] = data;
      default: begin
        if (addr >= int'(REG_WORKER_CFG) && addr < int'(REG_WORKER_CFG) + WORKERS) begin
          worker_enabled[addr - int'(REG_WORKER_CFG)] = data[0];
          worker_port[addr - int'(REG_WORKER_CFG)] = int'(data[6:4]);
          worker_weight_field[addr - int'(REG_WORKER_CFG)] = int'(data[11:8]);
          worker_changed[addr - int'(REG_WORKER_CFG)] = abs_cycle;
        end
        if (addr >= TB_REG_SESSION_QUOTA && addr < TB_REG_SESSION_QUOTA + PORTS)
          cfg_quota[addr - TB_REG_SESSION_QUOTA] = int'(data[14:0]);
      end
    endcase
  endtask

  task automatic config_read(input int addr, output logic [31:0] data);
    byte unsigned status;
    host_reg_read(addr, data, status);
    if (status != 0) tb_error($sformatf("register read %h: status %0d", addr, status));
  endtask

  // A worker is marked enabled here before the write and disabled only after
  // the write has taken effect, so the dispatch check never runs ahead. Its
  // change time stays in the future until the write completes, so the drop
  // check does not count it as healthy early.
  task automatic set_worker(input int worker, input bit enabled, input int port);
    if (enabled) worker_enabled[worker] = 1'b1;
    worker_changed[worker] = 64'h7FFF_FFFF_FFFF_FFFF;
    worker_port[worker] = port;
    config_write(int'(REG_WORKER_CFG) + worker,
                 {20'd0, 4'(worker_weight_field[worker]), 1'b0, 3'(port), 3'd0, enabled});
    if (!enabled) begin
      wait_frames(8);
      worker_enabled[worker] = 1'b0;
    end
  endtask

  // Capacity weight of a worker, keeping its enable and port
  task automatic set_weight(input int worker, input int weight);
    worker_weight_field[worker] = weight;
    config_write(int'(REG_WORKER_CFG) + worker,
                 {20'd0, 4'(weight), 1'b0, 3'(worker_port[worker]), 3'd0, worker_enabled[worker]});
  endtask

  task automatic set_quota(input int port, input int quota);
    config_write(TB_REG_SESSION_QUOTA + port, 32'(quota));
  endtask

// ============================================================================
// top_tb_host.svh : host commands through the USB bridge model
// ============================================================================

  localparam byte unsigned OPC_REG_READ    = 8'h01;
  localparam byte unsigned OPC_REG_WRITE   = 8'h02;
  localparam byte unsigned OPC_TRACE_READ  = 8'h05;
  localparam longint       HOST_TIMEOUT_PS = 64'd400_000_000;

  byte unsigned host_sequence = 8'd0;
  int           host_commands = 0;

  // ==========================================================================
  // Command queue
  // ==========================================================================
  // Commands are queued to one process that builds them, runs them in order
  // and checks their replies. Verilator inlines a task at every call, so
  // the callers are kept to a few statements to hold the build time down.
  typedef struct {
    byte unsigned opcode;
    int unsigned  address;
    logic [31:0]  data;
    int unsigned  first;
    int unsigned  count;
  } host_job_t;

  typedef struct {
    byte unsigned status;
    logic [31:0]  data;
    bytes_t       reply;
  } host_result_t;

  host_job_t    host_jobs [$];
  int           host_jobs_queued = 0;
  int           host_jobs_done   = 0;
  host_result_t host_results [int];

  initial forever begin
    host_job_t    job;
    host_result_t result;
    bytes_t       payload;
    wait (host_jobs.size() != 0);
    job = host_jobs.pop_front();
    result.data = '0;
    case (job.opcode)
      OPC_REG_WRITE:
        payload = '{8'(job.address), 8'(job.address >> 8), job.data[7:0], job.data[15:8], job.data[23:16],
                    job.data[31:24]};
      OPC_REG_READ:
        payload = '{8'(job.address), 8'(job.address >> 8)};
      default:
        payload = '{job.first[7:0], job.first[15:8], job.first[23:16], job.first[31:24],
                    job.count[7:0], job.count[15:8], job.count[23:16], job.count[31:24]};
    endcase
    host_execute(job.opcode, payload, job.opcode == OPC_TRACE_READ ? job.count * 8 : 64, result.status,
                 result.reply);
    case (job.opcode)
      OPC_REG_WRITE:
        if (result.status != 0)
          tb_error($sformatf("register write %h of %h: status %0d", job.address, job.data, result.status));
      OPC_REG_READ:
        if (result.status != 0)
          tb_error($sformatf("register read %h: status %0d", job.address, result.status));
        else if (result.reply.size() != 4)
          tb_error($sformatf("register read %h: %0d reply bytes", job.address, result.reply.size()));
        else
          result.data = {result.reply[3], result.reply[2], result.reply[1], result.reply[0]};
      default:
        if (result.status == 0 && result.reply.size() != job.count * 8)
          tb_error($sformatf("TRACE_READ of %0d records from %0d: %0d reply bytes", job.count, job.first,
                             result.reply.size()));
        else if (result.status != 0 && result.status != 8'hFF && result.reply.size() != 0)
          tb_error($sformatf("TRACE_READ answered status %0d with %0d payload bytes", result.status,
                             result.reply.size()));
    endcase
    host_results[host_jobs_done] = result;
    host_jobs_done++;
  end

  task automatic host_run(input host_job_t job, output host_result_t result);
    int id;
    id = host_jobs_queued++;
    host_jobs.push_back(job);
    wait (host_jobs_done > id);
    result = host_results[id];
    host_results.delete(id);
  endtask

  // Returns the status byte, or 255 when the reply did not arrive or was
  // malformed. A reply longer than max_length is malformed.
  task automatic host_execute(input byte unsigned opcode, input bytes_t payload, input int unsigned max_length,
                              output byte unsigned status, output bytes_t reply);
    byte unsigned header [8];
    byte unsigned value;
    bit           ok;
    int unsigned  length;
    longint       waited;

    // The tool owns the port while the bridge socket is served
    if (u_bridge.socket_serving) begin
      tb_error($sformatf("bench host command %0d while the USB socket is served", opcode));
      status = 8'hFF;
      return;
    end

    host_sequence++;
    host_commands++;
    reply.delete();
    status = 8'hFF;
    length = 0;
    ok = 1'b1;

    u_bridge.host_send(8'hA5);
    u_bridge.host_send(opcode);
    u_bridge.host_send(host_sequence);
    u_bridge.host_send(8'(payload.size()));
    foreach (payload[i]) u_bridge.host_send(payload[i]);

    for (int i = 0; ok && i < 8 + int'(length); i++) begin
      waited = 0;
      while (u_bridge.to_host.size() == 0 && waited < HOST_TIMEOUT_PS) begin
        #(5000);
        waited += 5000;
      end
      if (u_bridge.to_host.size() == 0) begin
        tb_error($sformatf("host reply to opcode %0d: byte %0d not received", opcode, i));
        ok = 1'b0;
      end else begin
        value = u_bridge.to_host.pop_front();
        if (i < 8) begin
          header[i] = value;
          if (i == 7) begin
            length = {header[7], header[6], header[5], header[4]};
            if (header[0] != 8'h5A || header[1] != opcode || header[2] != host_sequence
                || length > max_length) begin
              tb_error($sformatf("host reply header %p to opcode %0d sequence %0d", header, opcode,
                                 host_sequence));
              ok = 1'b0;
            end else begin
              status = header[3];
            end
          end
        end else begin
          reply.push_back(value);
        end
      end
    end
    if (!ok) status = 8'hFF;
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data);
    host_job_t    job;
    host_result_t result;
    job = '{OPC_REG_WRITE, addr, data, 0, 0};
    host_run(job, result);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    host_job_t    job;
    host_result_t result;
    job = '{OPC_REG_READ, addr, '0, 0, 0};
    host_run(job, result);
    data = result.data;
  endtask

  // Soft reset pulse through SOFT_RESET
  localparam int RESET_ENGINE = 0;
  localparam int RESET_SYS    = 16;

  task automatic soft_reset(input int bit_index);
    reg_write(32'h0003, 32'd1 << bit_index);
  endtask

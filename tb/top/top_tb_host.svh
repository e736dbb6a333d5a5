// ============================================================================
// top_tb_host.svh : host commands through the USB bridge model
// ============================================================================

  localparam byte unsigned OPC_REG_READ  = 8'h01;
  localparam byte unsigned OPC_REG_WRITE = 8'h02;
  localparam longint       HOST_TIMEOUT_PS = 64'd400_000_000;

  byte unsigned host_sequence = 8'd0;
  int           host_commands = 0;
  semaphore     host_lock = new(1);

  // One command at a time. Returns the status byte, or 255 when the reply
  // did not arrive or was malformed.
  task automatic host_command(input byte unsigned opcode, input bytes_t payload,
                              output byte unsigned status, output bytes_t reply);
    byte unsigned header [8];
    byte unsigned value;
    bit           ok;
    int unsigned  length;
    longint       waited;

    host_lock.get(1);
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
            if (header[0] != 8'h5A || header[1] != opcode || header[2] != host_sequence || length > 64) begin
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
    host_lock.put(1);
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data);
    bytes_t       payload;
    bytes_t       reply;
    byte unsigned status;
    payload = '{8'(addr), 8'(addr >> 8), data[7:0], data[15:8], data[23:16], data[31:24]};
    host_command(OPC_REG_WRITE, payload, status, reply);
    if (status != 0)
      tb_error($sformatf("register write %h of %h: status %0d", addr, data, status));
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    bytes_t       payload;
    bytes_t       reply;
    byte unsigned status;
    payload = '{8'(addr), 8'(addr >> 8)};
    host_command(OPC_REG_READ, payload, status, reply);
    data = '0;
    if (status != 0)
      tb_error($sformatf("register read %h: status %0d", addr, status));
    else if (reply.size() != 4)
      tb_error($sformatf("register read %h: %0d reply bytes", addr, reply.size()));
    else
      data = {reply[3], reply[2], reply[1], reply[0]};
  endtask

  // Soft reset pulse through SOFT_RESET
  localparam int RESET_ENGINE = 0;
  localparam int RESET_SYS    = 16;

  task automatic soft_reset(input int bit_index);
    reg_write(32'h0003, 32'd1 << bit_index);
  endtask

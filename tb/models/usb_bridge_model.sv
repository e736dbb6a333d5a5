// ============================================================================
// usb_bridge_model.sv : synchronous FIFO USB bridge, board side
// ============================================================================

`timescale 1ps/1ps

module usb_bridge_model #(
  parameter real NOMINAL_PERIOD_PS = 16666.667,
  parameter int  OUTPUT_DELAY_PS   = 5000,
  parameter int  RX_DEPTH          = 4096,
  parameter int  TX_DEPTH          = 4096
) (
  output logic       clkout,
  output logic [7:0] data_out,
  output logic       data_drive,
  input  logic [7:0] data_in,
  input  logic       data_in_drive,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  // --------------------------------------------------------------------------
  // Host-side queues and settings
  // --------------------------------------------------------------------------
  byte unsigned to_device[$];
  byte unsigned to_host[$];

  bit  clock_enable     = 1'b1;
  real drift_ppm        = 0.0;
  real drift_step_ppm   = 0.0;
  int  rxf_gap_percent  = 0;
  int  txe_busy_percent = 0;
  int  protocol_errors  = 0;
  longint bytes_read    = 0;
  longint bytes_written = 0;

  initial begin
    clkout     = 1'b0;
    data_out   = 8'h00;
    data_drive = 1'b0;
    rxf_n      = 1'b1;
    txe_n      = 1'b1;
  end

  // --------------------------------------------------------------------------
  // CLKOUT with drift and start/stop
  // --------------------------------------------------------------------------
  real half_ps;

  initial begin
    forever begin
      half_ps = NOMINAL_PERIOD_PS * (1.0 + drift_ppm * 1.0e-6) / 2.0;
      if (clock_enable) clkout = 1'b1;
      #(half_ps);
      clkout = 1'b0;
      #(half_ps);
      drift_ppm = drift_ppm + drift_step_ppm;
      if (drift_ppm > 300.0 || drift_ppm < -300.0) drift_step_ppm = -drift_step_ppm;
    end
  end

  // --------------------------------------------------------------------------
  // Pad transfers
  // --------------------------------------------------------------------------
  // Every output changes OUTPUT_DELAY_PS after the edge, as the bridge's own
  // clock-to-output time, so the FPGA samples the previous value at the edge.
  bit  read_gap;
  bit  write_busy;

  always @(posedge clkout) begin
    if (!rxf_n && !rd_n) begin
      if (oe_n) begin
        $display("%t usb_bridge_model: ERROR RD# low with OE# high", $time);
        protocol_errors++;
      end else if (to_device.size() != 0) begin
        void'(to_device.pop_front());
        bytes_read++;
      end
    end

    if (!wr_n) begin
      if (!oe_n) begin
        $display("%t usb_bridge_model: ERROR WR# low with OE# low", $time);
        protocol_errors++;
      end else if (!txe_n) begin
        if (!data_in_drive) begin
          $display("%t usb_bridge_model: ERROR write with the data bus not driven", $time);
          protocol_errors++;
        end
        to_host.push_back(data_in);
        bytes_written++;
      end
    end

    if (!siwu_n) begin
      $display("%t usb_bridge_model: ERROR SIWU# asserted", $time);
      protocol_errors++;
    end

    read_gap   = rxf_gap_percent  != 0 && ($urandom % 100) < rxf_gap_percent;
    write_busy = txe_busy_percent != 0 && ($urandom % 100) < txe_busy_percent;

    #(OUTPUT_DELAY_PS);
    rxf_n      <= to_device.size() == 0 || read_gap;
    txe_n      <= to_host.size() >= TX_DEPTH || write_busy;
    data_drive <= !oe_n;
    data_out   <= to_device.size() != 0 ? to_device[0] : 8'h00;
  end

  // Bus contention
  always @(data_drive or data_in_drive) begin
    if (data_drive && data_in_drive) begin
      $display("%t usb_bridge_model: ERROR data bus driven from both sides", $time);
      protocol_errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Socket mode
  // --------------------------------------------------------------------------
  // With +usb_socket=PATH the host is a client of a Unix-domain stream socket
  // at PATH: its bytes enter to_device as room allows, and to_host leaves
  // through the socket. The bench opens the socket once it has set up the
  // switch, and closes it to take the port back.
  import "DPI-C" function int  sim_socket_listen(input string path, input int client_limit);
  import "DPI-C" function int  sim_socket_poll(input int handle);
  import "DPI-C" function int  sim_socket_get(input int handle);
  import "DPI-C" function void sim_socket_put(input int handle, input int value);
  import "DPI-C" function void sim_socket_drop_input(input int handle);

  localparam int SOCKET_POLL_PS = 100_000;

  string  socket_path;
  bit     socket_mode    = 1'b0;
  bit     socket_serving = 1'b0;
  int     socket_handle  = -1;
  longint socket_bytes_in  = 0;
  longint socket_bytes_out = 0;

  // A positive hold_after lets that many more bytes out to the host and then
  // keeps the rest in to_host, as a host that stops reading would.
  longint hold_after = -1;

  initial socket_mode = $value$plusargs("usb_socket=%s", socket_path);

  task automatic socket_open(output bit ok);
    ok = 1'b0;
    if (!socket_mode || socket_serving) return;
    socket_handle = sim_socket_listen(socket_path, 1);
    if (socket_handle < 0) return;
    socket_serving = 1'b1;
    ok = 1'b1;
    fork
      while (socket_serving) begin
        #(SOCKET_POLL_PS);
        socket_exchange();
      end
    join_none
  endtask

  function automatic void socket_exchange();
    int value;
    while (to_host.size() != 0 && hold_after != 0) begin
      sim_socket_put(socket_handle, int'(to_host.pop_front()));
      socket_bytes_out++;
      if (hold_after > 0) hold_after--;
    end
    void'(sim_socket_poll(socket_handle));
    while (to_device.size() < RX_DEPTH) begin
      value = sim_socket_get(socket_handle);
      if (value < 0) break;
      to_device.push_back(8'(value));
      socket_bytes_in++;
    end
  endfunction

  // At a link drop the bytes that the switch has already written still reach
  // the host, held ones too, and those not yet taken by the switch are lost.
  function automatic void socket_flush();
    hold_after = -1;
    if (!socket_serving) return;
    while (to_host.size() != 0) begin
      sim_socket_put(socket_handle, int'(to_host.pop_front()));
      socket_bytes_out++;
    end
    void'(sim_socket_poll(socket_handle));
    sim_socket_drop_input(socket_handle);
  endfunction

  function automatic void socket_close();
    socket_serving = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Host tasks
  // --------------------------------------------------------------------------
  task automatic host_send(input byte unsigned value);
    while (to_device.size() >= RX_DEPTH) #(1000);
    to_device.push_back(value);
  endtask

  task automatic host_receive(output byte unsigned value, input longint timeout_ps,
                              output bit ok);
    longint waited = 0;
    ok = 1'b0;
    value = 8'h00;
    while (to_host.size() == 0 && waited < timeout_ps) begin
      #(1000);
      waited += 1000;
    end
    if (to_host.size() != 0) begin
      value = to_host.pop_front();
      ok = 1'b1;
    end
  endtask

  function automatic void host_flush();
    to_device.delete();
    to_host.delete();
  endfunction

endmodule

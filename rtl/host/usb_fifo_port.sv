// ============================================================================
// usb_fifo_port.sv : synchronous FIFO bridge port with clk_sys FIFOs
// ============================================================================

module usb_fifo_port #(
  parameter int FIFO_ADDR_BITS = 11,
  parameter int BURST_BYTES    = 64,
  parameter bit IO_REGISTERS   = 1'b0
) (
  // bridge pins, clk_usb
  input  logic       usb_clk,
  input  logic       usb_rst_n,
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic [7:0] usb_data_off,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // byte streams, clk_sys
  input  logic       sys_clk,
  input  logic       sys_rst_n,
  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic       rx_ready,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       tx_ready,
  output logic       link_active
);

  localparam int FIFO_DEPTH  = 1 << FIFO_ADDR_BITS;
  localparam int BURST_BITS  = $clog2(BURST_BYTES + 1);

  // At most three bytes arrive after the FIFO level stops RD# (the one in the
  // capture register, the one sampled now and the one at the next edge). The
  // margin is rounded up to 8.
  localparam int READ_MARGIN = 8;

  // --------------------------------------------------------------------------
  // Host to switch FIFO
  // --------------------------------------------------------------------------
  logic                    rx_push;
  logic [7:0]              rx_push_data;
  logic                    rx_push_ready;
  logic                    rx_wr_active;
  logic [FIFO_ADDR_BITS:0] rx_level;
  logic                    rx_rd_active;
  logic                    rx_fifo_valid;
  logic [7:0]              rx_fifo_data;
  logic                    rx_fifo_ready;

  // No RAM stage: it would add a cycle from a write to rd_valid, and the
  // engine bench's release 1 digests are exact to the cycle, with every
  // command reaching the engine through this FIFO.
  cdc_async_fifo #(.WIDTH(8), .ADDR_BITS(FIFO_ADDR_BITS), .BLOCK_RAM(1'b1)) u_rx_fifo (
    .wr_clk    (usb_clk),
    .wr_rst_n  (usb_rst_n),
    .wr_valid  (rx_push),
    .wr_data   (rx_push_data),
    .wr_ready  (rx_push_ready),
    .wr_active (rx_wr_active),
    .wr_level  (rx_level),
    .rd_clk    (sys_clk),
    .rd_rst_n  (sys_rst_n),
    .rd_valid  (rx_fifo_valid),
    .rd_data   (rx_fifo_data),
    .rd_ready  (rx_fifo_ready),
    .rd_active (rx_rd_active)
  );

  // Read slice in clk_sys, placed by the FIFO. The block RAM read takes most
  // of a 125 MHz cycle, and the bridge that takes the bytes may sit across
  // the die, so the FIFO sees only the slice's own flops.
  skid_buffer #(.WIDTH(8)) u_rx_slice (
    .clk       (sys_clk),
    .rst_n     (rx_rd_active),
    .clear     (1'b0),
    .in_valid  (rx_fifo_valid),
    .in_data   (rx_fifo_data),
    .in_ready  (rx_fifo_ready),
    .out_valid (rx_valid),
    .out_data  (rx_data),
    .out_ready (rx_ready)
  );

  // --------------------------------------------------------------------------
  // Switch to host FIFO
  // --------------------------------------------------------------------------
  logic                    tx_slice_ready;
  logic                    tx_slice_valid;
  logic [7:0]              tx_slice_data;
  logic                    tx_fifo_ready;
  logic                    tx_wr_active;
  logic                    tx_pop;
  logic                    tx_head_valid;
  logic [7:0]              tx_head;
  logic                    tx_rd_active;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIFO_ADDR_BITS:0] tx_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write slice in clk_sys, placed by the FIFO, for the same reason
  skid_buffer #(.WIDTH(8)) u_tx_slice (
    .clk       (sys_clk),
    .rst_n     (tx_wr_active),
    .clear     (1'b0),
    .in_valid  (tx_valid),
    .in_data   (tx_data),
    .in_ready  (tx_slice_ready),
    .out_valid (tx_slice_valid),
    .out_data  (tx_slice_data),
    .out_ready (tx_fifo_ready)
  );

  cdc_async_fifo #(.WIDTH(8), .ADDR_BITS(FIFO_ADDR_BITS), .BLOCK_RAM(1'b1)) u_tx_fifo (
    .wr_clk    (sys_clk),
    .wr_rst_n  (sys_rst_n),
    .wr_valid  (tx_slice_valid),
    .wr_data   (tx_slice_data),
    .wr_ready  (tx_fifo_ready),
    .wr_active (tx_wr_active),
    .wr_level  (tx_level),
    .rd_clk    (usb_clk),
    .rd_rst_n  (usb_rst_n),
    .rd_valid  (tx_head_valid),
    .rd_data   (tx_head),
    .rd_ready  (tx_pop),
    .rd_active (tx_rd_active)
  );

  // Bytes offered while either side is in reset are dropped, so clk_sys never
  // waits on a stopped or reset USB domain.
  assign link_active = rx_rd_active && tx_wr_active;
  assign tx_ready    = tx_slice_ready || !tx_wr_active;

  // --------------------------------------------------------------------------
  // Pad input registers
  // --------------------------------------------------------------------------
  logic       usb_active;
  logic [7:0] data_in_q;
  logic       rxf_n_q;
  logic       txe_n_q;
  logic       rd_n_seen_q;

  assign usb_active = rx_wr_active && tx_rd_active;

  // With IO_REGISTERS set, data, RXF# and TXE# arrive already registered in
  // the I/O cells on usb_clk, so the latency is the same either way.
  if (IO_REGISTERS) begin : g_io_registers
    assign data_in_q = usb_data_in;
    assign rxf_n_q   = usb_rxf_n;
    assign txe_n_q   = usb_txe_n;
  end else begin : g_fabric_registers
    always_ff @(posedge usb_clk or negedge usb_rst_n) begin
      if (!usb_rst_n) begin
        data_in_q <= '0;
        rxf_n_q   <= 1'b1;
        txe_n_q   <= 1'b1;
      end else begin
        data_in_q <= usb_data_in;
        rxf_n_q   <= usb_rxf_n;
        txe_n_q   <= usb_txe_n;
      end
    end
  end

  // A byte was taken at the last edge when RD# and RXF# were both low there.
  assign rx_push      = usb_active && !rd_n_seen_q && !rxf_n_q;
  assign rx_push_data = data_in_q;

  // --------------------------------------------------------------------------
  // Bus sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_OE,
    BUS_READ,
    BUS_READ_CLOSE,
    BUS_WRITE_STROBE,
    BUS_WRITE_CHECK,
    BUS_TURN
  } bus_state_t;

  bus_state_t           state_q;
  logic                 oe_n_q;
  logic                 rd_n_q;
  logic                 wr_n_q;
  logic [7:0]           data_out_q;
  logic                 tx_pending_q;
  logic                 last_was_write_q;
  logic [BURST_BITS-1:0] burst_q;

  logic rx_space;
  logic read_wanted;
  logic write_wanted;
  logic burst_done;
  logic write_accepted;
  logic write_start;

  assign rx_space       = rx_push_ready && (rx_level <= (FIFO_ADDR_BITS+1)'(FIFO_DEPTH - READ_MARGIN));
  assign read_wanted    = !rxf_n_q && rx_space;
  assign write_wanted   = (tx_pending_q || tx_head_valid) && !txe_n_q;
  assign burst_done     = burst_q >= BURST_BITS'(BURST_BYTES - 1);
  assign write_accepted = !txe_n_q;
  assign write_start    = write_wanted && (!read_wanted || !last_was_write_q);

  always_comb begin
    tx_pop = 1'b0;
    if (usb_active) begin
      case (state_q)
        BUS_IDLE:
          tx_pop = write_start && !tx_pending_q;
        BUS_WRITE_CHECK:
          tx_pop = write_accepted && tx_head_valid && !(burst_done && read_wanted);
        default: ;
      endcase
    end
  end

  // Next state of the sequencer and of its bus flops. With IO_REGISTERS set,
  // the pads take the next values of RD#, WR#, OE# and the data into I/O
  // registers on the same edge as the flops here, so no route from a fabric
  // flop to a pad adds to their clock-to-out (I/O budget, section 5).
  bus_state_t            state_d;
  logic                  oe_n_d;
  logic                  rd_n_d;
  logic                  wr_n_d;
  logic [7:0]            data_out_d;
  logic                  tx_pending_d;
  logic                  last_was_write_d;
  logic [BURST_BITS-1:0] burst_d;

  always_comb begin
    state_d          = state_q;
    oe_n_d           = oe_n_q;
    rd_n_d           = rd_n_q;
    wr_n_d           = wr_n_q;
    data_out_d       = data_out_q;
    tx_pending_d     = tx_pending_q;
    last_was_write_d = last_was_write_q;
    burst_d          = burst_q;
    if (!usb_active) begin
      state_d      = BUS_IDLE;
      oe_n_d       = 1'b1;
      rd_n_d       = 1'b1;
      wr_n_d       = 1'b1;
      tx_pending_d = 1'b0;
    end else begin
      case (state_q)

        // choose a direction, alternating when both are wanted
        BUS_IDLE: begin
          burst_d = '0;
          if (write_start) begin
            if (!tx_pending_q) data_out_d = tx_head;
            tx_pending_d     = 1'b1;
            wr_n_d           = 1'b0;
            last_was_write_d = 1'b1;
            state_d          = BUS_WRITE_STROBE;
          end else if (read_wanted) begin
            oe_n_d           = 1'b0;
            last_was_write_d = 1'b0;
            state_d          = BUS_READ_OE;
          end
        end

        // read burst, OE# one cycle ahead of RD#
        BUS_READ_OE: begin
          if (read_wanted) begin
            rd_n_d  = 1'b0;
            state_d = BUS_READ;
          end else begin
            state_d = BUS_READ_CLOSE;
          end
        end

        BUS_READ: begin
          if (rx_push) burst_d = burst_q + 1'b1;
          if (!read_wanted || (burst_done && write_wanted)) begin
            rd_n_d  = 1'b1;
            state_d = BUS_READ_CLOSE;
          end
        end

        BUS_READ_CLOSE: begin
          oe_n_d  = 1'b1;
          state_d = BUS_TURN;
        end

        // write, one byte every two cycles
        // TXE# is seen one edge late, so a byte is strobed only once its
        // predecessor is known to be taken. Strobing back to back could let
        // the bridge take a byte after rejecting the one before it.
        BUS_WRITE_STROBE: begin
          wr_n_d  = 1'b1;
          state_d = BUS_WRITE_CHECK;
        end

        BUS_WRITE_CHECK: begin
          if (write_accepted) begin
            burst_d = burst_q + 1'b1;
            if (tx_pop) begin
              data_out_d = tx_head;
              wr_n_d     = 1'b0;
              state_d    = BUS_WRITE_STROBE;
            end else begin
              tx_pending_d = 1'b0;
              state_d      = BUS_TURN;
            end
          end else begin
            state_d = BUS_TURN;
          end
        end

        // one idle cycle between drivers
        default: begin
          state_d = BUS_IDLE;
        end

      endcase
    end
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      state_q          <= BUS_IDLE;
      oe_n_q           <= 1'b1;
      rd_n_q           <= 1'b1;
      wr_n_q           <= 1'b1;
      data_out_q       <= '0;
      tx_pending_q     <= 1'b0;
      last_was_write_q <= 1'b0;
      burst_q          <= '0;
    end else begin
      state_q          <= state_d;
      oe_n_q           <= oe_n_d;
      rd_n_q           <= rd_n_d;
      wr_n_q           <= wr_n_d;
      data_out_q       <= data_out_d;
      tx_pending_q     <= tx_pending_d;
      last_was_write_q <= last_was_write_d;
      burst_q          <= burst_d;
    end
  end

  // RD# as the bridge saw it at the last edge
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) rd_n_seen_q <= 1'b1;
    else            rd_n_seen_q <= rd_n_q;
  end

  // --------------------------------------------------------------------------
  // Data bus tristate
  // --------------------------------------------------------------------------
  // The port takes the bus at the first strobe of a write and releases it
  // when the write ends. The enable is active high, so a pad's T input takes
  // it with no LUT between.
  logic drive_start;
  logic drive_end;
  logic data_off_d;
  logic data_off_q;

  assign drive_start = usb_active && state_q == BUS_IDLE && write_start;
  assign drive_end   = !usb_active || (state_q == BUS_WRITE_CHECK && !tx_pop);
  assign data_off_d  = drive_start ? 1'b0 : drive_end ? 1'b1 : data_off_q;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) data_off_q <= 1'b1;
    else            data_off_q <= data_off_d;
  end

  // --------------------------------------------------------------------------
  // Pad outputs
  // --------------------------------------------------------------------------
  // With IO_REGISTERS set, the outputs are the next values, for I/O registers
  // that reset as the flops here do: RD#, WR#, OE# and the enables to 1, the
  // data to 0. Otherwise they are the flops themselves.
  if (IO_REGISTERS) begin : g_pad_next
    assign usb_rd_n     = rd_n_d;
    assign usb_wr_n     = wr_n_d;
    assign usb_oe_n     = oe_n_d;
    assign usb_data_out = data_out_d;
    assign usb_data_off = {8{data_off_d}};
  end else begin : g_pad_flops
    assign usb_rd_n     = rd_n_q;
    assign usb_wr_n     = wr_n_q;
    assign usb_oe_n     = oe_n_q;
    assign usb_data_out = data_out_q;
    assign usb_data_off = {8{data_off_q}};
  end
  assign usb_siwu_n = 1'b1;

endmodule

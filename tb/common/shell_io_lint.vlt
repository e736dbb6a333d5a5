// ============================================================================
// shell_io_lint.vlt : lint waivers for the shell I/O units
// ============================================================================

`verilator_config

// Same-clock uses of a side reset of a crossing. The active flags of the
// receive FIFO are cleared by their own domain reset or on an edge of their
// own clock, and mac_rx takes the write one as data. mac_counters takes the
// read one through a two-flop synchronizer. run_fb of the SDRAM PHY is a
// synchronous reset of the returned clock and also the write reset of the
// return FIFO. The controller reset is taken into the returned clock by
// the PHY's run synchronizer.
lint_off -rule SYNCASYNCNET -file "*rtl/common/cdc_async_fifo.sv" -match "*u_rx_fifo.wr_active'*"
lint_off -rule SYNCASYNCNET -file "*rtl/common/cdc_async_fifo.sv" -match "*u_rx_fifo.rd_active'*"
lint_off -rule SYNCASYNCNET -file "*rtl/common/sync_level.sv" -match "*u_phy.u_run_sync.sync_hold_q'*"
lint_off -rule SYNCASYNCNET -file "*rtl/trace/sdram_controller.sv" -match "*.core_rst_n'*"

// Primitive declarations
lint_off -rule UNDRIVEN -file "*flow/ecp5_cells.sv"
lint_off -rule UNUSEDSIGNAL -file "*flow/ecp5_cells.sv"
lint_off -rule DECLFILENAME -file "*flow/ecp5_cells.sv"
lint_off -rule MODDUP -file "*flow/ecp5_cells.sv"

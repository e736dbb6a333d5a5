// ============================================================================
// shell_io_lint.vlt : lint waivers for the shell I/O units
// ============================================================================

`verilator_config

// The reset bridges gate ready and valid with the side reset on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/common/cdc_*.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/shell/clock_reset.sv"

// Primitive declarations
lint_off -rule UNDRIVEN -file "*flow/ecp5_cells.sv"
lint_off -rule UNUSEDSIGNAL -file "*flow/ecp5_cells.sv"
lint_off -rule DECLFILENAME -file "*flow/ecp5_cells.sv"
lint_off -rule MODDUP -file "*flow/ecp5_cells.sv"

// ============================================================================
// host_lint.vlt : lint waivers for the host port lint run
// ============================================================================

`verilator_config

// The shared package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*rpc_pkg.sv"

// ============================================================================
// engine_lint.vlt : lint waivers for the dispatch engine
// ============================================================================

`verilator_config

// The shared package is linted with every module that imports one item of it.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/rpc_pkg.sv"

// ============================================================================
// engine_lint.vlt : lint waivers for the dispatch engine
// ============================================================================

`verilator_config

// The shared package is linted with every module that imports one item of it.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/rpc_pkg.sv"

// The simulation check of WORKER_CFG reads is held off by the reset level,
// which Verilator takes for a synchronous use of the asynchronous reset.
lint_off -rule SYNCASYNCNET -file "*rtl/engine/dispatch_engine.sv" -match "*'rst_n'*"

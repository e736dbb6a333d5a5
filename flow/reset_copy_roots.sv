// ============================================================================
// reset_copy_roots.sv : the clk_sys reset copy roots of rpc_pkg, as a port
// ============================================================================
// Elaborated alone by the reset copy self-check, which reads the constant on
// roots from the netlist and passes it to clock_reset, so that the check
// synthesizes the root map that rpc_switch_top gives.

module reset_copy_roots
  import rpc_pkg::*;
(
  output logic [2*SYS_COPIES-1:0] roots
);
  assign roots = sys_copy_roots();
endmodule

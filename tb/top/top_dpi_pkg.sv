// ============================================================================
// top_dpi_pkg.sv : reference model imports for the top testbench
// ============================================================================

package top_dpi_pkg;

  import "DPI-C" function chandle em_new();
  import "DPI-C" function void    em_free(input chandle h);

  import "DPI-C" function void em_cycle(input chandle h,
      input bit rst_pin_n, input bit rst_n,
      input bit op_valid, input bit [93:0] op,
      input bit hreq_valid, input bit [118:0] hreq,
      input bit [7:0] port_up, input bit [7:0] port_overload,
      input bit decision_space,
      output bit op_ready, output bit hreq_ready, output bit running,
      output bit dec_valid, output bit [34:0] dec,
      output bit hrsp_valid, output bit [107:0] hrsp,
      output bit trace_valid, output bit [63:0] trace);

  import "DPI-C" function int unsigned     em_reg(input chandle h, input int addr);
  import "DPI-C" function void             em_clear_insert_hold(input chandle h);
  import "DPI-C" function longint unsigned em_key(input longint unsigned seed,
                                                  input longint unsigned index);

endpackage

// ============================================================================
// em_dpi_pkg.sv : reference model imports for the engine testbench
// ============================================================================

package em_dpi_pkg;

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

  import "DPI-C" function void em_row(input chandle h, input int way, input int row,
      output bit [107:0] word);
  import "DPI-C" function void em_stash(input chandle h, input int slot,
      output bit [99:0] entry, output bit next_way, output bit [3:0] kick, output bit busy);
  import "DPI-C" function void em_flip(input chandle h, input int way, input int row,
      input int bit_index);

  import "DPI-C" function int unsigned em_reg(input chandle h, input int addr);
`ifndef ENGINE_TB_RELEASE1
  import "DPI-C" function void em_clear_insert_hold(input chandle h);
`endif
  import "DPI-C" function longint unsigned em_key(input longint unsigned seed,
      input longint unsigned index);
  import "DPI-C" function void em_encode(input bit [99:0] data, output bit [107:0] word);
  import "DPI-C" function int  em_hash(input chandle h, input int way, input longint unsigned key);

endpackage

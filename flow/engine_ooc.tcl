# ============================================================================
# engine_ooc.tcl : out-of-context synthesis of the dispatch engine
# ============================================================================

yosys -import

set files    [split [string trim $::env(RTL_FILES)]]
set json_out $::env(OUT_JSON)
set stat_out $::env(OUT_STAT)

read_slang -D SYNTHESIS --top dispatch_engine {*}$files
hierarchy -check -top dispatch_engine

synth_ecp5 -nowidelut -top dispatch_engine -json $json_out

tee -q -o $stat_out stat -width

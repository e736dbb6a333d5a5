# ============================================================================
# synth.tcl : Yosys synthesis for ECP5
# ============================================================================

yosys -import

set top      $::env(TOP)
set files    [split [string trim $::env(RTL_FILES)]]
set json_out $::env(OUT_JSON)
set stat_out $::env(OUT_STAT)

read_slang -D SYNTHESIS --top $top {*}$files
hierarchy -check -top $top

synth_ecp5 -nowidelut -top $top -json $json_out

tee -q -o $stat_out stat -width

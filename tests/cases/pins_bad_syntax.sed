# ============================================================================
# pins_bad_syntax.sed : statement the checker does not know
# ============================================================================
$a\
LOCATE COMP "led_link[0]" SITE "AK32" IO_TYPE=LVCMOS33;

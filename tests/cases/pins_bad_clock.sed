# ============================================================================
# pins_bad_clock.sed : receive clock swapped onto a plain pin
# ============================================================================
/LOCATE COMP "rgmii_rxc\[0\]"/s/SITE "[A-Z0-9]*"/SITE "T6"/
/LOCATE COMP "rgmii_rx_ctl\[0\]"/s/SITE "[A-Z0-9]*"/SITE "R7"/

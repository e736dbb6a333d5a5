# ============================================================================
# pins_bad_duplicate.sed : two ports on one site
# ============================================================================
/LOCATE COMP "rgmii_txd\[1\]"/s/SITE "[A-Z0-9]*"/SITE "V7"/
/LOCATE COMP "rgmii_txd\[0\]"/s/SITE "[A-Z0-9]*"/SITE "V7"/

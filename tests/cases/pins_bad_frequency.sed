# ============================================================================
# pins_bad_frequency.sed : oscillator without its FREQUENCY constraint
# ============================================================================
/FREQUENCY PORT "osc_25m"/d

# ============================================================================
# release.mk : full-size runs outside CI
# ============================================================================

RELEASE_DIR := $(BUILD)/release
RUN_SEEDS   := $(SEED) $(SEEDS_EXTRA)

.PHONY: release release-pnr release-check release-bitstream release-sim

release: release-pnr release-check release-bitstream release-sim

# ----------------------------------------------------------------------------
# Place and route on the committed seed and three others, side by side
# ----------------------------------------------------------------------------
release-pnr: pnr-seeds

# ----------------------------------------------------------------------------
# Routed timing and crossings on every seed, all four reported
# ----------------------------------------------------------------------------
release-check:
	@mkdir -p $(RELEASE_DIR)
	@status=0; met=0; \
	for seed in $(RUN_SEEDS); do \
	  echo "== seed $$seed"; \
	  if python3 scripts/timing_check.py $(FLOW_DIR)/seed$$seed flow/clocks.txt \
	       --gated flow/gated_clocks.txt --markdown $(RELEASE_DIR)/timing_seed$$seed.md; then \
	    if [ $$seed = $(SEED) ]; then met=1; fi; \
	  else status=1; fi; \
	  python3 scripts/cdc_check.py $(FLOW_DIR)/seed$$seed/report.json flow/clocks.txt flow/crossings.txt \
	       --gated flow/gated_clocks.txt --markdown $(RELEASE_DIR)/cdc_seed$$seed.md || status=1; \
	done; \
	echo "committed seed met: $$met"; exit $$status

# ----------------------------------------------------------------------------
# Bitstream and placement picture of the committed seed
# ----------------------------------------------------------------------------
release-bitstream:
	ecppack --compress $(FLOW_DIR)/seed$(SEED)/top.config $(RELEASE_DIR)/rpc_switch.bit
	python3 scripts/placement_png.py $(FLOW_DIR)/seed$(SEED)/routed.json $(RELEASE_DIR)/placement.png

# ----------------------------------------------------------------------------
# Full-length simulations and coverage
# ----------------------------------------------------------------------------
release-sim:
	$(MAKE) engine-tb-full top-tb-full engine-tb-coverage top-tb-coverage top-icarus

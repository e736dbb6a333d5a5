# ============================================================================
# release.mk : full-size runs outside CI
# ============================================================================

RELEASE_DIR := $(BUILD)/release
RUN_SEEDS    = $(SEED) $(SEEDS_EXTRA)
SIM_SEEDS   ?= 1 2 3
TIMING_CHECK ?= python3 scripts/timing_check.py
CDC_CHECK    ?= python3 scripts/cdc_check.py

.PHONY: release release-pnr release-check release-bitstream release-sim release-top-full \
        release-pins-clocks \
        release-check-selfcheck cdc-selfcheck release-io io-check-selfcheck

# ----------------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------------
# Every step runs to its end and is judged on its own, so one miss does not
# hide the others. The simulations and the netlist smoke test run beside
# place and route. Each step's log is kept in the release folder, and
# steps.txt gives every verdict with its time and the wall time of the run.
# A step with cases in tests/cases/known_misses.txt is judged as in CI: it is
# a known miss only when exactly its listed cases fail for their reasons,
# and its line then names them.
RELEASE_STEPS ?= $(RELEASE_DIR)/steps.txt
RELEASE_JUDGE ?= python3 scripts/run_tests.py --judge

RELEASE_STEP = step() { name=$$1; shift; begin=$$(date +%s); \
  "$$@" > $(RELEASE_DIR)/$$name.log 2>&1; code=$$?; \
  result=$$($(RELEASE_JUDGE) $$name $$code $(RELEASE_DIR)/$$name.log 2>&1) || result="FAIL judge: $$result"; \
  verdict=$${result%% *}; note=$${result\#"$$verdict"}; note=$${note\# }; \
  case $$verdict in pass|known-miss|FAIL) ;; *) verdict=FAIL; note=$$result;; esac; \
  printf '%-26s %-10s %6d s%s\n' $$name $$verdict $$(( $$(date +%s) - begin )) "$${note:+ $$note}" >> $(RELEASE_STEPS); }

# Full-length simulations on SIM_SEEDS, coverage and the Icarus run, one
# step each
RELEASE_SIMS = for seed in $(SIM_SEEDS); do \
    step engine-full-seed$$seed $(MAKE) engine-tb-full ENGINE_TB_SEED=$$seed \
      ENGINE_TB_FULL_DIR=$(ENGINE_TB_DIR)/full_seed$$seed; \
    step top-full-seed$$seed $(MAKE) release-top-full TOP_TB_SEED=$$seed TOP_TB_FULL_DIR=$(TOP_TB_DIR)/full_seed$$seed; \
  done; \
  step engine-coverage-runs $(MAKE) engine-tb-coverage-runs; \
  step engine-coverage $(MAKE) engine-tb-coverage-report; \
  step top-coverage $(MAKE) top-tb-coverage; \
  step top-icarus $(MAKE) top-icarus

# Stimulus, random start values, the host tool and the unit benches, one step
# each, in a build folder of their own, so that no binary is built by both
# chains at once
RELEASE_SIDE_BUILD = $(BUILD)/release_side
RELEASE_SIDE = $(MAKE) BUILD=$(RELEASE_SIDE_BUILD) TOP_TB_JOBS=6 ENGINE_TB_JOBS=6
RELEASE_CHECKS = step shell-unit $(RELEASE_SIDE) shell_io-tb; \
  step host-tool-sim $(RELEASE_SIDE) host-tool-sim; \
  for seed in $(SIM_SEEDS); do \
    step engine-stimulus-seed$$seed $(RELEASE_SIDE) engine-tb-stimulus ENGINE_TB_SEED=$$seed; \
    step engine-xinit-seed$$seed $(RELEASE_SIDE) engine-tb-xinit ENGINE_TB_XINIT_SEEDS=$$seed; \
    step top-short-seed$$seed $(RELEASE_SIDE) top-tb-short TOP_TB_SEED=$$seed; \
    step top-random-seed$$seed $(RELEASE_SIDE) top-tb-random-start TOP_TB_SEED=$$seed; \
  done; \
  step top-stimulus-seed1 $(RELEASE_SIDE) top-tb-stimulus TOP_TB_SEED=1

release:
	@rm -rf $(RELEASE_DIR) $(RELEASE_SIDE_BUILD) && mkdir -p $(RELEASE_DIR)
	@$(RELEASE_STEP); start=$$(date +%s); \
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt; \
	git status --porcelain > $(RELEASE_DIR)/tree_status.txt; \
	step pins-clocks $(MAKE) release-pins-clocks; \
	step synth-pack $(MAKE) pack-top; \
	{ step netlist-smoke $(MAKE) netlist-smoke; $(RELEASE_SIMS); } & background=$$!; \
	{ $(RELEASE_CHECKS); } & side=$$!; \
	step place-route $(MAKE) release-pnr; \
	step release-check-selfcheck $(MAKE) release-check-selfcheck; \
	step cdc-selfcheck $(MAKE) cdc-selfcheck; \
	step io-check-selfcheck $(MAKE) io-check-selfcheck; \
	step release-check $(MAKE) release-check; \
	step io-check $(MAKE) release-io; \
	step bitstream $(MAKE) release-bitstream; \
	step lane-check-selfcheck $(MAKE) lane-check-selfcheck; \
	wait $$background; wait $$side; \
	printf '%-26s %-10s %6d s\n' wall-time - $$(( $$(date +%s) - start )) >> $(RELEASE_DIR)/steps.txt; \
	echo "release of $$(cat $(RELEASE_DIR)/commit.txt)"; cat $(RELEASE_DIR)/steps.txt; \
	test -s $(RELEASE_DIR)/tree_status.txt && echo "release: the work tree was not clean"; \
	! grep -q ' FAIL ' $(RELEASE_DIR)/steps.txt && ! test -s $(RELEASE_DIR)/tree_status.txt

# ----------------------------------------------------------------------------
# Place and route on the committed seed and three others, side by side
# ----------------------------------------------------------------------------
# nextpnr ends with an error when a clock misses its target. Every seed is
# judged by release-check instead, so such an error does not stop the release
# here. Each run rewrites its own log first, so a seed that did not finish is
# never judged on an older log.
release-pnr: synth-top
	-$(MAKE) pnr-seeds

# ----------------------------------------------------------------------------
# Release rule on the routed seeds
# ----------------------------------------------------------------------------
# Every clock must meet its target, hold too, on the committed seed and on at
# least one of the three others, every seed must have been reported, and the
# crossings of the committed seed must be within their bounds. A seed counts
# as reported once its timing check has read its log and report.
release-check:
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/timing_seed*.md $(RELEASE_DIR)/cdc_seed*.md
	@test $(words $(SEEDS_EXTRA)) -eq 3 || { echo "release-check: three other seeds wanted, SEEDS_EXTRA is '$(SEEDS_EXTRA)'"; exit 1; }
	@committed=missed; crossings=missed; others=0; reported=0; \
	for seed in $(RUN_SEEDS); do \
	  echo "== seed $$seed"; \
	  if $(TIMING_CHECK) $(FLOW_DIR)/seed$$seed flow/clocks.txt \
	       --gated flow/gated_clocks.txt --markdown $(RELEASE_DIR)/timing_seed$$seed.md; then \
	    if [ $$seed = $(SEED) ]; then committed=met; else others=$$((others + 1)); fi; \
	  fi; \
	  if [ -s $(RELEASE_DIR)/timing_seed$$seed.md ]; then reported=$$((reported + 1)); fi; \
	  if $(CDC_CHECK) $(FLOW_DIR)/seed$$seed/report.json flow/clocks.txt flow/crossings.txt \
	       --gated flow/gated_clocks.txt --markdown $(RELEASE_DIR)/cdc_seed$$seed.md; then \
	    if [ $$seed = $(SEED) ]; then crossings=met; fi; \
	  fi; \
	done; \
	echo "release-check: committed seed $(SEED) timing $$committed, crossings $$crossings;" \
	     "other seeds met $$others of 3; seeds reported $$reported of 4"; \
	[ $$committed = met ] && [ $$crossings = met ] && [ $$others -ge 1 ] && [ $$reported -eq 4 ]

# The rule seen to pass and to fail on the cases of tests/cases/release_rule.txt,
# with stand-in checks that give each seed the verdict of its case
RULE_DIR := $(BUILD)/release_rule

release-check-selfcheck:
	@rm -rf $(RULE_DIR) && mkdir -p $(RULE_DIR)
	@grep -v '^#' tests/cases/release_rule.txt | { status=0; case=0; \
	while IFS='|' read -r committed timing crossings missing expected; do \
	  committed=$$(echo $$committed); missing=$$(echo $$missing); expected=$$(echo $$expected); \
	  case=$$((case + 1)); dir=$(RULE_DIR)/case$$case; \
	  for seed in 1 2 3 4; do [ $$seed = $$missing ] || mkdir -p $$dir/flow/seed$$seed; done; \
	  others=$$(echo 1 2 3 4 | tr ' ' '\n' | grep -vx $$committed | tr '\n' ' '); \
	  if RULE_TIMING="$$timing" RULE_CROSSINGS="$$crossings" $(MAKE) --no-print-directory release-check \
	       FLOW_DIR=$$dir/flow RELEASE_DIR=$$dir SEED=$$committed SEEDS_EXTRA="$$others" \
	       TIMING_CHECK="python3 scripts/release_rule_stub.py timing" \
	       CDC_CHECK="python3 scripts/release_rule_stub.py crossings" > $$dir/log 2>&1; \
	  then result=pass; else result=fail; fi; \
	  verdict=ok; [ $$result = $$expected ] || { verdict=WRONG; status=1; }; \
	  echo "case $$case: $$result, expected $$expected, $$verdict. $$(grep '^release-check:' $$dir/log)"; \
	done; exit $$status; }

# The crossing check seen to fail on the committed seed with a reset bound
# far too small
cdc-selfcheck:
	@mkdir -p $(RELEASE_DIR)
	@if python3 scripts/cdc_check.py $(FLOW_DIR)/seed$(SEED)/report.json flow/clocks.txt \
	     tests/cases/crossings_bad_bound.txt --gated flow/gated_clocks.txt > $(RELEASE_DIR)/cdc_bad_bound.txt 2>&1; \
	then echo "cdc-selfcheck: the crossing check passed a reset bound of 0.1 period"; exit 1; \
	elif grep -q 'FAIL: reset_sync' $(RELEASE_DIR)/cdc_bad_bound.txt; then \
	  echo "cdc-selfcheck: reset bridges reported over the bad bound, as they must be"; \
	else echo "cdc-selfcheck: the check failed for another reason"; cat $(RELEASE_DIR)/cdc_bad_bound.txt; exit 1; fi

# ----------------------------------------------------------------------------
# Bitstream and placement picture of the committed seed
# ----------------------------------------------------------------------------
release-bitstream:
	ecppack --compress $(FLOW_DIR)/seed$(SEED)/top.config $(RELEASE_DIR)/rpc_switch.bit
	python3 scripts/placement_png.py $(FLOW_DIR)/seed$(SEED)/routed.json $(RELEASE_DIR)/placement.png

# ----------------------------------------------------------------------------
# Pins and clocks against release 1
# ----------------------------------------------------------------------------
# The image is closed again on the pins and clocks of release 1, so both
# files must be unchanged from its commit. The diff is kept, empty.
release-pins-clocks:
	@mkdir -p $(RELEASE_DIR)
	git diff --exit-code $(RELEASE1_COMMIT) -- constraints/rpc_switch.lpf flow/clocks.txt \
	  > $(RELEASE_DIR)/pins_clocks_diff.txt
	@echo "pins and clocks: diff against $(RELEASE1_COMMIT) of $$(wc -l < $(RELEASE_DIR)/pins_clocks_diff.txt) lines"

# ----------------------------------------------------------------------------
# Full-length simulations and coverage
# ----------------------------------------------------------------------------
release-top-full:
	$(MAKE) --no-print-directory top-tb-full

# The same steps alone, with their verdicts in sim_steps.txt
release-sim:
	@mkdir -p $(RELEASE_DIR) && rm -f $(RELEASE_DIR)/sim_steps.txt
	@$(RELEASE_STEP); $(RELEASE_SIMS); \
	cat $(RELEASE_DIR)/sim_steps.txt; ! grep -q ' FAIL ' $(RELEASE_DIR)/sim_steps.txt

release-sim: RELEASE_STEPS = $(RELEASE_DIR)/sim_steps.txt

# ----------------------------------------------------------------------------
# Pad paths and input delay taps of every seed against the I/O budgets
# ----------------------------------------------------------------------------
release-io:
	@mkdir -p $(RELEASE_DIR)
	@status=0; for seed in $(RUN_SEEDS); do echo "== seed $$seed"; \
	  python3 scripts/io_check.py $(FLOW_DIR)/seed$$seed flow/io_paths.txt \
	    --markdown $(RELEASE_DIR)/io_seed$$seed.md > $(RELEASE_DIR)/io_seed$$seed.txt || status=1; \
	  tail -1 $(RELEASE_DIR)/io_seed$$seed.txt; grep "^FAIL" $(RELEASE_DIR)/io_seed$$seed.txt; \
	  python3 scripts/tap_check.py $(FLOW_DIR)/seed$$seed/routed.json constraints/pin_plan.csv \
	    --markdown $(RELEASE_DIR)/taps_seed$$seed.md > $(RELEASE_DIR)/taps_seed$$seed.txt 2>&1 || status=1; \
	  tail -1 $(RELEASE_DIR)/taps_seed$$seed.txt; grep "^FAIL" $(RELEASE_DIR)/taps_seed$$seed.txt; done; exit $$status

# The pad check seen to fail on the committed seed with the USB outputs listed
# as routed from fabric flops and with the trigger pin left out of the table,
# and the tap check on copies of its routed netlist with the first 39-tap
# input set to 38 taps and to none
TAP_CASES = wrong_tap:00000000000000000000000000100110 no_delay:0000000

io-check-selfcheck:
	@mkdir -p $(RELEASE_DIR)
	@status=0; for case in stale_usb unlisted; do \
	  if python3 scripts/io_check.py $(FLOW_DIR)/seed$(SEED) tests/cases/io_paths_$$case.txt \
	       > $(RELEASE_DIR)/io_$$case.txt 2>&1; then \
	    echo "io-check-selfcheck: $$case passed"; status=1; \
	  elif grep -q '^FAIL: ' $(RELEASE_DIR)/io_$$case.txt; then \
	    echo "io-check-selfcheck: $$case failed as it must: $$(grep -m1 '^FAIL: ' $(RELEASE_DIR)/io_$$case.txt)"; \
	  else echo "io-check-selfcheck: $$case failed for another reason"; status=1; fi; done; \
	for entry in $(TAP_CASES); do case=$${entry%%:*}; value=$${entry#*:}; copy=$(RELEASE_DIR)/taps_$$case.json; \
	  sed '0,/"DELAY.DEL_VALUE": "00000000000000000000000000100111"/s//"DELAY.DEL_VALUE": "'$$value'"/' \
	    $(FLOW_DIR)/seed$(SEED)/routed.json > $$copy; \
	  if cmp -s $$copy $(FLOW_DIR)/seed$(SEED)/routed.json; then \
	    echo "io-check-selfcheck: $$case changed nothing"; status=1; \
	  elif python3 scripts/tap_check.py $$copy constraints/pin_plan.csv > $(RELEASE_DIR)/taps_$$case.txt 2>&1; then \
	    echo "io-check-selfcheck: $$case passed"; status=1; \
	  elif grep -q '^FAIL: ' $(RELEASE_DIR)/taps_$$case.txt; then \
	    echo "io-check-selfcheck: $$case failed as it must: $$(grep -m1 '^FAIL: ' $(RELEASE_DIR)/taps_$$case.txt)"; \
	  else echo "io-check-selfcheck: $$case failed for another reason"; status=1; fi; \
	  rm -f $$copy; done; exit $$status

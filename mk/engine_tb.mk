# ============================================================================
# engine_tb.mk : engine testbench against the reference model
# ============================================================================

ENGINE_TB_DIR      := $(BUILD)/engine_tb
ENGINE_TB_JOBS     ?= 12
ENGINE_TB_SEED     ?= 1
ENGINE_TB_BUILD_JOBS ?= 0

ENGINE_TB_RTL       = rtl/pkg/rpc_pkg.sv \
                      $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
                      $(wildcard rtl/wrappers/*.sv) \
                      $(wildcard rtl/engine/*.sv) \
                      $(wildcard rtl/host/*.sv)
ENGINE_TB_SOURCES   = tb/engine/em_dpi_pkg.sv \
                      tb/models/usb_bridge_model.sv \
                      tb/engine/engine_tb.sv
ENGINE_TB_INCLUDES  = $(wildcard tb/engine/*.svh)

# The model's own list is read when the recipe runs. The prerequisites name
# its files directly, because model.mk is read after this fragment.
ENGINE_TB_MODEL     = $(wildcard model/src/*.cpp model/src/*.h model/dpi/*.cpp model/dpi/*.h)

ENGINE_TB_VBASE     = --binary --timing -j $(ENGINE_TB_BUILD_JOBS) --top-module engine_tb \
                      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                      -Itb/engine
ENGINE_TB_VFLAGS    = $(ENGINE_TB_VBASE) +define+ENGINE_TB_RTL_SESSIONS \
                      -CFLAGS "-O2 -I$(CURDIR)/model/src -I$(CURDIR)/model/dpi"

ENGINE_TB_BIN       = $(ENGINE_TB_DIR)/obj/Vengine_tb
ENGINE_TB_COV_BIN   = $(ENGINE_TB_DIR)/cov/Vengine_tb
ENGINE_TB_XINIT_BIN = $(ENGINE_TB_DIR)/xinit/Vengine_tb

# Scenarios and cases of the CI step engine-tb
ENGINE_TB_CI_TESTS  = insert_storm trickle_inserts evict_race overload_spill responses_held link_flap_short \
                      link_flap_long one_worker zero_workers hot_session seed_write slow_responses collide mixed \
                      secded_single secded_double host_table engine_reset host_reset stalls case:engine_mover \
                      case:engine_order case:engine_outcomes case:engine_stash_full case:murphi_insert_fail_pin \
                      case:murphi_lost_clear_late case:murphi_mask_after_port_down overload_all \
                      case:engine_overload_all weighted_share weight_write retire_candidate quota_limit \
                      quota_lowered quota_sweep quota_double_error case:murphi_quota_lost_row \
                      case:engine_port_clear_candidate case:murphi_late_response_reinsert \
                      case:murphi_pin_wrap_disable case:murphi_pin_wrap_repin case:murphi_lost_row_in_flight \
                      case:engine_table_write_digest case:engine_pin_wrap_spill case:engine_pin_epoch_kept \
                      busy_lost_response case:murphi_reset_in_flight \
                      case:engine_count_zero_response case:engine_quota_pin_hold case:engine_insert_fail_pin_hold \
                      case:engine_pin_reset_in_flight held:mixed held:collide case:engine_mark_forward \
                      case:engine_mark_forward_quota

.PHONY: engine-tb-build engine-tb-ci engine-tb-short engine-tb-full engine-tb-coverage engine-tb-coverage-runs \
        engine-tb-coverage-report engine-tb-fill engine-tb-mutants

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
$(ENGINE_TB_BIN): $(ENGINE_TB_RTL) $(ENGINE_TB_SOURCES) $(ENGINE_TB_INCLUDES) $(ENGINE_TB_MODEL)
	@mkdir -p $(ENGINE_TB_DIR)
	verilator $(ENGINE_TB_VFLAGS) -Mdir $(ENGINE_TB_DIR)/obj \
	  $(ENGINE_TB_RTL) $(ENGINE_TB_SOURCES) $(abspath $(MODEL_SOURCES)) \
	  > $(ENGINE_TB_DIR)/build.log 2>&1 || (tail -40 $(ENGINE_TB_DIR)/build.log; exit 1)

$(ENGINE_TB_COV_BIN): $(ENGINE_TB_RTL) $(ENGINE_TB_SOURCES) $(ENGINE_TB_INCLUDES) $(ENGINE_TB_MODEL)
	@mkdir -p $(ENGINE_TB_DIR)
	verilator $(ENGINE_TB_VFLAGS) --coverage-line -Mdir $(ENGINE_TB_DIR)/cov \
	  $(ENGINE_TB_RTL) $(ENGINE_TB_SOURCES) $(abspath $(MODEL_SOURCES)) \
	  > $(ENGINE_TB_DIR)/build_cov.log 2>&1 || (tail -40 $(ENGINE_TB_DIR)/build_cov.log; exit 1)

# Flops start from random values: --x-initial unique here, and
# +verilator+rand+reset+2 on every run
$(ENGINE_TB_XINIT_BIN): $(ENGINE_TB_RTL) $(ENGINE_TB_SOURCES) $(ENGINE_TB_INCLUDES) $(ENGINE_TB_MODEL)
	@mkdir -p $(ENGINE_TB_DIR)
	verilator $(ENGINE_TB_VFLAGS) --x-initial unique -Mdir $(ENGINE_TB_DIR)/xinit \
	  $(ENGINE_TB_RTL) $(ENGINE_TB_SOURCES) $(abspath $(MODEL_SOURCES)) \
	  > $(ENGINE_TB_DIR)/build_xinit.log 2>&1 || (tail -40 $(ENGINE_TB_DIR)/build_xinit.log; exit 1)

engine-tb-build: $(ENGINE_TB_BIN)

# ----------------------------------------------------------------------------
# Scenario runs
# ----------------------------------------------------------------------------
engine-tb-short: $(ENGINE_TB_BIN)
	python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_BIN) --log-dir $(ENGINE_TB_DIR)/short \
	  --jobs $(ENGINE_TB_JOBS) --timeout 1200 --plusarg seed=$(ENGINE_TB_SEED)

# CI step engine-tb
engine-tb-ci: $(ENGINE_TB_BIN)
	python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_BIN) --log-dir $(ENGINE_TB_DIR)/ci \
	  --jobs $(ENGINE_TB_JOBS) --timeout 1200 --plusarg seed=1 --tests $(ENGINE_TB_CI_TESTS)

ENGINE_TB_FULL_DIR ?= $(ENGINE_TB_DIR)/full

engine-tb-full: $(ENGINE_TB_BIN)
	python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_BIN) --log-dir $(ENGINE_TB_FULL_DIR) \
	  --jobs $(ENGINE_TB_JOBS) --timeout 10800 --full --plusarg seed=$(ENGINE_TB_SEED) --plusarg time_limit_ms=4000

# ----------------------------------------------------------------------------
# Line coverage of rtl/ over the short scenarios
# ----------------------------------------------------------------------------
# The runs and the report are separate steps of the release, which judges
# the runs against the listed misses. The folder is cleared before the build,
# so a report never reads the counts of an earlier run.
engine-tb-coverage-runs:
	rm -rf $(ENGINE_TB_DIR)/coverage && mkdir -p $(ENGINE_TB_DIR)/coverage
	$(MAKE) --no-print-directory $(ENGINE_TB_COV_BIN)
	python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_COV_BIN) --log-dir $(ENGINE_TB_DIR)/coverage \
	  --jobs $(ENGINE_TB_JOBS) --timeout 2400 --plusarg seed=$(ENGINE_TB_SEED) \
	  --coverage-dir $(ENGINE_TB_DIR)/coverage

engine-tb-coverage-report:
	verilator_coverage --write-info $(ENGINE_TB_DIR)/coverage/merged.info $(ENGINE_TB_DIR)/coverage/*.dat
	python3 tb/engine/line_coverage.py $(ENGINE_TB_DIR)/coverage/merged.info rtl/

# Both, the report made whether or not every scenario passed
engine-tb-coverage:
	@status=0; $(MAKE) --no-print-directory engine-tb-coverage-runs || status=1; \
	$(MAKE) --no-print-directory engine-tb-coverage-report && exit $$status

# ----------------------------------------------------------------------------
# Known-miss judge, seen to fail on a wrong outcome in a listed case
# ----------------------------------------------------------------------------
.PHONY: engine-tb-judge-selfcheck

engine-tb-judge-selfcheck: $(ENGINE_TB_BIN)
	bash tb/engine/judge_selfcheck.sh $(ENGINE_TB_BIN) $(ENGINE_TB_DIR)/judge_selfcheck

# ----------------------------------------------------------------------------
# Random start values
# ----------------------------------------------------------------------------
# Every CI scenario and case with flops, SRAMs and bench variables at random
# start values, the run seed also seeding those values
ENGINE_TB_XINIT_SEEDS ?= 1 2 3
ENGINE_TB_XINIT_JOBS  ?= $(ENGINE_TB_JOBS)

.PHONY: engine-tb-xinit

engine-tb-xinit: $(ENGINE_TB_XINIT_BIN)
	@status=0; for seed in $(ENGINE_TB_XINIT_SEEDS); do \
	  python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_XINIT_BIN) --log-dir $(ENGINE_TB_DIR)/xinit_seed$$seed \
	    --jobs $(ENGINE_TB_XINIT_JOBS) --timeout 1200 --plusarg seed=$$seed --plusarg verilator+rand+reset+2 --plusarg sram_random \
	    --plusarg verilator+seed+$$seed --tests $(ENGINE_TB_CI_TESTS) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# One stimulus per seed
# ----------------------------------------------------------------------------
# The plain, coverage and random-start builds run the CI scenarios and cases
# on one seed, and every STIMULUS line must be equal across the three.
# engine-tb-stimulus-check compares folders of runs already made.
ENGINE_TB_STIMULUS_DIR   = $(ENGINE_TB_DIR)/stimulus
ENGINE_TB_STIMULUS_DIRS ?= $(ENGINE_TB_DIR)/ci $(ENGINE_TB_DIR)/xinit_seed1

.PHONY: engine-tb-stimulus engine-tb-stimulus-check

engine-tb-stimulus: $(ENGINE_TB_BIN) $(ENGINE_TB_XINIT_BIN)
	$(MAKE) --no-print-directory $(ENGINE_TB_COV_BIN)
	rm -rf $(ENGINE_TB_STIMULUS_DIR)
	-python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_BIN) --log-dir $(ENGINE_TB_STIMULUS_DIR)/plain \
	  --jobs $(ENGINE_TB_JOBS) --timeout 1200 --plusarg seed=$(ENGINE_TB_SEED) \
	  --tests $(ENGINE_TB_CI_TESTS)
	-python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_COV_BIN) --log-dir $(ENGINE_TB_STIMULUS_DIR)/coverage \
	  --jobs $(ENGINE_TB_JOBS) --timeout 2400 --plusarg seed=$(ENGINE_TB_SEED) \
	  --coverage-dir $(ENGINE_TB_STIMULUS_DIR)/coverage --tests $(ENGINE_TB_CI_TESTS)
	-python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_XINIT_BIN) --log-dir $(ENGINE_TB_STIMULUS_DIR)/xinit \
	  --jobs $(ENGINE_TB_JOBS) --timeout 1200 --plusarg seed=$(ENGINE_TB_SEED) --plusarg verilator+rand+reset+2 --plusarg sram_random \
	  --plusarg verilator+seed+$(ENGINE_TB_SEED) --tests $(ENGINE_TB_CI_TESTS)
	python3 tb/engine/stimulus_check.py $(ENGINE_TB_STIMULUS_DIR)/plain $(ENGINE_TB_STIMULUS_DIR)/coverage \
	  $(ENGINE_TB_STIMULUS_DIR)/xinit

engine-tb-stimulus-check:
	python3 tb/engine/stimulus_check.py $(ENGINE_TB_STIMULUS_DIRS)

# ----------------------------------------------------------------------------
# First failed insert, seeds 1 to 3 at storm and trickle rates, at reset
# values and with a session quota on ports 0 to 3
# ----------------------------------------------------------------------------
ENGINE_TB_FILL_QUOTA ?= 500

engine-tb-fill: $(ENGINE_TB_BIN)
	python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_BIN) --log-dir $(ENGINE_TB_DIR)/fill \
	  --jobs 6 --timeout 7200 --plusarg time_limit_ms=4000 --fill-seeds 1 2 3 --fill-quota $(ENGINE_TB_FILL_QUOTA)

# ----------------------------------------------------------------------------
# Planted faults that the testbench must catch
# ----------------------------------------------------------------------------
engine-tb-mutants:
	ENGINE_TB_MUTANT_DIR=$(ENGINE_TB_DIR)/mutants bash tb/engine/mutant_check.sh

# ----------------------------------------------------------------------------
# Release 1 digests, from the model and RTL of the release 1.0 commit
# ----------------------------------------------------------------------------
# The testbench of this tree runs against the model and the RTL of release
# 1.0, so the stimuli of every release 1 scenario are those of this tree.
ENGINE_TB_R1_COMMIT ?= e4836d2
ENGINE_TB_R1_DIR     = $(ENGINE_TB_DIR)/release1
ENGINE_TB_R1_SRC     = $(CURDIR)/$(ENGINE_TB_R1_DIR)/src
ENGINE_TB_R1_BIN     = $(ENGINE_TB_R1_DIR)/obj/Vengine_tb
ENGINE_TB_R1_SEEDS  ?= 1 2 3
ENGINE_TB_R1_LENGTHS ?= short full

.PHONY: engine-tb-release1-build engine-tb-digests

engine-tb-release1-build:
	rm -rf $(ENGINE_TB_R1_DIR) && mkdir -p $(ENGINE_TB_R1_SRC)
	git archive $(ENGINE_TB_R1_COMMIT) rtl model | tar -x -C $(ENGINE_TB_R1_SRC)
	verilator $(ENGINE_TB_VBASE) +define+ENGINE_TB_RELEASE1 \
	  -CFLAGS "-O2 -I$(ENGINE_TB_R1_SRC)/model/src -I$(ENGINE_TB_R1_SRC)/model/dpi" -Mdir $(ENGINE_TB_R1_DIR)/obj \
	  $(ENGINE_TB_R1_SRC)/rtl/pkg/rpc_pkg.sv $$(ls $(ENGINE_TB_R1_SRC)/rtl/common/*.sv | grep -v _pkg.sv) \
	  $(ENGINE_TB_R1_SRC)/rtl/wrappers/*.sv $(ENGINE_TB_R1_SRC)/rtl/engine/*.sv $(ENGINE_TB_R1_SRC)/rtl/host/*.sv \
	  $(ENGINE_TB_SOURCES) $(ENGINE_TB_R1_SRC)/model/src/*.cpp $(ENGINE_TB_R1_SRC)/model/dpi/engine_model_dpi.cpp \
	  > $(ENGINE_TB_R1_DIR)/build.log 2>&1 || (tail -40 $(ENGINE_TB_R1_DIR)/build.log; exit 1)

# murphi_pin_wrap_disable waits for each decision since release 1, so that its
# first pin no longer depends on the clock phase. engine_outcomes,
# murphi_late_response_reinsert and murphi_pin_wrap_repin changed only their
# expected outcomes, to the labelled counts and holds of the table protocol,
# so their stimuli are those of release 1. Runs whose model streams differ
# from release 1 are listed in tests/cases/release1_changed.txt with their
# reasons.
ENGINE_TB_R1_CHANGED = case:murphi_pin_wrap_disable case:murphi_late_response_reinsert case:murphi_pin_wrap_repin \
                       case:engine_outcomes

engine-tb-digests: engine-tb-release1-build
	python3 tb/engine/release1_digests.py --binary $(ENGINE_TB_R1_BIN) --commit $(ENGINE_TB_R1_COMMIT) \
	  --log-dir $(ENGINE_TB_R1_DIR)/logs --jobs $(ENGINE_TB_JOBS) --seeds $(ENGINE_TB_R1_SEEDS) \
	  --lengths $(ENGINE_TB_R1_LENGTHS) --changed-cases $(ENGINE_TB_R1_CHANGED) \
	  --output tests/cases/release1_digests.txt

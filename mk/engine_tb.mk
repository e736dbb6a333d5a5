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

.PHONY: engine-tb-build engine-tb-short engine-tb-full engine-tb-coverage engine-tb-coverage-runs \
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

engine-tb-build: $(ENGINE_TB_BIN)

# ----------------------------------------------------------------------------
# Scenario runs
# ----------------------------------------------------------------------------
engine-tb-short: $(ENGINE_TB_BIN)
	python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_BIN) --log-dir $(ENGINE_TB_DIR)/short \
	  --jobs $(ENGINE_TB_JOBS) --timeout 1200 --plusarg seed=$(ENGINE_TB_SEED)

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
# The coverage build draws other clock phases from the same seed, so its
# streams differ from release 1 and its digests are printed, not checked.
engine-tb-coverage-runs:
	rm -rf $(ENGINE_TB_DIR)/coverage && mkdir -p $(ENGINE_TB_DIR)/coverage
	$(MAKE) --no-print-directory $(ENGINE_TB_COV_BIN)
	python3 tb/engine/run_engine_tb.py --binary $(ENGINE_TB_COV_BIN) --log-dir $(ENGINE_TB_DIR)/coverage \
	  --jobs $(ENGINE_TB_JOBS) --timeout 2400 --plusarg seed=$(ENGINE_TB_SEED) --plusarg digest_generate \
	  --coverage-dir $(ENGINE_TB_DIR)/coverage

engine-tb-coverage-report:
	verilator_coverage --write-info $(ENGINE_TB_DIR)/coverage/merged.info $(ENGINE_TB_DIR)/coverage/*.dat
	python3 tb/engine/line_coverage.py $(ENGINE_TB_DIR)/coverage/merged.info rtl/

# Both, the report made whether or not every scenario passed
engine-tb-coverage:
	@status=0; $(MAKE) --no-print-directory engine-tb-coverage-runs || status=1; \
	$(MAKE) --no-print-directory engine-tb-coverage-report && exit $$status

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

engine-tb-digests: engine-tb-release1-build
	python3 tb/engine/release1_digests.py --binary $(ENGINE_TB_R1_BIN) --commit $(ENGINE_TB_R1_COMMIT) \
	  --log-dir $(ENGINE_TB_R1_DIR)/logs --jobs $(ENGINE_TB_JOBS) --seeds $(ENGINE_TB_R1_SEEDS) \
	  --lengths $(ENGINE_TB_R1_LENGTHS) --output tests/cases/release1_digests.txt

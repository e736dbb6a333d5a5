# ============================================================================
# top_tb.mk : top-level testbench against the model, Icarus reset run
# ============================================================================

TOP_TB_DIR     := $(BUILD)/top_tb
TOP_TB_JOBS    ?= 9
TOP_TB_SEED    ?= 1
TOP_TB_BUILD_JOBS ?= 0

# Every ECP5 cell model but the block RAM and clock gate, whose wrappers use
# their behavioral views in these benches
TOP_ECP5_MODELS = $(filter-out %/DP16KD.sv %/DCCA.sv,$(sort $(wildcard tb/models/ecp5_sim/*.sv)))

TOP_TB_RTL      = rtl/pkg/rpc_pkg.sv rtl/common/ethernet_pkg.sv \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/wrappers/*.sv)) \
                  $(sort $(wildcard rtl/engine/*.sv)) \
                  $(sort $(wildcard rtl/host/*.sv)) \
                  $(sort $(wildcard rtl/shell/*.sv)) \
                  $(sort $(wildcard rtl/trace/*.sv))
TOP_TB_MODELS   = $(TOP_ECP5_MODELS) \
                  tb/models/usb_bridge_model.sv tb/models/rgmii_phy_model.sv
TOP_TB_SOURCES  = tb/top/top_dpi_pkg.sv tb/top/top_tb.sv $(abspath tb/top/usb_socket.c)
TOP_TB_INCLUDES = $(wildcard tb/top/*.svh)
TOP_TB_MODELS  += tb/models/transport_delay.sv tb/models/sdram_model.sv tb/models/sdram_board.sv

# Flops and memories start at zero, or at random values in a run given
# +verilator+rand+reset+2, so one build serves both.
# Verilator runs an always_ff block only on an edge of its list, so a flop
# whose asynchronous reset is already low at time zero would keep its start
# value until its first clock edge, where the device holds it in reset by
# level. With --x-initial-edge the start value of every signal is an edge at
# time zero, so each such reset takes effect then, as it does in the device.
TOP_TB_VFLAGS   = --binary --timing -j $(TOP_TB_BUILD_JOBS) --top-module top_tb --timescale 1ps/1ps \
                  --x-initial unique --x-initial-edge \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                  -Wno-INITIALDLY -Wno-ZERODLY -Itb/top \
                  -CFLAGS "-O2 -I$(CURDIR)/model/src -I$(CURDIR)/model/dpi"

TOP_TB_BIN      = $(TOP_TB_DIR)/obj/Vtop_tb
TOP_TB_COV_BIN  = $(TOP_TB_DIR)/cov/Vtop_tb

.PHONY: top-tb-build top-tb-short top-tb-full top-tb-coverage top-tb-random-start top-tb-stimulus \
        top-tb-selfcheck top-icarus

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
$(TOP_TB_BIN): $(TOP_TB_RTL) $(TOP_TB_MODELS) $(TOP_TB_SOURCES) $(TOP_TB_INCLUDES) $(MODEL_SOURCES) $(MODEL_HEADERS) mk/top_tb.mk
	@mkdir -p $(TOP_TB_DIR)
	verilator $(TOP_TB_VFLAGS) -Mdir $(TOP_TB_DIR)/obj \
	  $(TOP_TB_RTL) $(TOP_TB_MODELS) $(TOP_TB_SOURCES) $(abspath $(MODEL_SOURCES)) \
	  > $(TOP_TB_DIR)/build.log 2>&1 || (tail -40 $(TOP_TB_DIR)/build.log; exit 1)

$(TOP_TB_COV_BIN): $(TOP_TB_RTL) $(TOP_TB_MODELS) $(TOP_TB_SOURCES) $(TOP_TB_INCLUDES) $(MODEL_SOURCES) $(MODEL_HEADERS) mk/top_tb.mk
	@mkdir -p $(TOP_TB_DIR)
	verilator $(TOP_TB_VFLAGS) --coverage-line -Mdir $(TOP_TB_DIR)/cov \
	  $(TOP_TB_RTL) $(TOP_TB_MODELS) $(TOP_TB_SOURCES) $(abspath $(MODEL_SOURCES)) \
	  > $(TOP_TB_DIR)/build_cov.log 2>&1 || (tail -40 $(TOP_TB_DIR)/build_cov.log; exit 1)

top-tb-build: $(TOP_TB_BIN)

# ----------------------------------------------------------------------------
# Scenario runs
# ----------------------------------------------------------------------------
TOP_TB_SHORT = line_rate_64 errored pause_stall engine_hold_129 rxc_stop sys_reset engine_reset worker_loss rx_reset \
               cable_pull trace_readout trace_readout_cut trace_rate_64 trace_overflow sdram_reset weights_quota \
               engine_reset_trace mac_control host_init_refused pin_reset_in_flight quota_pin_hold
TOP_TB_ALL   = line_rate_64 line_rate_1518 mixed_sizes errored pause_stall \
               engine_hold_64 engine_hold_65 engine_hold_129 engine_hold_1518 incast \
               rxc_stop sys_reset engine_reset worker_loss rx_reset cable_pull \
               trace_readout trace_readout_cut trace_rate_64 trace_overflow sdram_reset pause_holdoff \
               pause_holdoff_1518 pause_holdoff_mixed pause_holdoff_forward egress_half_rate \
               weights_quota engine_reset_trace mac_control host_init_refused pin_reset_in_flight quota_pin_hold

# One log directory per seed, so that a random-start run is compared with the
# plain run of its own seed
TOP_TB_SHORT_DIR = $(TOP_TB_DIR)/short_$(TOP_TB_SEED)

top-tb-short: $(TOP_TB_BIN)
	python3 tb/top/run_top_tb.py --binary $(TOP_TB_BIN) --log-dir $(TOP_TB_SHORT_DIR) \
	  --jobs $(TOP_TB_JOBS) --timeout 1200 --plusarg seed=$(TOP_TB_SEED) $(TOP_TB_SHORT)

TOP_TB_FULL_DIR ?= $(TOP_TB_DIR)/full

top-tb-full: $(TOP_TB_BIN)
	python3 tb/top/run_top_tb.py --binary $(TOP_TB_BIN) --log-dir $(TOP_TB_FULL_DIR) \
	  --jobs $(TOP_TB_JOBS) --timeout 14400 --full --plusarg seed=$(TOP_TB_SEED) \
	  --plusarg time_limit_ms=200 $(TOP_TB_ALL)

# ----------------------------------------------------------------------------
# Random start values
# ----------------------------------------------------------------------------
# The short list with every flop and memory at a random start value, drawn
# from the run seed. Its stimulus must equal that of the plain run of the
# same seed in $(TOP_TB_SHORT_DIR).
TOP_TB_RANDOM_DIR = $(TOP_TB_DIR)/random_$(TOP_TB_SEED)

top-tb-random-start: $(TOP_TB_BIN)
	python3 tb/top/run_top_tb.py --binary $(TOP_TB_BIN) --log-dir $(TOP_TB_RANDOM_DIR) \
	  --jobs $(TOP_TB_JOBS) --timeout 1200 --plusarg seed=$(TOP_TB_SEED) \
	  --plusarg verilator+rand+reset+2 --plusarg verilator+seed+$(TOP_TB_SEED) $(TOP_TB_SHORT); status=$$?; \
	python3 tb/top/stimulus_check.py --scenarios $(TOP_TB_SHORT) -- $(TOP_TB_SHORT_DIR) $(TOP_TB_RANDOM_DIR) \
	  && exit $$status

# ----------------------------------------------------------------------------
# One stimulus per seed in the plain, coverage and random-start builds
# ----------------------------------------------------------------------------
# The runs print their verdicts, and the target's own verdict is the
# comparison of their digests.
TOP_TB_STIMULUS     = line_rate_64 errored trace_readout_cut weights_quota pause_holdoff_mixed
TOP_TB_STIMULUS_DIR = $(TOP_TB_DIR)/stimulus_$(TOP_TB_SEED)

top-tb-stimulus: $(TOP_TB_BIN) $(TOP_TB_COV_BIN)
	rm -rf $(TOP_TB_STIMULUS_DIR)
	python3 tb/top/run_top_tb.py --binary $(TOP_TB_BIN) --log-dir $(TOP_TB_STIMULUS_DIR)/plain \
	  --jobs $(TOP_TB_JOBS) --timeout 2400 --plusarg seed=$(TOP_TB_SEED) $(TOP_TB_STIMULUS) || true
	python3 tb/top/run_top_tb.py --binary $(TOP_TB_COV_BIN) --log-dir $(TOP_TB_STIMULUS_DIR)/coverage \
	  --jobs $(TOP_TB_JOBS) --timeout 2400 --plusarg seed=$(TOP_TB_SEED) \
	  --coverage-dir $(TOP_TB_STIMULUS_DIR)/coverage $(TOP_TB_STIMULUS) || true
	python3 tb/top/run_top_tb.py --binary $(TOP_TB_BIN) --log-dir $(TOP_TB_STIMULUS_DIR)/random \
	  --jobs $(TOP_TB_JOBS) --timeout 2400 --plusarg seed=$(TOP_TB_SEED) \
	  --plusarg verilator+rand+reset+2 --plusarg verilator+seed+$(TOP_TB_SEED) $(TOP_TB_STIMULUS) || true
	python3 tb/top/stimulus_check.py --scenarios $(TOP_TB_STIMULUS) -- $(TOP_TB_STIMULUS_DIR)/plain \
	  $(TOP_TB_STIMULUS_DIR)/coverage $(TOP_TB_STIMULUS_DIR)/random

# ----------------------------------------------------------------------------
# Line coverage of rtl/ over every scenario at short length
# ----------------------------------------------------------------------------
top-tb-coverage: $(TOP_TB_COV_BIN)
	rm -rf $(TOP_TB_DIR)/coverage && mkdir -p $(TOP_TB_DIR)/coverage
	python3 tb/top/run_top_tb.py --binary $(TOP_TB_COV_BIN) --log-dir $(TOP_TB_DIR)/coverage \
	  --jobs $(TOP_TB_JOBS) --timeout 2400 --plusarg seed=$(TOP_TB_SEED) \
	  --coverage-dir $(TOP_TB_DIR)/coverage $(TOP_TB_ALL); status=$$?; \
	verilator_coverage --write-info $(TOP_TB_DIR)/coverage/merged.info $(TOP_TB_DIR)/coverage/*.dat && \
	python3 tb/top/top_line_coverage.py $(TOP_TB_DIR)/coverage/merged.info rtl/ && exit $$status

# ----------------------------------------------------------------------------
# Four-state run through reset, Icarus
# ----------------------------------------------------------------------------
TOP_ICARUS_DIR    := $(TOP_TB_DIR)/icarus
TOP_ICARUS_MODELS  = $(TOP_ECP5_MODELS)

top-icarus:
	@mkdir -p $(TOP_ICARUS_DIR)
	iverilog -g2012 -s top_icarus_tb -o $(TOP_ICARUS_DIR)/top.vvp \
	  $(TOP_TB_RTL) $(TOP_ICARUS_MODELS) tb/top/icarus/top_icarus_tb.sv \
	  > $(TOP_ICARUS_DIR)/compile.log 2>&1; status=$$?; \
	  grep -v 'sorry: constant selects' $(TOP_ICARUS_DIR)/compile.log | head -20; \
	  if [ $$status -ne 0 ] || [ ! -s $(TOP_ICARUS_DIR)/top.vvp ]; then \
	    echo "top-icarus: Icarus could not compile the top level"; exit 1; fi
	timeout 900 vvp -n $(TOP_ICARUS_DIR)/top.vvp > $(TOP_ICARUS_DIR)/run.log 2>&1; \
	  status=$$?; grep -vF '$$finish called' $(TOP_ICARUS_DIR)/run.log | head -240; \
	  if [ $$status -ne 0 ]; then echo "top-icarus: vvp ended with status $$status"; exit 1; fi; \
	  grep -q '^top_icarus_tb: PASS' $(TOP_ICARUS_DIR)/run.log

# ----------------------------------------------------------------------------
# Checks seen to fail: each planted fault in a copy of one RTL file
# ----------------------------------------------------------------------------
# A run that times out, or ends with no error line, counts as a miss. At
# most TOP_TB_BUG_ROWS rows build and run at once, because each build takes
# about 2 GB.
TOP_TB_BUG_TIMEOUT ?= 1200
TOP_TB_BUG_ROWS    ?= 8

top-tb-selfcheck:
	@rm -rf $(TOP_TB_DIR)/bugs && mkdir -p $(TOP_TB_DIR)/bugs
	grep -v '^#' tests/cases/top_bugs.txt | { while IFS='|' read -r name file edit scenario; do \
	  name=$$(echo $$name); file=$$(echo $$file); scenario=$$(echo $$scenario); \
	  edit=$$(echo "$$edit" | sed 's/^ *//; s/ *$$//'); dir=$(TOP_TB_DIR)/bugs/$$name; \
	  mkdir -p $$dir; sed "$$edit" $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "FAIL: $$name changed nothing" > $$dir/result; continue; fi; \
	  while [ $$(jobs -p | wc -l) -ge $(TOP_TB_BUG_ROWS) ]; do sleep 5; jobs > /dev/null; done; \
	  sources=$$(echo $(TOP_TB_RTL) | tr ' ' '\n' | sed "s|^$$file\$$|$$dir/$$(basename $$file)|"); \
	  ( if ! verilator $(TOP_TB_VFLAGS) -Mdir $$dir/obj $$sources $(TOP_TB_MODELS) $(TOP_TB_SOURCES) \
	        $(abspath $(MODEL_SOURCES)) > $$dir/build.log 2>&1; then \
	      echo "FAIL: $$name does not build" > $$dir/result; \
	    else timeout $(TOP_TB_BUG_TIMEOUT) $$dir/obj/Vtop_tb +scenario=$$scenario +verilator+error+limit+1000000 > $$dir/run.log 2>&1; \
	      status=$$?; if [ $$status -eq 124 ]; then \
	      echo "FAIL: $$scenario timed out with $$name" > $$dir/result; \
	    elif grep -q "^top_tb: PASS" $$dir/run.log; then \
	      echo "FAIL: $$scenario passed with $$name" > $$dir/result; \
	    elif grep -q -e ERROR -e '%Error' $$dir/run.log; then \
	      echo "caught $$name: $$(grep -m1 -e ERROR -e '%Error' $$dir/run.log)" > $$dir/result; \
	    else \
	      echo "FAIL: $$scenario ended with status $$status and no error with $$name" > $$dir/result; \
	    fi; fi ) & \
	done; wait; }
	@cat $(TOP_TB_DIR)/bugs/*/result
	@test $$(grep -v '^#' tests/cases/top_bugs.txt | grep -c .) -eq $$(cat $(TOP_TB_DIR)/bugs/*/result | grep -c '^caught')

# ============================================================================
# sdram_tb.mk : SDRAM model, controller and trace capture testbenches
# ============================================================================

SDRAM_TB_DIR     := $(BUILD)/sdram_tb
SDRAM_TB_FLAGS   := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -O2
SDRAM_TB_SEED    ?= 1
SDRAM_TB_BUGS    ?= .

# The error limit keeps a run going past an RTL assertion, so a bench fails
# on any %Error line in its log as well as on a missing PASS.
SDRAM_TB_RUNARGS := +verilator+error+limit+1000000

# Clock pin to output pad of the I/O registers, latest and earliest (I/O
# budget, section 4), in ps
SDRAM_TB_CORNERS := 5400 1500

# Sources, also given on the command line to run a copy of the design
SDRAM_TB_TRACE   := rtl/trace
SDRAM_TB_PRIMS   := tb/models/ecp5_sim
SDRAM_TB_MODELS   = tb/models/transport_delay.sv tb/models/sdram_model.sv tb/models/sdram_board.sv
SDRAM_TB_COMMON   = rtl/common/reset_sync.sv rtl/common/sync_level.sv rtl/common/reset_bridge.sv \
                    rtl/common/cdc_async_fifo.sv \
                    rtl/common/cdc_handshake.sv
SDRAM_TB_CTRL     = $(sort $(wildcard $(SDRAM_TB_TRACE)/sdram_*.sv))
SDRAM_TB_CAPTURE  = $(filter-out $(SDRAM_TB_CTRL),$(sort $(wildcard $(SDRAM_TB_TRACE)/*.sv)))
SDRAM_TB_CELLS    = $(sort $(wildcard $(SDRAM_TB_PRIMS)/*.sv))

.PHONY: sdram-model-check sdram-tb trace-tb trace-tb-stated-loss sdram-tb-selfcheck sdram-tb-force \
        sdram-clock-loss sdram-clock-loss-pause-one

# A bench is built again when its list of sources changes, as well as when
# one of them does
SDRAM_TB_LIST_CTRL    = $(SDRAM_TB_COMMON) $(SDRAM_TB_CELLS) $(SDRAM_TB_CTRL)
SDRAM_TB_LIST_CAPTURE = rtl/pkg/rpc_pkg.sv $(SDRAM_TB_COMMON) $(SDRAM_TB_CELLS) $(SDRAM_TB_CTRL) $(SDRAM_TB_CAPTURE)

$(SDRAM_TB_DIR)/%/sources: sdram-tb-force
	@mkdir -p $(@D)
	@echo "$(if $(filter controller,$*),$(SDRAM_TB_LIST_CTRL),$(SDRAM_TB_LIST_CAPTURE))" | cmp -s - $@ \
	    || echo "$(if $(filter controller,$*),$(SDRAM_TB_LIST_CTRL),$(SDRAM_TB_LIST_CAPTURE))" > $@

# ----------------------------------------------------------------------------
# SDRAM model against good and planted commands
# ----------------------------------------------------------------------------
$(SDRAM_TB_DIR)/model/sim: tb/trace/sdram_model_tb.sv $(SDRAM_TB_MODELS)
	@mkdir -p $(@D)
	verilator $(SDRAM_TB_FLAGS) --top-module sdram_model_tb -Mdir $(@D) -o sim \
	    $(SDRAM_TB_MODELS) $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

sdram-model-check: $(SDRAM_TB_DIR)/model/sim tests/cases/sdram_model_violations.txt
	timeout 300 $< $(SDRAM_TB_RUNARGS) +cases=tests/cases/sdram_model_violations.txt > $<.log 2>&1; code=$$?; \
	    grep -v -e '^-' -e '^\[' $<.log; \
	    [ $$code -eq 0 ] && grep -q '^PASS$$' $<.log

# ----------------------------------------------------------------------------
# Controller against the model
# ----------------------------------------------------------------------------
$(SDRAM_TB_DIR)/controller/sim: tb/trace/sdram_controller_tb.sv $(SDRAM_TB_MODELS) $(SDRAM_TB_LIST_CTRL) \
                                 $(SDRAM_TB_DIR)/controller/sources
	@mkdir -p $(@D)
	@rm -f $@
	@[ -n "$(SDRAM_TB_CTRL)" ] || { echo "FAIL: no controller sources in $(SDRAM_TB_TRACE)"; exit 1; }
	verilator $(SDRAM_TB_FLAGS) --top-module sdram_controller_tb -Mdir $(@D) -o sim \
	    $(SDRAM_TB_LIST_CTRL) $(SDRAM_TB_MODELS) $< \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

sdram-tb: $(SDRAM_TB_DIR)/controller/sim
	for corner in $(SDRAM_TB_CORNERS); do \
	    log=$<.$$corner.log; \
	    timeout 600 $< $(SDRAM_TB_RUNARGS) +seed=$(SDRAM_TB_SEED) +output_ps=$$corner > $$log 2>&1; code=$$?; \
	    grep -v -e '^-' -e '^\[' $$log | tail -14; grep -m5 '^\[' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS$$' $$log || grep -q '%Error' $$log; then \
	        echo "FAIL: output delay $$corner ps"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Returned clock loss, outside CI
# ----------------------------------------------------------------------------
# The controller bench with a short initialization, its returned clock
# stopped, paused and reset around. A pause of one returned cycle is not
# detected (specification, section 19.6), so it runs on its own target and
# fails there.
SDRAM_LOSS_INIT := 300

$(SDRAM_TB_DIR)/clock_loss/sim: tb/trace/sdram_controller_tb.sv $(SDRAM_TB_MODELS) $(SDRAM_TB_LIST_CTRL) \
                                 $(SDRAM_TB_DIR)/controller/sources
	@mkdir -p $(@D)
	@rm -f $@
	verilator $(SDRAM_TB_FLAGS) --top-module sdram_controller_tb -GINIT_CYCLES=$(SDRAM_LOSS_INIT) -Mdir $(@D) -o sim \
	    $(SDRAM_TB_LIST_CTRL) $(SDRAM_TB_MODELS) $< \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

sdram-clock-loss: $(SDRAM_TB_DIR)/clock_loss/sim $(SDRAM_TB_DIR)/capture/sim
	for corner in $(SDRAM_TB_CORNERS); do \
	    log=$<.$$corner.log; \
	    timeout 600 $< $(SDRAM_TB_RUNARGS) +seed=$(SDRAM_TB_SEED) +output_ps=$$corner +clock_loss > $$log 2>&1; code=$$?; \
	    grep -E -v -e '^-' -e '^\[' -e ': ready [0-9]+ cycles after reset$$' -e 'records compared' $$log | tail -30; \
	    grep -m5 '^\[' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS$$' $$log || grep -q '%Error' $$log; then \
	        echo "FAIL: output delay $$corner ps"; exit 1; fi; \
	done
	for scenario in clock_stop_in_readout clock_stop_in_capture; do \
	    log=$(SDRAM_TB_DIR)/capture/sim.$$scenario.log; \
	    timeout 300 $(SDRAM_TB_DIR)/capture/sim $(SDRAM_TB_RUNARGS) +seed=$(SDRAM_TB_SEED) +only=$$scenario > $$log 2>&1; \
	    code=$$?; grep -E -v -e '^-' -e '^\[' $$log | tail -6; grep -m5 '^\[' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS$$' $$log || grep -q '%Error' $$log; then \
	        echo "FAIL: $$scenario"; exit 1; fi; \
	done

sdram-clock-loss-pause-one: $(SDRAM_TB_DIR)/clock_loss/sim
	timeout 300 $< $(SDRAM_TB_RUNARGS) +seed=$(SDRAM_TB_SEED) +pause_one > $<.pause_one.log 2>&1; code=$$?; \
	    grep -E -v -e '^-' -e '^\[' $<.pause_one.log | tail -12; \
	    [ $$code -eq 0 ] && grep -q '^PASS$$' $<.pause_one.log && ! grep -q '%Error' $<.pause_one.log

# ----------------------------------------------------------------------------
# Trace capture with the controller and the model
# ----------------------------------------------------------------------------
$(SDRAM_TB_DIR)/capture/sim: tb/trace/trace_capture_tb.sv $(SDRAM_TB_MODELS) $(SDRAM_TB_LIST_CAPTURE) \
                              $(SDRAM_TB_DIR)/capture/sources
	@mkdir -p $(@D)
	@rm -f $@
	@[ -n "$(SDRAM_TB_CTRL)" ] && [ -n "$(SDRAM_TB_CAPTURE)" ] \
	    || { echo "FAIL: no trace capture or controller sources in $(SDRAM_TB_TRACE)"; exit 1; }
	verilator $(SDRAM_TB_FLAGS) --top-module trace_capture_tb -Mdir $(@D) -o sim \
	    $(SDRAM_TB_LIST_CAPTURE) $(SDRAM_TB_MODELS) $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

trace-tb: $(SDRAM_TB_DIR)/capture/sim
	for corner in $(SDRAM_TB_CORNERS); do \
	    log=$<.$$corner.log; \
	    timeout 900 $< $(SDRAM_TB_RUNARGS) +seed=$(SDRAM_TB_SEED) +output_ps=$$corner > $$log 2>&1; code=$$?; \
	    grep -v -e '^-' -e '^\[' $$log | tail -30; grep -m5 '^\[' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS$$' $$log || grep -q '%Error' $$log; then \
	        echo "FAIL: output delay $$corner ps"; exit 1; fi; \
	done

# The loss of a sweep pass with a port toggling its overload level, against
# the bounds that the specification derives (section 18.1) from the records
# of the pass
trace-tb-stated-loss: $(SDRAM_TB_DIR)/capture/sim
	timeout 300 $< $(SDRAM_TB_RUNARGS) +seed=$(SDRAM_TB_SEED) +only=sweep_pass_toggling \
	    > $<.loss.log 2>&1; code=$$?; \
	    grep -v -e '^-' -e '^\[' $<.loss.log | tail -8; \
	    [ $$code -eq 0 ] && grep -q '^PASS$$' $<.loss.log

# ----------------------------------------------------------------------------
# Checks seen to fail: each bench against a copy with one planted bug
# ----------------------------------------------------------------------------
sdram-tb-selfcheck:
	@mkdir -p $(SDRAM_TB_DIR)/bugs
	grep -v '^#' tb/trace/sdram_tb_bugs.txt | grep -E '$(SDRAM_TB_BUGS)' | while IFS='|' read -r name file edit target; do \
	    name=$$(echo $$name); file=$$(echo $$file); target=$$(echo $$target); \
	    edit=$$(echo "$$edit" | sed 's/^ *//; s/ *$$//'); dir=$(SDRAM_TB_DIR)/bugs/$$name; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r $(SDRAM_TB_TRACE) $$dir/trace; \
	    sed "$$edit" $(SDRAM_TB_TRACE)/$$file > $$dir/trace/$$file || { echo "FAIL: $$name edit"; exit 1; }; \
	    if cmp -s $(SDRAM_TB_TRACE)/$$file $$dir/trace/$$file; then echo "FAIL: $$name changed nothing"; exit 1; fi; \
	    if $(MAKE) --no-print-directory $$target SDRAM_TB_TRACE=$$dir/trace SDRAM_TB_PRIMS=$(SDRAM_TB_PRIMS) \
	        SDRAM_TB_DIR=$$dir/out > $$dir/run.log 2>&1; then echo "FAIL: $$target passed with $$name"; exit 1; fi; \
	    ls $$dir/out/*/sim > /dev/null 2>&1 || { echo "FAIL: $$name does not build"; tail -5 $$dir/run.log; exit 1; }; \
	    echo "caught $$name: $$(grep -h -m1 -o -E 'VIOLATION.*|^ERROR.*' $$dir/out/*/sim.*.log || grep -m1 FAIL $$dir/run.log)" | cut -c1-160; \
	done

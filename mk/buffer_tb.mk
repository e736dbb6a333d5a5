# ============================================================================
# buffer_tb.mk : shared page pool and egress queue testbench
# ============================================================================

BUFFER_TB_DIR    ?= $(BUILD)/buffer_tb
BUFFER_TB_RTL    ?= $(PP_RTL)
BUFFER_TB_JOBS   ?= 3
BUFFER_TB_SEED   ?= 1
BUFFER_TB_TESTS  ?= registers register_limits threshold_one threshold_eight threshold_mixed \
                    headroom_exact incast_headroom incast_overrun egress_pause egress_isolation \
                    egress_steering overload_long transmit_rate order_mixed sys_reset

BUFFER_TB_SOURCES := tb/shell/buffer_tb.sv tb/shell/buffer_tb_cases.svh
BUFFER_TB_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -O2 \
                    --x-assign unique --x-initial unique -Itb/shell --top-module buffer_tb

.PHONY: buffer-tb buffer-tb-build buffer-tb-selfcheck

# The RTL list is set in packet_path.mk, which is read after this file, so
# the prerequisites are expanded a second time.
.SECONDEXPANSION:
$(BUFFER_TB_DIR)/obj/Vbuffer_tb: $(BUFFER_TB_SOURCES) $$(BUFFER_TB_RTL)
	mkdir -p $(@D)
	verilator $(BUFFER_TB_VFLAGS) -j $(BUFFER_TB_JOBS) --Mdir $(@D) -o Vbuffer_tb \
	  -I$(dir $(firstword $(BUFFER_TB_RTL))) $(BUFFER_TB_RTL) tb/shell/buffer_tb.sv \
	  > $(BUFFER_TB_DIR)/build.log 2>&1 || { tail -30 $(BUFFER_TB_DIR)/build.log; exit 1; }

buffer-tb-build: $(BUFFER_TB_DIR)/obj/Vbuffer_tb

# ----------------------------------------------------------------------------
# Scenarios, one run each
# ----------------------------------------------------------------------------
# A run that crashes, times out or prints no verdict counts as a failure.
buffer-tb: $(BUFFER_TB_DIR)/obj/Vbuffer_tb
	@for test in $(BUFFER_TB_TESTS); do rm -f $(BUFFER_TB_DIR)/$$test.log; done
	@echo $(BUFFER_TB_TESTS) | tr ' ' '\n' | xargs -P $(BUFFER_TB_JOBS) -I{} sh -c \
	  'timeout 900 $< +test={} +seed=$(BUFFER_TB_SEED) > $(BUFFER_TB_DIR)/{}.log 2>&1; true'
	@status=0; for test in $(BUFFER_TB_TESTS); do \
	  if grep -q "^buffer_tb: $$test PASS" $(BUFFER_TB_DIR)/$$test.log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test: $$(grep -m1 -E 'ERROR|FAIL|Error|error' $(BUFFER_TB_DIR)/$$test.log || echo no verdict)"; \
	    status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Checks seen to fail, each scenario against a copy with one planted fault
# ----------------------------------------------------------------------------
BUFFER_TB_BUGS ?= tests/cases/buffer_bugs.txt

buffer-tb-selfcheck:
	@rm -rf $(BUFFER_TB_DIR)/bugs && mkdir -p $(BUFFER_TB_DIR)/bugs
	@grep -v '^#' $(BUFFER_TB_BUGS) | grep . | while IFS='|' read -r name file edit test; do \
	  name=$$(echo $$name); file=$$(echo $$file); test=$$(echo $$test); \
	  edit=$$(echo "$$edit" | sed 's/^ *//; s/ *$$//'); dir=$(BUFFER_TB_DIR)/bugs/$$name; \
	  original=$$(echo $(BUFFER_TB_RTL) | tr ' ' '\n' | grep "/$$(basename $$file)$$"); \
	  mkdir -p $$dir; sed "$$edit" $$original > $$dir/$$(basename $$file); \
	  if cmp -s $$original $$dir/$$(basename $$file); then echo "FAIL: $$name changed nothing"; exit 1; fi; \
	  sources=$$(echo $(BUFFER_TB_RTL) | tr ' ' '\n' | sed "s|^$$original\$$|$$dir/$$(basename $$file)|"); \
	  verilator $(BUFFER_TB_VFLAGS) -j $(BUFFER_TB_JOBS) --Mdir $$dir/obj -o Vbuffer_tb \
	    -I$(dir $(firstword $(BUFFER_TB_RTL))) $$sources tb/shell/buffer_tb.sv > $$dir/build.log 2>&1 \
	    || { echo "FAIL: $$name does not build"; exit 1; }; \
	  timeout 900 $$dir/obj/Vbuffer_tb +test=$$test +seed=$(BUFFER_TB_SEED) > $$dir/run.log 2>&1; \
	  if ! grep -q "^buffer_tb: $$test FAIL" $$dir/run.log; then \
	    echo "FAIL: $$test gave no failing verdict with $$name"; exit 1; fi; \
	  echo "caught $$name: $$(grep -m1 ERROR $$dir/run.log)"; \
	done

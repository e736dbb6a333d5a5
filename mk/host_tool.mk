# ============================================================================
# host_tool.mk : host tool register map and its tests
# ============================================================================

HOST_TOOL_DIR := $(BUILD)/host_tool

.PHONY: host-tool-regmap-check host-tool-test host-tool-sim host-tool-sim-line-rate host-tool-trace-stream \
        host-tool-test-selfcheck

# ----------------------------------------------------------------------------
# Register map against the RTL and the register tables
# ----------------------------------------------------------------------------
# The committed map must equal a fresh generation from the RTL, and the
# comparison must pass on the documents and fail on an edited table.
host-tool-regmap-check:
	@mkdir -p $(HOST_TOOL_DIR)
	python3 sw/gen_registers.py --output $(HOST_TOOL_DIR)/registers.py
	@cmp -s $(HOST_TOOL_DIR)/registers.py sw/rpchost/registers.py || \
	  { diff $(HOST_TOOL_DIR)/registers.py sw/rpchost/registers.py | head -20; \
	    echo "host-tool-regmap-check: sw/rpchost/registers.py differs from the RTL, run sw/gen_registers.py"; exit 1; }
	python3 sw/check_register_tables.py --map sw/rpchost/registers.py
	sed -f tests/cases/regmap_bad_table.sed doc/specification.rst > $(HOST_TOOL_DIR)/specification_bad.rst
	@if cmp -s doc/specification.rst $(HOST_TOOL_DIR)/specification_bad.rst; then \
	  echo "host-tool-regmap-check: the edit of tests/cases/regmap_bad_table.sed no longer applies"; exit 1; fi
	@if python3 sw/check_register_tables.py --map sw/rpchost/registers.py \
	     --spec $(HOST_TOOL_DIR)/specification_bad.rst > $(HOST_TOOL_DIR)/bad_table.log 2>&1; then \
	  cat $(HOST_TOOL_DIR)/bad_table.log; \
	  echo "host-tool-regmap-check: the comparison passed an edited table"; exit 1; fi
	@grep -m1 'THRESHOLD' $(HOST_TOOL_DIR)/bad_table.log
	@echo "host-tool-regmap-check: the comparison fails on the edited table, as it must"
	@echo "host-tool-regmap-check: PASS"

# ----------------------------------------------------------------------------
# Tests of the tool
# ----------------------------------------------------------------------------
# Unit tests: the protocol layer against the scripted streams of
# tests/cases/host_streams, the commands against an emulated switch and the
# decoder against the model's trace stream.
HOST_TOOL_PYTHONPATH = $(CURDIR)/sw:$(CURDIR)/sw/tests

host-tool-test:
	PYTHONPATH=$(HOST_TOOL_PYTHONPATH) python3 -m unittest discover -s sw/tests -p 'test_*.py'

# The tool against the top-level bench in socket mode, one bench per class,
# four at once. The bench and the model library are made by their own
# targets, because their variables are set in files read after this one.
HOST_TOOL_SIM_JOBS ?= 4

host-tool-sim:
	@$(MAKE) --no-print-directory top-tb-build
	@rm -rf $(HOST_TOOL_DIR)/sim
	PYTHONPATH=$(HOST_TOOL_PYTHONPATH) TOP_TB_BIN=$(TOP_TB_BIN) python3 sw/tests/run_sim.py \
	  --log-dir $(HOST_TOOL_DIR)/sim --jobs $(HOST_TOOL_SIM_JOBS) --timeout 900 \
	  SimSettings SimTrace SimTraceReset SimLineRate

# Counter reads at 64-byte line rate on seeds 1 to 3 (DR-22), outside CI
host-tool-sim-line-rate:
	@$(MAKE) --no-print-directory top-tb-build
	@rm -rf $(HOST_TOOL_DIR)/line_rate
	PYTHONPATH=$(HOST_TOOL_PYTHONPATH) TOP_TB_BIN=$(TOP_TB_BIN) python3 sw/tests/run_sim.py \
	  --log-dir $(HOST_TOOL_DIR)/line_rate --seeds 1,2,3 --jobs $(HOST_TOOL_SIM_JOBS) --timeout 900 SimLineRate

# ----------------------------------------------------------------------------
# Model trace stream of the decoder tests
# ----------------------------------------------------------------------------
# The committed stream must equal a fresh one from the model.
host-tool-trace-stream:
	@$(MAKE) --no-print-directory model-lib
	@mkdir -p $(HOST_TOOL_DIR)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) -Imodel/tests sw/tests/model_trace_stream.cpp $(MODEL_LIB) \
	  -o $(HOST_TOOL_DIR)/model_trace_stream
	$(HOST_TOOL_DIR)/model_trace_stream > $(HOST_TOOL_DIR)/model_trace_stream.txt
	@cmp -s $(HOST_TOOL_DIR)/model_trace_stream.txt tests/cases/model_trace_stream.txt || \
	  { echo "host-tool-trace-stream: tests/cases/model_trace_stream.txt differs from the model's stream"; exit 1; }
	@echo "host-tool-trace-stream: PASS, $$(grep -vc '^#' tests/cases/model_trace_stream.txt) records"

# ----------------------------------------------------------------------------
# Unit tests seen to fail: each planted fault in a copy of the tool
# ----------------------------------------------------------------------------
HOST_TOOL_SOURCE ?= sw
HOST_TOOL_BUGS_DIR = $(HOST_TOOL_DIR)/bugs

host-tool-test-selfcheck:
	@rm -rf $(HOST_TOOL_BUGS_DIR) && mkdir -p $(HOST_TOOL_BUGS_DIR)
	@grep -v '^#' tests/cases/host_tool_bugs.txt | { caught=0; total=0; \
	while IFS='|' read -r name file edit; do \
	  name=$$(echo $$name); file=$$(echo $$file); edit=$$(echo "$$edit" | sed 's/^ *//; s/ *$$//'); \
	  [ -n "$$name" ] || continue; total=$$((total + 1)); dir=$(HOST_TOOL_BUGS_DIR)/$$name; \
	  mkdir -p $$dir && cp -r $(HOST_TOOL_SOURCE)/rpchost $$dir/ && sed "$$edit" $(HOST_TOOL_SOURCE)/$${file#sw/} > $$dir/$${file#sw/}; \
	  if cmp -s $(HOST_TOOL_SOURCE)/$${file#sw/} $$dir/$${file#sw/}; then echo "FAIL: $$name changed nothing"; continue; fi; \
	  if PYTHONPATH=$$dir:$(CURDIR)/sw/tests timeout 300 python3 -m unittest discover -s sw/tests -p 'test_*.py' \
	       > $$dir/run.log 2>&1; then echo "FAIL: $$name passed the unit tests"; \
	  else caught=$$((caught + 1)); \
	    echo "caught $$name: $$(grep -E '^(FAIL|ERROR):' $$dir/run.log | awk '{print $$2}' | tr '\n' ' ')"; fi; \
	done; echo "$$caught of $$total planted faults caught"; test $$caught -eq $$total; }


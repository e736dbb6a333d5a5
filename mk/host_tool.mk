# ============================================================================
# host_tool.mk : host tool register map and its tests
# ============================================================================

HOST_TOOL_DIR := $(BUILD)/host_tool

.PHONY: host-tool-regmap-check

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

# ============================================================================
# engine.mk : dispatch engine lint, smoke test and out-of-context runs
# ============================================================================

ENGINE_DIR       := $(BUILD)/engine
ENGINE_RTL       := rtl/pkg/rpc_pkg.sv $(sort $(wildcard rtl/engine/*.sv))
ENGINE_SIM_VIEWS := rtl/wrappers/sram_1r1w.sv rtl/wrappers/clock_gate.sv \
                    rtl/wrappers/clock_divider.sv
ENGINE_FPGA_VIEWS = $(filter-out %/clock_gate.sv,$(sort $(wildcard rtl/wrappers/ecp5/*.sv))) \
                    flow/engine_ooc_clock_gate.sv
ENGINE_WAIVERS   := tb/engine_smoke/engine_lint.vlt
ENGINE_DEVICE    := --85k --package CABGA756 --speed 8
ENGINE_FREQ      ?= 67
ENGINE_SEED      ?= 1
ENGINE_RUN       ?= seed$(ENGINE_SEED)

.PHONY: engine-lint engine-smoke engine-xcheck engine-synth engine-ooc engine-ooc-seeds

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
engine-lint:
	verilator --lint-only -Wall --top-module dispatch_engine \
	    $(ENGINE_WAIVERS) $(ENGINE_RTL) $(ENGINE_SIM_VIEWS)
	yosys -q -p "read_slang --top dispatch_engine $(ENGINE_RTL) $(sort $(wildcard rtl/wrappers/ecp5/*.sv))"

# ----------------------------------------------------------------------------
# Smoke test, lockstep with the reference model
# ----------------------------------------------------------------------------
ENGINE_SMOKE_BIN := $(ENGINE_DIR)/smoke/Vengine_smoke_tb

$(ENGINE_SMOKE_BIN): tb/engine_smoke/engine_smoke_tb.sv $(ENGINE_RTL) $(ENGINE_SIM_VIEWS) $(MODEL_SOURCES) \
                     $(wildcard model/src/*.h model/dpi/*.h)
	@test -n "$(MODEL_SOURCES)" || { echo "engine-smoke: MODEL_SOURCES is empty"; exit 1; }
	@mkdir -p $(ENGINE_DIR)/smoke
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module engine_smoke_tb -Mdir $(ENGINE_DIR)/smoke \
	    -CFLAGS "-O2 -I$(CURDIR)/model/src -I$(CURDIR)/model/dpi" \
	    $(ENGINE_RTL) $(ENGINE_SIM_VIEWS) tb/engine_smoke/engine_smoke_tb.sv \
	    $(addprefix $(CURDIR)/,$(MODEL_SOURCES))

engine-smoke: $(ENGINE_SMOKE_BIN)
	$(ENGINE_SMOKE_BIN) +cycles=60000 +keys=48 +seed=1
	$(ENGINE_SMOKE_BIN) +cycles=120000 +keys=5000 +seed=2 +soft_reset=34000
	$(ENGINE_SMOKE_BIN) +cycles=200000 +keys=60000 +seed=11 +soft_reset=190000

# ----------------------------------------------------------------------------
# Four-state check of the control outputs (Icarus)
# ----------------------------------------------------------------------------
engine-xcheck:
	@mkdir -p $(ENGINE_DIR)/icarus
	iverilog -g2012 -o $(ENGINE_DIR)/icarus/xcheck.vvp -s engine_xcheck_tb \
	    $(ENGINE_RTL) $(ENGINE_SIM_VIEWS) tb/engine_smoke/engine_xcheck_tb.sv
	set -o pipefail; timeout 900 vvp -n $(ENGINE_DIR)/icarus/xcheck.vvp | tee $(ENGINE_DIR)/icarus/xcheck.log
	grep -q "^1 passed, 0 failed" $(ENGINE_DIR)/icarus/xcheck.log

# ----------------------------------------------------------------------------
# Out-of-context synthesis and place and route
# ----------------------------------------------------------------------------
$(ENGINE_DIR)/engine.json: $(ENGINE_RTL) $(ENGINE_FPGA_VIEWS) flow/engine_ooc.tcl
	@mkdir -p $(ENGINE_DIR)
	RTL_FILES="$(ENGINE_RTL) $(ENGINE_FPGA_VIEWS)" \
	OUT_JSON=$@ OUT_STAT=$(ENGINE_DIR)/stat.txt \
	    yosys -q -l $(ENGINE_DIR)/synth.log -c flow/engine_ooc.tcl

engine-synth: $(ENGINE_DIR)/engine.json

# nextpnr fails when clk misses its target, and the summary is printed in
# either case before the target fails.
engine-ooc: $(ENGINE_DIR)/engine.json
	@mkdir -p $(ENGINE_DIR)/$(ENGINE_RUN)
	rm -f $(ENGINE_DIR)/$(ENGINE_RUN)/report.json
	timeout 7200 nextpnr-ecp5 $(ENGINE_DEVICE) --out-of-context --placer static \
	    --freq $(ENGINE_FREQ) --seed $(ENGINE_SEED) --json $< \
	    --report $(ENGINE_DIR)/$(ENGINE_RUN)/report.json --detailed-timing-report \
	    --log $(ENGINE_DIR)/$(ENGINE_RUN)/pnr.log; \
	pnr_status=$$?; \
	python3 flow/engine_ooc_report.py $(ENGINE_DIR)/$(ENGINE_RUN) $(ENGINE_FREQ) || exit 1; \
	exit $$pnr_status

engine-ooc-seeds: $(ENGINE_DIR)/engine.json
	$(MAKE) -j4 engine-ooc-seed-1 engine-ooc-seed-2 engine-ooc-seed-3 engine-ooc-seed-4

engine-ooc-seed-%:
	$(MAKE) engine-ooc ENGINE_SEED=$*

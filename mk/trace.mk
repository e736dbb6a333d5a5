# ============================================================================
# trace.mk : trace path lint, SDRAM and capture timing runs
# ============================================================================

TRACE_DIR      := $(BUILD)/trace
TRACE_COMMON   := rtl/common/reset_sync.sv rtl/common/sync_level.sv rtl/common/reset_bridge.sv \
                  rtl/common/cdc_async_fifo.sv
SDRAM_RTL      := rtl/trace/sdram_controller.sv rtl/trace/sdram_phy.sv rtl/trace/sdram_pads.sv
TRACE_WAIVERS  := tb/common/shell_io_lint.vlt
TRACE_DEVICE   := --85k --package CABGA756 --speed 8
SDRAM_OOC_MHZ  ?= 133
SDRAM_PNR_MHZ  ?= 100
SDRAM_SEED     ?= 1
CAPTURE_SEEDS  ?= 1 2 3

# The out-of-context run swaps the I/O cells for fabric registers, because
# nextpnr cannot place pad cells without pins.
SDRAM_OOC_RTL   = $(TRACE_COMMON) $(filter-out %/sdram_pads.sv,$(SDRAM_RTL)) flow/sdram_ooc_pads.sv
SDRAM_PNR_RTL   = $(TRACE_COMMON) $(SDRAM_RTL) flow/ecp5_cells.sv flow/sdram_pnr_top.sv

.PHONY: trace-lint trace-sdram-ooc trace-sdram-pnr trace-capture-ooc

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
trace-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -DSYNTHESIS --top-module sdram_controller \
	    $(TRACE_WAIVERS) $(TRACE_COMMON) $(SDRAM_RTL) flow/ecp5_cells.sv
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME --top-module sdram_controller \
	    $(TRACE_WAIVERS) $(TRACE_COMMON) $(filter-out %/sdram_pads.sv,$(SDRAM_RTL)) flow/sdram_ooc_pads.sv
	yosys -q -p "read_slang -D SYNTHESIS --top sdram_controller $(TRACE_COMMON) $(SDRAM_RTL) flow/ecp5_cells.sv"

# ----------------------------------------------------------------------------
# Out-of-context place and route
# ----------------------------------------------------------------------------
$(TRACE_DIR)/ooc/sdram.json: $(SDRAM_OOC_RTL)
	@mkdir -p $(TRACE_DIR)/ooc
	yosys -q -l $(TRACE_DIR)/ooc/synth.log -p "read_slang -D SYNTHESIS --top sdram_controller $(SDRAM_OOC_RTL); \
	    hierarchy -check -top sdram_controller; \
	    synth_ecp5 -nowidelut -top sdram_controller -json $@; \
	    tee -q -o $(TRACE_DIR)/ooc/stat.txt stat -width"

SDRAM_OOC_RUN = $(TRACE_DIR)/ooc/seed$(SDRAM_SEED)

trace-sdram-ooc: $(TRACE_DIR)/ooc/sdram.json
	@mkdir -p $(SDRAM_OOC_RUN)
	rm -f $(SDRAM_OOC_RUN)/report.json
	timeout 1800 nextpnr-ecp5 $(TRACE_DEVICE) --out-of-context --freq $(SDRAM_OOC_MHZ) --seed $(SDRAM_SEED) \
	    --json $< --report $(SDRAM_OOC_RUN)/report.json --log $(SDRAM_OOC_RUN)/pnr.log > /dev/null 2>&1; \
	python3 flow/sdram_timing_report.py $(SDRAM_OOC_RUN)/report.json $(SDRAM_OOC_MHZ) clk sdram_clk_fb

# ----------------------------------------------------------------------------
# Place and route on the SDRAM pins, I/O cells included
# ----------------------------------------------------------------------------
# The oscillator pin stands in for clk_sdram at 100 MHz.
$(TRACE_DIR)/pnr/sdram.lpf: constraints/rpc_switch.lpf
	@mkdir -p $(TRACE_DIR)/pnr
	grep -E '"(sdram_[a-z_]+|osc_25m)(\[[0-9]+\])?"' $< | grep -v '^FREQUENCY' > $@
	echo 'FREQUENCY PORT "osc_25m"      $(SDRAM_PNR_MHZ) MHZ;' >> $@
	echo 'FREQUENCY PORT "sdram_clk_fb" $(SDRAM_PNR_MHZ) MHZ;' >> $@

$(TRACE_DIR)/pnr/sdram.json: $(SDRAM_PNR_RTL)
	@mkdir -p $(TRACE_DIR)/pnr
	yosys -q -l $(TRACE_DIR)/pnr/synth.log -p "read_slang -D SYNTHESIS --top sdram_pnr_top $(SDRAM_PNR_RTL); \
	    hierarchy -check -top sdram_pnr_top; \
	    synth_ecp5 -nowidelut -top sdram_pnr_top -json $@"

trace-sdram-pnr: $(TRACE_DIR)/pnr/sdram.json $(TRACE_DIR)/pnr/sdram.lpf
	rm -f $(TRACE_DIR)/pnr/report.json
	timeout 1800 nextpnr-ecp5 $(TRACE_DEVICE) --seed $(SDRAM_SEED) --json $< --lpf $(TRACE_DIR)/pnr/sdram.lpf \
	    --report $(TRACE_DIR)/pnr/report.json --log $(TRACE_DIR)/pnr/pnr.log > /dev/null 2>&1; \
	python3 flow/sdram_timing_report.py $(TRACE_DIR)/pnr/report.json $(SDRAM_PNR_MHZ) osc_25m sdram_clk_fb \
	    --io-log $(TRACE_DIR)/pnr/pnr.log

# ----------------------------------------------------------------------------
# Trace capture out of context, controller ports left as module ports
# ----------------------------------------------------------------------------
# The clocks are held a third over their rates (clk_sdram 133 MHz,
# clk_engine 67 MHz, clk_sys 166 MHz) by flow/trace_ooc_clocks.py.
CAPTURE_OOC_RTL = rtl/pkg/rpc_pkg.sv $(TRACE_COMMON) rtl/common/cdc_handshake.sv \
                  $(filter-out rtl/trace/sdram_%,$(sort $(wildcard rtl/trace/*.sv)))
CAPTURE_OOC_DIR = $(TRACE_DIR)/capture_ooc

$(CAPTURE_OOC_DIR)/capture.json: $(CAPTURE_OOC_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang -D SYNTHESIS --top trace_capture $(CAPTURE_OOC_RTL); \
	    hierarchy -check -top trace_capture; \
	    synth_ecp5 -nowidelut -top trace_capture -json $@; \
	    tee -q -o $(@D)/stat.txt stat -width"

$(CAPTURE_OOC_DIR)/seed%/report.json: $(CAPTURE_OOC_DIR)/capture.json flow/trace_ooc_clocks.py
	@mkdir -p $(@D)
	rm -f $@
	timeout 1800 nextpnr-ecp5 $(TRACE_DEVICE) --out-of-context --seed $* --pre-pack flow/trace_ooc_clocks.py \
	    --json $< --report $@ --log $(@D)/pnr.log > /dev/null 2>&1; \
	    [ -s $@ ] || { tail -5 $(@D)/pnr.log; exit 1; }

# Seeds are routed side by side with make -j, one core each
trace-capture-ooc: $(foreach seed,$(CAPTURE_SEEDS),$(CAPTURE_OOC_DIR)/seed$(seed)/report.json)
	grep -E ' (LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$$' $(CAPTURE_OOC_DIR)/stat.txt
	status=0; for seed in $(CAPTURE_SEEDS); do echo "seed $$seed"; \
	    python3 flow/sdram_timing_report.py $(CAPTURE_OOC_DIR)/seed$$seed/report.json 133 \
	        sdram_clk engine_clk=67 sys_clk=166 || status=1; \
	done; exit $$status

# ============================================================================
# shell_io.mk : top level, pins, clocks, MACs and crossings
# ============================================================================

SHELL_IO_DIR    := $(BUILD)/shell_io
SHELL_IO_MODELS := tb/models/ecp5_sim/EHXPLLL.sv tb/models/ecp5_sim/IDDRX1F.sv \
                   tb/models/ecp5_sim/ODDRX1F.sv tb/models/ecp5_sim/DELAYG.sv \
                   tb/models/ecp5_sim/BB.sv
SHELL_IO_COMMON := rtl/common/ethernet_pkg.sv rtl/common/sync_level.sv rtl/common/reset_sync.sv rtl/common/reset_bridge.sv \
                   rtl/common/cdc_async_fifo.sv rtl/common/cdc_handshake.sv rtl/common/skid_buffer.sv
SHELL_IO_MACS   := rtl/shell/clock_reset.sv rtl/shell/rgmii_io.sv rtl/shell/mac_rx.sv \
                   rtl/shell/mac_tx.sv rtl/shell/mac_counters.sv rtl/shell/link_monitor.sv \
                   rtl/shell/mdio_master.sv
SHELL_IO_TBFLAGS := --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                    -Wno-REALCVT -Wno-TIMESCALEMOD -Wno-IMPLICITSTATIC -Wno-INITIALDLY -Wno-MULTIDRIVEN -O2

# Whole-design sources. The primitive declarations of the flow are used in
# place of the wrappers' own copy, which declares two of the same cells.
SHELL_IO_RTL = rtl/pkg/rpc_pkg.sv rtl/common/ethernet_pkg.sv \
               $(filter-out rtl/common/ethernet_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
               $(filter-out %/ecp5_primitives.sv,$(sort $(wildcard rtl/wrappers/ecp5/*.sv))) \
               $(sort $(wildcard rtl/engine/*.sv)) \
               $(sort $(wildcard rtl/host/*.sv)) \
               $(sort $(wildcard rtl/shell/*.sv)) \
               $(sort $(wildcard rtl/trace/*.sv)) \
               flow/ecp5_cells.sv $(SHELL_IO_EXTRA)

.PHONY: shell_io-test shell_io-lint shell_io-tb shell_io-tb-icarus shell_io-top-smoke shell_io-pins \
        shell_io-pins-cases shell_io-lpf-fresh shell_io-pin-doc shell_io-pin-netlist shell_io-synth \
        shell_io-pack shell_io-stat shell_io-selfcheck

shell_io-test: shell_io-lint shell_io-pins shell_io-tb shell_io-tb-icarus shell_io-top-smoke

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
shell_io-lint:
	@mkdir -p $(SHELL_IO_DIR)
	for top in sync_level reset_sync cdc_async_fifo cdc_handshake; do \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(SHELL_IO_COMMON) || exit 1; \
	done
	for top in mac_rx mac_tx mac_counters rgmii_io clock_reset mdio_master link_monitor; do \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -DSYNTHESIS --top-module $$top \
	        $(SHELL_IO_COMMON) $(SHELL_IO_MACS) flow/ecp5_cells.sv tb/common/shell_io_lint.vlt || exit 1; \
	done
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
	    -DSYNTHESIS --top-module rpc_switch_top $(SHELL_IO_RTL) tb/common/shell_io_lint.vlt

# ----------------------------------------------------------------------------
# Unit testbenches, Verilator
# ----------------------------------------------------------------------------
$(SHELL_IO_DIR)/tb/%/sim: tb/common/%.sv $(SHELL_IO_COMMON) $(SHELL_IO_MACS) $(SHELL_IO_MODELS)
	@mkdir -p $(dir $@)
	verilator $(SHELL_IO_TBFLAGS) --top-module $* -Mdir $(dir $@) -o sim \
	    $(SHELL_IO_COMMON) $(SHELL_IO_MACS) $(SHELL_IO_MODELS) $< > $(dir $@)/build.log 2>&1 \
	    || { tail -20 $(dir $@)/build.log; exit 1; }

# fifo_A_B or fifo_A_B_S: address bits, block RAM and the optional RAM stage
$(SHELL_IO_DIR)/tb/fifo_%/sim: tb/common/cdc_async_fifo_tb.sv $(SHELL_IO_COMMON)
	@mkdir -p $(dir $@)
	verilator $(SHELL_IO_TBFLAGS) --top-module cdc_async_fifo_tb -Mdir $(dir $@) -o sim \
	    -GADDR_BITS=$(word 1,$(subst _, ,$*)) -GBLOCK_RAM=$(word 2,$(subst _, ,$*)) \
	    -GRAM_STAGE=$(or $(word 3,$(subst _, ,$*)),0) \
	    $(SHELL_IO_COMMON) $< > $(dir $@)/build.log 2>&1 || { tail -20 $(dir $@)/build.log; exit 1; }

SHELL_IO_TB_BINS = $(addsuffix /sim,$(addprefix $(SHELL_IO_DIR)/tb/, \
                   fifo_4_0 fifo_5_1 fifo_11_1 fifo_9_1_1 cdc_handshake_tb sync_reset_tb clock_reset_tb mac_port_tb))

# Every bench also runs with every flop at a random start value, on three
# seeds of that value
SHELL_IO_RANDOM_SEEDS := 1 2 3

shell_io-tb: $(SHELL_IO_TB_BINS)
	for bin in $(SHELL_IO_TB_BINS); do \
	    timeout 600 $$bin > $$bin.log 2>&1; code=$$?; \
	    grep -v '^-' $$bin.log | tail -2; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS$$' $$bin.log; then echo "FAIL: $$bin"; exit 1; fi; \
	done
	for bin in $(SHELL_IO_TB_BINS); do for seed in $(SHELL_IO_RANDOM_SEEDS); do \
	    log=$$bin.random_$$seed.log; \
	    timeout 600 $$bin +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; code=$$?; \
	    echo "$$(basename $$(dirname $$bin)) random start values, seed $$seed: $$(grep -v '^-' $$log | tail -1)"; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS$$' $$log; then grep -m5 ERROR $$log; echo "FAIL: $$log"; exit 1; fi; \
	done; done

# Whole device from its pins: links, engine start, requests forwarded, and
# recovery from resets and a stopped receive clock
SHELL_IO_SIM_RTL = $(filter-out flow/ecp5_cells.sv,$(SHELL_IO_RTL)) $(sort $(wildcard tb/models/ecp5_sim/*.sv))

$(SHELL_IO_DIR)/tb/top_smoke_tb/sim: tb/common/top_smoke_tb.sv $(SHELL_IO_SIM_RTL)
	@mkdir -p $(dir $@)
	verilator $(SHELL_IO_TBFLAGS) -j 8 --top-module top_smoke_tb -Mdir $(dir $@) -o sim \
	    $(SHELL_IO_SIM_RTL) $< > $(dir $@)/build.log 2>&1 || { tail -20 $(dir $@)/build.log; exit 1; }

shell_io-top-smoke: $(SHELL_IO_DIR)/tb/top_smoke_tb/sim
	timeout 900 $< > $<.log 2>&1; code=$$?; grep -v '^-' $<.log | grep -v 'sent a frame' | tail -8; \
	    [ $$code -eq 0 ] && grep -q '^PASS$$' $<.log

# The ECP5 models and the clock and reset unit run four-state in Icarus too
shell_io-tb-icarus:
	@mkdir -p $(SHELL_IO_DIR)/icarus
	iverilog -g2012 -o $(SHELL_IO_DIR)/icarus/clock_reset_tb.vvp -s clock_reset_tb \
	    $(SHELL_IO_COMMON) $(SHELL_IO_MACS) $(SHELL_IO_MODELS) tb/common/clock_reset_tb.sv
	timeout 600 vvp -n $(SHELL_IO_DIR)/icarus/clock_reset_tb.vvp > $(SHELL_IO_DIR)/icarus/clock_reset_tb.log
	tail -3 $(SHELL_IO_DIR)/icarus/clock_reset_tb.log
	grep -q '^PASS$$' $(SHELL_IO_DIR)/icarus/clock_reset_tb.log

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
shell_io-pins: shell_io-lpf-fresh shell_io-pins-cases shell_io-pin-doc
	python3 scripts/check_pins.py

# The committed LPF must be what the generator writes from the committed plan
shell_io-lpf-fresh:
	@mkdir -p $(SHELL_IO_DIR)/pins
	python3 scripts/gen_lpf.py --out $(SHELL_IO_DIR)/pins/rpc_switch.lpf
	diff -u constraints/rpc_switch.lpf $(SHELL_IO_DIR)/pins/rpc_switch.lpf

# Every bad case must fail with its own message
shell_io-pins-cases:
	@mkdir -p $(SHELL_IO_DIR)/pins
	grep -v '^#' tests/cases/pins_expected.txt | while IFS='|' read -r case message; do \
	    case=$$(echo $$case); message=$$(echo "$$message" | sed 's/^ *//; s/ *$$//'); \
	    sed -f tests/cases/$$case constraints/rpc_switch.lpf > $(SHELL_IO_DIR)/pins/$$case.lpf; \
	    if python3 scripts/check_pins.py --lpf $(SHELL_IO_DIR)/pins/$$case.lpf > $(SHELL_IO_DIR)/pins/$$case.log 2>&1; then \
	        echo "FAIL: $$case passed the check"; exit 1; fi; \
	    if ! grep -qF -- "$$message" $(SHELL_IO_DIR)/pins/$$case.log; then \
	        echo "FAIL: $$case did not report: $$message"; cat $(SHELL_IO_DIR)/pins/$$case.log; exit 1; fi; \
	    echo "caught $$case: $$message"; \
	done

# The tables of the pin plan document must be what its script writes, and a
# copy with one ball edited by hand must fail
shell_io-pin-doc:
	@mkdir -p $(SHELL_IO_DIR)/pins
	python3 scripts/pin_plan_doc.py
	sed -f tests/cases/pin_doc_bad_ball.sed doc/pin_plan.rst > $(SHELL_IO_DIR)/pins/pin_plan_bad.rst
	if cmp -s doc/pin_plan.rst $(SHELL_IO_DIR)/pins/pin_plan_bad.rst; then \
	    echo "FAIL: pin_doc_bad_ball.sed changed nothing"; exit 1; fi
	if python3 scripts/pin_plan_doc.py --doc $(SHELL_IO_DIR)/pins/pin_plan_bad.rst \
	        > $(SHELL_IO_DIR)/pins/pin_plan_bad.log 2>&1; then \
	    echo "FAIL: the edited pin plan document passed"; exit 1; fi
	grep -q '^-``sdram_clk_fb`` C18 ' $(SHELL_IO_DIR)/pins/pin_plan_bad.log
	grep -F 'FAIL' $(SHELL_IO_DIR)/pins/pin_plan_bad.log

# I/O cells and input delays of the synthesized netlist against the document
shell_io-pin-netlist: synth-top
	python3 scripts/pin_plan_doc.py --netlist $(FLOW_DIR)/top.json

# ----------------------------------------------------------------------------
# Synthesis and pack of the whole device
# ----------------------------------------------------------------------------
shell_io-synth:
	@mkdir -p $(SHELL_IO_DIR)/synth
	yosys -q -l $(SHELL_IO_DIR)/synth/yosys.log -p "read_slang -D SYNTHESIS --top rpc_switch_top $(SHELL_IO_RTL); \
	    hierarchy -check -top rpc_switch_top; \
	    synth_ecp5 -nowidelut -top rpc_switch_top -json $(SHELL_IO_DIR)/synth/top.json; \
	    tee -q -o $(SHELL_IO_DIR)/synth/stat.txt stat -width"

shell_io-pack: shell_io-synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SHELL_IO_DIR)/synth/top.json \
	    --lpf constraints/rpc_switch.lpf --pack-only --log $(SHELL_IO_DIR)/synth/pack.log
	grep -q 'Program finished normally' $(SHELL_IO_DIR)/synth/pack.log
	grep -E '^Info:\s+(TRELLIS_IO|DP16KD|EHXPLLL|IOLOGIC|TRELLIS_FF|TRELLIS_COMB):' $(SHELL_IO_DIR)/synth/pack.log

# Cell counts of each unit of this area, synthesized on its own
SHELL_IO_UNITS = mac_rx mac_tx mac_counters rgmii_io clock_reset link_monitor mdio_master

shell_io-stat:
	@mkdir -p $(SHELL_IO_DIR)/stat
	for unit in $(SHELL_IO_UNITS) cdc_async_fifo cdc_handshake; do \
	    yosys -q -l $(SHELL_IO_DIR)/stat/$$unit.log -p "read_slang -D SYNTHESIS --top $$unit \
	        $(SHELL_IO_COMMON) $(SHELL_IO_MACS) flow/ecp5_cells.sv; \
	        synth_ecp5 -nowidelut -top $$unit; tee -q -o $(SHELL_IO_DIR)/stat/$$unit.txt stat" || exit 1; \
	    printf '%-16s' $$unit; \
	    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$' $(SHELL_IO_DIR)/stat/$$unit.txt \
	        | awk '{printf " %s %s", $$2, $$1} END {print ""}'; \
	done

# ----------------------------------------------------------------------------
# Checks seen to fail: each testbench against a copy with one planted bug
# ----------------------------------------------------------------------------
shell_io-selfcheck:
	@mkdir -p $(SHELL_IO_DIR)/bugs
	grep -v '^#' tb/common/shell_io_bugs.txt | while IFS='|' read -r name file edit bench params; do \
	    name=$$(echo $$name); file=$$(echo $$file); bench=$$(echo $$bench); \
	    edit=$$(echo "$$edit" | sed 's/^ *//; s/ *$$//'); dir=$(SHELL_IO_DIR)/bugs/$$name; \
	    mkdir -p $$dir; sed "$$edit" $$file > $$dir/$$(basename $$file); \
	    if cmp -s $$file $$dir/$$(basename $$file); then echo "FAIL: $$name changed nothing"; exit 1; fi; \
	    if [ $$bench = top_smoke_tb ]; then list="$(SHELL_IO_SIM_RTL)"; \
	    else list="$(SHELL_IO_COMMON) $(SHELL_IO_MACS) $(SHELL_IO_MODELS)"; fi; \
	    sources=$$(echo $$list | tr ' ' '\n' | sed "s|^$$file\$$|$$dir/$$(basename $$file)|"); \
	    verilator $(SHELL_IO_TBFLAGS) -j 8 --top-module $$bench -Mdir $$dir -o sim $$params \
	        $$sources tb/common/$$bench.sv > $$dir/build.log 2>&1 \
	        || { echo "FAIL: $$name does not build"; exit 1; }; \
	    if timeout 600 $$dir/sim > $$dir/run.log 2>&1 && grep -q '^PASS$$' $$dir/run.log; then \
	        echo "FAIL: $$bench passed with $$name"; exit 1; fi; \
	    echo "caught $$name: $$(grep -m1 -E 'ERROR|FAIL' $$dir/run.log)"; \
	done

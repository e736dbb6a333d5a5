# ============================================================================
# packet_path.mk : lint, unit tests and synthesis of the packet path
# ============================================================================

BUILD      ?= build
PP_BUILD   := $(BUILD)/packet_path
PP_RTL     := rtl/pkg/rpc_pkg.sv \
              rtl/common/skid_buffer.sv \
              rtl/shell/page_allocator.sv \
              rtl/shell/pause_control.sv \
              rtl/shell/packet_buffer.sv \
              rtl/shell/worker_table.sv \
              rtl/shell/header_rewriter.sv \
              rtl/shell/egress_queue.sv \
              rtl/shell/egress_reader.sv \
              rtl/shell/port_tx_fifo.sv \
              rtl/shell/header_parser.sv \
              rtl/shell/switch_core.sv
PP_CORE    := parser pause reset port_down line_rate
PP_CORE_RAMS := 75
PP_TESTS   := rewriter $(PP_CORE)
PP_VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH \
              -Irtl/pkg -O2 --x-assign unique --x-initial unique
PP_YOSYS   := TMPDIR=/tmp yosys

.PHONY: packet_path-all packet_path-lint packet_path-test packet_path-synth \
        packet_path-lane-selfcheck packet_path-timing packet_path-clean $(addprefix packet_path-test-,$(PP_TESTS))

packet_path-all: packet_path-lint packet_path-test packet_path-synth

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
packet_path-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Irtl/pkg \
	  $(PP_RTL) --top-module switch_core

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
$(PP_BUILD)/rewriter/Vrewriter_tb: tb/shell/rewriter_tb.sv $(PP_RTL)
	mkdir -p $(@D)
	verilator $(PP_VFLAGS) --Mdir $(@D) -o Vrewriter_tb --top-module rewriter_tb \
	  rtl/pkg/rpc_pkg.sv rtl/shell/header_rewriter.sv tb/shell/rewriter_tb.sv

$(PP_BUILD)/core/Vcore_tb: tb/shell/core_tb.sv $(PP_RTL)
	mkdir -p $(@D)
	verilator $(PP_VFLAGS) --Mdir $(@D) -o Vcore_tb --top-module core_tb \
	  $(PP_RTL) tb/shell/core_tb.sv

packet_path-test-rewriter: $(PP_BUILD)/rewriter/Vrewriter_tb
	timeout 600 $< +seed=1 | tee $(PP_BUILD)/rewriter.log
	grep -q "^rewriter: [1-9][0-9]* passed, 0 failed" $(PP_BUILD)/rewriter.log

# A static pattern rule, because implicit rules are never tried for phony
# targets and the tests would pass without running.
$(addprefix packet_path-test-,$(PP_CORE)): packet_path-test-%: $(PP_BUILD)/core/Vcore_tb
	timeout 1200 $< +test=$* | tee $(PP_BUILD)/$*.log
	grep -q "^$*: [1-9][0-9]* passed, 0 failed" $(PP_BUILD)/$*.log

packet_path-test: $(addprefix packet_path-test-,$(PP_TESTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(PP_BUILD)/synth/switch_core.json: $(PP_RTL)
	mkdir -p $(@D)
	$(PP_YOSYS) -q -l $(@D)/buffer.log -p "read_slang rtl/shell/packet_buffer.sv; \
	  synth_ecp5 -nowidelut -top packet_buffer; tee -o $(@D)/buffer_stat.txt stat"
	$(PP_YOSYS) -q -l $(@D)/core.log -p "read_slang $(PP_RTL); \
	  synth_ecp5 -nowidelut -top switch_core -json $@; tee -o $(@D)/core_stat.txt stat"

# A count line missing from the report leaves the variable empty, which
# fails the comparison.
packet_path-synth: $(PP_BUILD)/synth/switch_core.json
	awk '$$2 == "DP16KD" { n = $$1 } END { print "packet_buffer DP16KD:", n; \
	  exit (n != 64) }' $(PP_BUILD)/synth/buffer_stat.txt
	awk '$$2 == "DP16KD" { n = $$1 } $$2 == "LUT4" { l = $$1 } \
	  END { print "switch_core DP16KD:", n, "LUT4:", l; \
	  exit (n != $(PP_CORE_RAMS) || l == "" || l > 13000) }' $(PP_BUILD)/synth/core_stat.txt
	python3 scripts/lane_check.py $< rtl/shell/egress_reader.sv

# ----------------------------------------------------------------------------
# Lane check seen to fail: the copies without their keep attribute
# ----------------------------------------------------------------------------
PP_NOKEEP := $(PP_BUILD)/nokeep

packet_path-lane-selfcheck:
	mkdir -p $(PP_NOKEEP)
	sed '/^    (\* keep \*)$$/d' rtl/shell/egress_reader.sv > $(PP_NOKEEP)/egress_reader.sv
	! cmp -s rtl/shell/egress_reader.sv $(PP_NOKEEP)/egress_reader.sv
	$(PP_YOSYS) -q -l $(PP_NOKEEP)/core.log -p "read_slang \
	  $(patsubst rtl/shell/egress_reader.sv,$(PP_NOKEEP)/egress_reader.sv,$(PP_RTL)); \
	  synth_ecp5 -nowidelut -top switch_core -json $(PP_NOKEEP)/switch_core.json"
	! python3 scripts/lane_check.py $(PP_NOKEEP)/switch_core.json $(PP_NOKEEP)/egress_reader.sv
	@echo "packet_path-lane-selfcheck: merged lane copies caught"

# ----------------------------------------------------------------------------
# Out-of-context place and route of switch_core (outside CI)
# ----------------------------------------------------------------------------
PP_SEED    ?= 1
PP_ROUTER  ?= router2
PP_TIMING  := $(PP_BUILD)/timing

$(PP_TIMING)/harness.json: $(PP_RTL) tb/shell/core_harness.sv
	mkdir -p $(@D)
	$(PP_YOSYS) -q -l $(@D)/yosys.log -p "read_slang $(PP_RTL) tb/shell/core_harness.sv; \
	  synth_ecp5 -nowidelut -top core_harness -json $@; tee -o $(@D)/harness_stat.txt stat"

# Seeds run side by side with PP_SEED set, after the netlist is built once,
# and PP_ROUTER picks the router.
# The report carries the arrival time of every register input, so paths
# below the worst one can be ranked.
packet_path-timing: $(PP_TIMING)/harness.json
	mkdir -p $(PP_TIMING)/seed$(PP_SEED)
	timeout 5400 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< \
	  --out-of-context --freq 125 --seed $(PP_SEED) --router $(PP_ROUTER) \
	  --report $(PP_TIMING)/seed$(PP_SEED)/report.json --detailed-timing-report \
	  -l $(PP_TIMING)/seed$(PP_SEED)/nextpnr.log
	grep "Max frequency for clock" $(PP_TIMING)/seed$(PP_SEED)/nextpnr.log

packet_path-clean:
	rm -rf $(PP_BUILD)

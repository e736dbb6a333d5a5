# ============================================================================
# leaf.mk : engine leaf modules and wrappers, lint, tests, timing
# ============================================================================

LEAF_BUILD      := $(BUILD)/leaf
LEAF_WAIVERS    := tb/leaf/leaf_lint.vlt
LEAF_PKG        := rtl/pkg/rpc_pkg.sv
LEAF_ENGINE     := rtl/engine/secded_encode.sv rtl/engine/secded_decode.sv \
                   rtl/engine/h3_hash.sv rtl/engine/h3_matrix.sv rtl/engine/two_choice.sv
LEAF_BEHAVIORAL := rtl/wrappers/sram_1r1w.sv rtl/wrappers/clock_gate.sv rtl/wrappers/clock_divider.sv
LEAF_ECP5       := rtl/wrappers/ecp5/sram_1r1w.sv rtl/wrappers/ecp5/clock_gate.sv \
                   rtl/wrappers/ecp5/clock_divider.sv
LEAF_ECP5_SIM   := tb/models/ecp5_sim/DP16KD.sv tb/models/ecp5_sim/DCCA.sv
LEAF_SIM        := verilator --binary --timing -Wall -O2 -j 4 $(LEAF_WAIVERS)

# Build one testbench: $(1) folder, $(2) top, $(3) sources and options
define leaf_build
	mkdir -p $(LEAF_BUILD)/$(1)
	$(LEAF_SIM) --top-module $(2) -Mdir $(LEAF_BUILD)/$(1)/obj -o $(2) $(3) > $(LEAF_BUILD)/$(1)/build.log 2>&1 \
	  || { cat $(LEAF_BUILD)/$(1)/build.log; exit 1; }
endef

# Run one testbench and require its PASS line: $(1) folder, $(2) top, $(3) arguments
define leaf_run
	set -o pipefail; $(LEAF_BUILD)/$(1)/obj/$(2) $(3) | tee $(LEAF_BUILD)/$(1)/run.log
	grep -q '^$(2): PASS' $(LEAF_BUILD)/$(1)/run.log
endef

.PHONY: leaf-lint leaf-test leaf-ooc leaf-clean
.PHONY: leaf-test-secded leaf-test-h3 leaf-test-two-choice leaf-test-sram leaf-test-clock

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Icarus elaboration is included because the four-state top-level run uses it.
leaf-lint:
	for top in secded_encode secded_decode h3_hash h3_matrix two_choice; do \
	  verilator --lint-only -Wall $(LEAF_WAIVERS) $(LEAF_PKG) $(LEAF_ENGINE) --top-module $$top || exit 1; \
	done
	for top in sram_1r1w clock_gate clock_divider; do \
	  verilator --lint-only -Wall $(LEAF_WAIVERS) $(LEAF_BEHAVIORAL) --top-module $$top || exit 1; \
	  verilator --lint-only -Wall $(LEAF_WAIVERS) $(LEAF_ECP5) $(LEAF_ECP5_SIM) --top-module $$top || exit 1; \
	done
	for top in DP16KD DCCA; do \
	  verilator --lint-only -Wall rtl/wrappers/ecp5/ecp5_primitives.sv --top-module $$top || exit 1; \
	done
	for latency in 5 8; do \
	  verilator --lint-only -Wall -GLATENCY=$$latency $(LEAF_ENGINE) --top-module two_choice || exit 1; \
	done
	mkdir -p $(LEAF_BUILD)/icarus
	iverilog -g2012 -o $(LEAF_BUILD)/icarus/behavioral.vvp $(LEAF_PKG) $(LEAF_ENGINE) $(LEAF_BEHAVIORAL)
	iverilog -g2012 -o $(LEAF_BUILD)/icarus/ecp5.vvp $(LEAF_ECP5) $(LEAF_ECP5_SIM)

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
leaf-test: leaf-test-secded leaf-test-h3 leaf-test-two-choice leaf-test-sram leaf-test-clock

leaf-test-secded:
	mkdir -p $(LEAF_BUILD)/secded
	python3 tb/leaf/secded_vectors.py $(LEAF_BUILD)/secded/vectors.txt
	cmp $(LEAF_BUILD)/secded/vectors.txt tests/cases/secded_vectors.txt
	$(call leaf_build,secded,secded_tb,rtl/engine/secded_encode.sv rtl/engine/secded_decode.sv tb/leaf/secded_tb.sv)
	$(call leaf_run,secded,secded_tb,+vectors=tests/cases/secded_vectors.txt)

leaf-test-h3:
	mkdir -p $(LEAF_BUILD)/h3
	python3 tb/leaf/h3_vectors.py $(LEAF_BUILD)/h3/vectors.txt
	cmp $(LEAF_BUILD)/h3/vectors.txt tests/cases/h3_vectors.txt
	$(call leaf_build,h3,h3_tb,$(LEAF_PKG) rtl/wrappers/clock_gate.sv rtl/engine/h3_matrix.sv rtl/engine/h3_hash.sv tb/leaf/h3_tb.sv)
	$(call leaf_run,h3,h3_tb,+vectors=tests/cases/h3_vectors.txt)

leaf-test-two-choice:
	$(call leaf_build,two_choice_4,two_choice_tb,-GLATENCY=4 rtl/engine/two_choice.sv tb/leaf/two_choice_tb.sv)
	$(call leaf_run,two_choice_4,two_choice_tb,)
	$(call leaf_build,two_choice_6,two_choice_tb,-GLATENCY=6 rtl/engine/two_choice.sv tb/leaf/two_choice_tb.sv)
	$(call leaf_run,two_choice_6,two_choice_tb,)

# Both views run the same traffic, and their read traces must be identical.
leaf-test-sram:
	$(call leaf_build,sram_behavioral,sram_tb,rtl/wrappers/sram_1r1w.sv tb/leaf/sram_tb.sv)
	$(call leaf_run,sram_behavioral,sram_tb,+trace=$(LEAF_BUILD)/sram_behavioral/trace.txt)
	$(call leaf_build,sram_ecp5,sram_tb,-DSRAM_ECP5_VIEW tb/models/ecp5_sim/DP16KD.sv rtl/wrappers/ecp5/sram_1r1w.sv tb/leaf/sram_tb.sv)
	$(call leaf_run,sram_ecp5,sram_tb,+trace=$(LEAF_BUILD)/sram_ecp5/trace.txt)
	test -s $(LEAF_BUILD)/sram_ecp5/trace.txt
	cmp $(LEAF_BUILD)/sram_behavioral/trace.txt $(LEAF_BUILD)/sram_ecp5/trace.txt

# $(1) view, $(2) ratio, $(3) sources
define leaf_clock
	$(call leaf_build,clock_$(1)_$(2),clock_tb,-GRATIO=$(2) $(3) tb/leaf/clock_tb.sv)
	$(call leaf_run,clock_$(1)_$(2),clock_tb,)
endef

leaf-test-clock:
	$(call leaf_clock,behavioral,1,$(LEAF_BEHAVIORAL))
	$(call leaf_clock,ecp5,1,$(LEAF_ECP5) $(LEAF_ECP5_SIM))
	$(call leaf_clock,behavioral,3,$(LEAF_BEHAVIORAL))
	$(call leaf_clock,ecp5,3,$(LEAF_ECP5) $(LEAF_ECP5_SIM))
	$(call leaf_clock,behavioral,4,$(LEAF_BEHAVIORAL))
	$(call leaf_clock,ecp5,4,$(LEAF_ECP5) $(LEAF_ECP5_SIM))

# ----------------------------------------------------------------------------
# Out-of-context timing at 67 MHz
# ----------------------------------------------------------------------------
LEAF_OOC_MHZ    := 67
LEAF_OOC_MARGIN := 0.10
LEAF_OOC_SEED   := 1
LEAF_PNR        := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --freq $(LEAF_OOC_MHZ) --seed $(LEAF_OOC_SEED)

leaf-ooc:
	mkdir -p $(LEAF_BUILD)/ooc
	timeout 1200 yosys -q -l $(LEAF_BUILD)/ooc/two_choice_synth.log \
	  -p "read_slang rtl/engine/two_choice.sv tb/leaf/ooc_two_choice.sv --top ooc_two_choice" \
	  -p "synth_ecp5 -nowidelut -top ooc_two_choice -json $(LEAF_BUILD)/ooc/two_choice.json"
	timeout 1200 yosys -q -l $(LEAF_BUILD)/ooc/sram_synth.log \
	  -p "read_slang rtl/wrappers/ecp5/ecp5_primitives.sv rtl/wrappers/ecp5/sram_1r1w.sv tb/leaf/ooc_sram.sv --top ooc_sram" \
	  -p "synth_ecp5 -nowidelut -top ooc_sram -json $(LEAF_BUILD)/ooc/sram.json"
	rm -f $(LEAF_BUILD)/ooc/*_report.json
	timeout 2400 $(LEAF_PNR) --json $(LEAF_BUILD)/ooc/two_choice.json --report $(LEAF_BUILD)/ooc/two_choice_report.json \
	  -l $(LEAF_BUILD)/ooc/two_choice_pnr.log > /dev/null 2>&1 & two_choice=$$!; \
	timeout 2400 $(LEAF_PNR) --json $(LEAF_BUILD)/ooc/sram.json --report $(LEAF_BUILD)/ooc/sram_report.json \
	  -l $(LEAF_BUILD)/ooc/sram_pnr.log > /dev/null 2>&1 & sram=$$!; \
	wait $$two_choice; two_choice_status=$$?; wait $$sram; sram_status=$$?; \
	grep -h "Max frequency" $(LEAF_BUILD)/ooc/two_choice_pnr.log $(LEAF_BUILD)/ooc/sram_pnr.log; \
	python3 tb/leaf/ooc_summary.py --target $(LEAF_OOC_MHZ) --margin $(LEAF_OOC_MARGIN) \
	  two_choice=$(LEAF_BUILD)/ooc/two_choice_report.json:0 sram_1r1w=$(LEAF_BUILD)/ooc/sram_report.json:48 \
	  && test $$two_choice_status -eq 0 && test $$sram_status -eq 0

leaf-clean:
	rm -rf $(LEAF_BUILD)

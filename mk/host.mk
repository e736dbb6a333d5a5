# ============================================================================
# host.mk : host port lint, unit tests and out-of-context synthesis
# ============================================================================

HOST_DIR       := $(BUILD)/host
HOST_SEEDS     ?= 1 2 3 4

HOST_RTL        = rtl/pkg/rpc_pkg.sv \
                  rtl/common/reset_sync.sv \
                  rtl/common/sync_level.sv \
                  rtl/common/reset_bridge.sv \
                  rtl/common/cdc_async_fifo.sv \
                  rtl/common/cdc_handshake.sv \
                  rtl/common/skid_buffer.sv \
                  rtl/host/usb_fifo_port.sv \
                  rtl/host/host_bridge.sv \
                  rtl/host/register_file.sv \
                  rtl/host/engine_link.sv \
                  rtl/shell/counter_bank.sv
HOST_MODULES    = usb_fifo_port host_bridge register_file engine_link counter_bank
HOST_TB         = tb/host/host_port_ooc.sv tb/host/host_port_tb.sv
HOST_VFLAGS     = --binary --timing -j 0 --no-sched-zero-delay --timescale 1ps/1ps -O2 \
                  --top-module host_port_tb
HOST_TB_BIN     = $(HOST_DIR)/sim/obj/host_port_tb

.PHONY: host-lint host-test host-synth host-mutants host-bank-test host-bank-mutants host-regfile-test

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
host-lint:
	@for top in $(HOST_MODULES) host_port_ooc; do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall tb/host/host_lint.vlt $(HOST_RTL) tb/host/host_port_ooc.sv \
	    --top-module $$top || exit 1; \
	done

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------
$(HOST_TB_BIN): $(HOST_RTL) $(HOST_TB)
	@mkdir -p $(HOST_DIR)/sim
	verilator $(HOST_VFLAGS) -Mdir $(HOST_DIR)/sim/obj -o host_port_tb $(HOST_RTL) $(HOST_TB) \
	  > $(HOST_DIR)/sim/build.log 2>&1 || (tail -40 $(HOST_DIR)/sim/build.log; exit 1)

host-test: $(HOST_TB_BIN) host-regfile-test
	@for seed in $(HOST_SEEDS); do \
	  timeout 600 $(HOST_TB_BIN) +seed=$$seed > $(HOST_DIR)/sim/seed_$$seed.log 2>&1; \
	  status=$$?; \
	  grep -v '^- ' $(HOST_DIR)/sim/seed_$$seed.log | tail -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^host_port_tb: PASS' $(HOST_DIR)/sim/seed_$$seed.log; then \
	    echo "host-test: seed $$seed FAILED (exit $$status)"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Register file requests in consecutive cycles
# ----------------------------------------------------------------------------
HOST_REGFILE_RTL   = rtl/pkg/rpc_pkg.sv rtl/host/register_file.sv
HOST_REGFILE_TB    = tb/host/register_file_tb.sv
HOST_REGFILE_FLAGS = --binary --timing -j 0 --timescale 1ps/1ps -O2 --top-module register_file_tb
HOST_REGFILE_BIN   = $(HOST_DIR)/regfile/obj/register_file_tb

$(HOST_REGFILE_BIN): $(HOST_REGFILE_RTL) $(HOST_REGFILE_TB)
	@mkdir -p $(HOST_DIR)/regfile
	verilator $(HOST_REGFILE_FLAGS) -Mdir $(HOST_DIR)/regfile/obj -o register_file_tb \
	  $(HOST_REGFILE_RTL) $(HOST_REGFILE_TB) \
	  > $(HOST_DIR)/regfile/build.log 2>&1 || (tail -40 $(HOST_DIR)/regfile/build.log; exit 1)

host-regfile-test: $(HOST_REGFILE_BIN)
	@timeout 60 $(HOST_REGFILE_BIN) > $(HOST_DIR)/regfile/run.log 2>&1; status=$$?; \
	  grep -v '^- ' $(HOST_DIR)/regfile/run.log | tail -8; \
	  if [ $$status -ne 0 ] || ! grep -q '^register_file_tb: PASS' $(HOST_DIR)/regfile/run.log; then \
	    echo "host-regfile-test: FAILED (exit $$status)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Counter bank at full event rates
# ----------------------------------------------------------------------------
HOST_BANK_RTL   = rtl/pkg/rpc_pkg.sv rtl/shell/counter_bank.sv
HOST_BANK_TB    = tb/host/counter_bank_tb.sv
HOST_BANK_FLAGS = --binary --timing -j 0 --timescale 1ps/1ps -O2 --top-module counter_bank_tb
HOST_BANK_BIN   = $(HOST_DIR)/bank/obj/counter_bank_tb

$(HOST_BANK_BIN): $(HOST_BANK_RTL) $(HOST_BANK_TB)
	@mkdir -p $(HOST_DIR)/bank
	verilator $(HOST_BANK_FLAGS) -Mdir $(HOST_DIR)/bank/obj -o counter_bank_tb $(HOST_BANK_RTL) $(HOST_BANK_TB) \
	  > $(HOST_DIR)/bank/build.log 2>&1 || (tail -40 $(HOST_DIR)/bank/build.log; exit 1)

host-bank-test: $(HOST_BANK_BIN)
	@for seed in $(HOST_SEEDS); do \
	  timeout 600 $(HOST_BANK_BIN) +seed=$$seed > $(HOST_DIR)/bank/seed_$$seed.log 2>&1; \
	  status=$$?; \
	  grep -v '^- ' $(HOST_DIR)/bank/seed_$$seed.log | tail -8; \
	  if [ $$status -ne 0 ] || ! grep -q '^counter_bank_tb: PASS' $(HOST_DIR)/bank/seed_$$seed.log; then \
	    echo "host-bank-test: seed $$seed FAILED (exit $$status)"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
host-mutants:
	python3 tb/host/host_mutants.py --table tb/host/host_mutants.txt --build $(HOST_DIR)/mutants \
	  --rtl $(HOST_RTL) --tb $(HOST_TB) --flags "$(HOST_VFLAGS)"

host-bank-mutants:
	python3 tb/host/host_mutants.py --table tb/host/counter_bank_mutants.txt --build $(HOST_DIR)/bank_mutants \
	  --rtl $(HOST_BANK_RTL) --tb $(HOST_BANK_TB) --flags "$(HOST_BANK_FLAGS)" --top counter_bank_tb

# ----------------------------------------------------------------------------
# Out-of-context synthesis, place and route
# ----------------------------------------------------------------------------
HOST_SYNTH_DIR := $(HOST_DIR)/synth

host-synth:
	@mkdir -p $(HOST_SYNTH_DIR)
	timeout 1200 yosys -q -l $(HOST_SYNTH_DIR)/yosys.log \
	  -p "read_slang $(HOST_RTL) tb/host/host_port_ooc.sv --top host_port_ooc" \
	  -p "synth_ecp5 -nowidelut -top host_port_ooc -json $(HOST_SYNTH_DIR)/host_port.json" \
	  -p "tee -o $(HOST_SYNTH_DIR)/stat.txt stat"
	@for top in $(HOST_MODULES); do \
	  timeout 1200 yosys -q -l $(HOST_SYNTH_DIR)/yosys_$$top.log \
	    -p "read_slang $(HOST_RTL) --top $$top" \
	    -p "synth_ecp5 -nowidelut -top $$top" \
	    -p "tee -o $(HOST_SYNTH_DIR)/stat_$$top.txt stat" || exit 1; \
	done
	timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 \
	  --json $(HOST_SYNTH_DIR)/host_port.json \
	  --pre-pack tb/host/host_port_ooc_clocks.py \
	  --report $(HOST_SYNTH_DIR)/report.json \
	  -l $(HOST_SYNTH_DIR)/nextpnr.log > /dev/null 2>&1 || (tail -20 $(HOST_SYNTH_DIR)/nextpnr.log; exit 1)
	python3 tb/host/host_synth_report.py --stat $(HOST_SYNTH_DIR)/stat.txt \
	  $(foreach top,$(HOST_MODULES),--module $(top)=$(HOST_SYNTH_DIR)/stat_$(top).txt) \
	  --nextpnr $(HOST_SYNTH_DIR)/nextpnr.log | tee $(HOST_SYNTH_DIR)/summary.txt; \
	  exit $${PIPESTATUS[0]}

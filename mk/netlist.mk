# ============================================================================
# netlist.mk : smoke test on the synthesized netlist
# ============================================================================

NETLIST_DIR     := $(BUILD)/netlist
YOSYS_DATDIR    := $(shell yosys-config --datdir 2>/dev/null)
# Yosys gives behavioural models of the logic cells only, and a black box for
# DP16KD, so the block RAMs, PLL, clock gate and I/O cells take this
# project's own models.
NETLIST_CELLS    = $(addprefix $(YOSYS_DATDIR)/,lattice/common_sim.vh lattice/ccu2c_sim.vh simcells.v)
NETLIST_MODELS   = $(addprefix tb/models/ecp5_sim/,DP16KD.sv EHXPLLL.sv IDDRX1F.sv ODDRX1F.sv DELAYG.sv \
                     DCCA.sv netlist_pad.sv)
NETLIST_VFLAGS   = --binary --timing -j 3 -O1 --top-module top_smoke_tb -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY -Wno-REALCVT -Wno-TIMESCALEMOD -Wno-IMPLICITSTATIC -Wno-INITIALDLY \
                   -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-COMBDLY -I$(YOSYS_DATDIR)/lattice \
                   -I$(NETLIST_DIR) +define+NETLIST_NAMES \
                   --timescale 1ps/1ps -CFLAGS -O1

.PHONY: netlist-smoke netlist-verilog

# ----------------------------------------------------------------------------
# Verilog of the synth-top netlist
# ----------------------------------------------------------------------------
# The pad cells are renamed to their own model, which Verilator accepts. The
# smoke test forces the soft reset requests, and on the netlist each of them
# is carried by whichever of its names Yosys keeps, so that name is looked up.
netlist-verilog: synth-top
	@for file in $(NETLIST_CELLS); do \
	  test -f $$file || { echo "netlist-verilog: $$file not found"; exit 1; }; done
	@mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $(FLOW_DIR)/top.json; \
	    chtype -map TRELLIS_IO netlist_pad; opt_clean; write_verilog -noattr $(NETLIST_DIR)/rpc_switch_top.v"
	@for name in soft_reset_sys soft_reset_engine soft_reset_rx; do \
	  net=$$(sed -n "s/^  assign $$name = \(.*\) ;$$/\1/p" $(NETLIST_DIR)/rpc_switch_top.v | head -1); \
	  if [ -z "$$net" ]; then grep -q " $$name;$$" $(NETLIST_DIR)/rpc_switch_top.v || \
	    { echo "netlist-verilog: no net $$name in the netlist"; exit 1; }; net=$$name; fi; \
	  printf '`define %s dut.%s \n' $$(echo $$name | tr a-z A-Z) "$$net"; \
	done > $(NETLIST_DIR)/netlist_names.svh
	cat $(NETLIST_DIR)/netlist_names.svh

# ----------------------------------------------------------------------------
# Device smoke test on the netlist, with the ECP5 cell models of Yosys
# ----------------------------------------------------------------------------
netlist-smoke: netlist-verilog
	verilator $(NETLIST_VFLAGS) -Mdir $(NETLIST_DIR)/obj -o sim \
	    $(NETLIST_DIR)/rpc_switch_top.v $(NETLIST_CELLS) $(NETLIST_MODELS) tb/common/top_smoke_tb.sv \
	    > $(NETLIST_DIR)/build.log 2>&1 || { tail -30 $(NETLIST_DIR)/build.log; exit 1; }
	timeout 3600 $(NETLIST_DIR)/obj/sim > $(NETLIST_DIR)/sim.log 2>&1; code=$$?; \
	    grep -v '^-' $(NETLIST_DIR)/sim.log | grep -v 'sent a frame' | tail -12; \
	    [ $$code -eq 0 ] && grep -q '^PASS$$' $(NETLIST_DIR)/sim.log

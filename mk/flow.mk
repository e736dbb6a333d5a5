# ============================================================================
# flow.mk : synthesis, pack, place and route of the whole device
# ============================================================================

FLOW_DIR    := $(BUILD)/flow
DEVICE_ARGS := --85k --package CABGA756 --speed 8
LPF         := constraints/rpc_switch.lpf
SEED        := 1
SEEDS_EXTRA := 2 3 4

RTL_SYNTH = rtl/pkg/rpc_pkg.sv \
            $(sort $(wildcard rtl/common/*.sv)) \
            $(filter-out %/ecp5_primitives.sv,$(sort $(wildcard rtl/wrappers/ecp5/*.sv))) \
            $(sort $(wildcard rtl/engine/*.sv)) \
            $(sort $(wildcard rtl/host/*.sv)) \
            $(sort $(wildcard rtl/shell/*.sv)) \
            $(sort $(wildcard rtl/trace/*.sv)) \
            flow/ecp5_cells.sv

.PHONY: synth-top pack-top pnr-top pnr-seeds place-top place-floorplan

# ----------------------------------------------------------------------------
# Synthesis and pack
# ----------------------------------------------------------------------------
synth-top:
	@mkdir -p $(FLOW_DIR)
	TOP=rpc_switch_top RTL_FILES="$(RTL_SYNTH)" \
	OUT_JSON=$(FLOW_DIR)/top.json OUT_STAT=$(FLOW_DIR)/top_stat.txt \
	python3 scripts/stage.py $(FLOW_DIR)/top.json.stamp $(RTL_SYNTH) flow/synth.tcl -- \
	    yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl

pack-top: synth-top
	python3 scripts/stage.py $(FLOW_DIR)/pack.stamp $(FLOW_DIR)/top.json $(LPF) -- \
	    nextpnr-ecp5 $(DEVICE_ARGS) --json $(FLOW_DIR)/top.json --lpf $(LPF) \
	        --pack-only --log $(FLOW_DIR)/pack.log
	python3 scripts/pack_check.py $(FLOW_DIR)/pack.log
	python3 scripts/lane_check.py $(FLOW_DIR)/top.json $(LANE_CHECK_ARGS)
	$(call usb_pad_checks,$(FLOW_DIR)/top.json)
	python3 scripts/reset_copy_check.py $(FLOW_DIR)/top.json rtl/shell/clock_reset.sv \
	    $(RESET_COPY_COUNTS) \
	    --sole sys_branch_q --sole hard_local_q --sole sdram_local_q

# ----------------------------------------------------------------------------
# Lane check seen to fail on cfg bus stage copies merged or missing
# ----------------------------------------------------------------------------
# switch_core is synthesized with the keep attributes of the stage blanked,
# so the lines stay where the check looks for them, and the whole-device
# netlist is copied without the flops of the mdio_master stage.
LANE_CHECK_ARGS = rtl/shell/egress_reader.sv --cfg-stage rtl/shell/switch_core.sv rtl/shell/pause_control.sv \
                  rtl/shell/worker_table.sv rtl/shell/mdio_master.sv
LANE_MISSING    = $(FLOW_DIR)/lane_missing
LANE_STAGE_CORE = switch_core pause_control worker_table
LANE_NOKEEP_RTL = $(foreach file,$(PP_RTL),$(if $(filter $(basename $(notdir $(file))),$(LANE_STAGE_CORE)),\
                    $(LANE_MISSING)/$(notdir $(file)),$(file)))

.PHONY: lane-check-selfcheck
lane-check-selfcheck:
	@mkdir -p $(LANE_MISSING)
	for block in $(LANE_STAGE_CORE); do \
	  sed 's/^  (\* keep \*)$$//' rtl/shell/$$block.sv > $(LANE_MISSING)/$$block.sv; \
	  ! cmp -s rtl/shell/$$block.sv $(LANE_MISSING)/$$block.sv || exit 1; done
	$(PP_YOSYS) -q -l $(LANE_MISSING)/nokeep.log -p "read_slang $(LANE_NOKEEP_RTL); \
	  synth_ecp5 -nowidelut -top switch_core -json $(LANE_MISSING)/nokeep.json"
	! python3 scripts/lane_check.py $(LANE_MISSING)/nokeep.json rtl/shell/egress_reader.sv \
	    --cfg-stage $(addprefix rtl/shell/,$(addsuffix .sv,$(LANE_STAGE_CORE))) > $(LANE_MISSING)/nokeep.txt
	grep 'stage copy merged or lost' $(LANE_MISSING)/nokeep.txt
	line=$$(grep -n -A1 '^  (\* keep \*)$$' rtl/shell/mdio_master.sv | grep -m2 'always_ff' | tail -1 | cut -d- -f1); \
	[ -n "$$line" ] || { echo "lane-check-selfcheck: no cfg bus stage block in mdio_master.sv"; exit 1; }; \
	yosys -q -l $(LANE_MISSING)/yosys.log -p "read_json $(FLOW_DIR)/top.json; \
	  delete t:TRELLIS_FF a:src=*mdio_master.sv:$$line.* %i; write_json $(LANE_MISSING)/top.json"
	python3 scripts/lane_check.py $(FLOW_DIR)/top.json $(LANE_CHECK_ARGS) > $(LANE_MISSING)/whole.txt || \
	  { cat $(LANE_MISSING)/whole.txt; echo "lane-check-selfcheck: the check fails on the netlist itself"; exit 1; }
	! python3 scripts/lane_check.py $(LANE_MISSING)/top.json $(LANE_CHECK_ARGS) > $(LANE_MISSING)/missing.txt
	grep 'mdio_master.sv.*stage copy merged or lost' $(LANE_MISSING)/missing.txt
	@echo "lane-check-selfcheck: merged copies and the netlist without the mdio_master copy fail"

# ----------------------------------------------------------------------------
# Reset copy check seen to fail: the copies without their keep attribute
# ----------------------------------------------------------------------------
# The counts are those of rpc_switch_top. clock_reset is synthesized alone
# here, where its root is also an output, so the sole-root rule is left out.
# The copies of the base reset are the units' 3, one for clock_reset itself
# and two side copies, each of which clears the copies of its clock monitors.
SYS_RESET_ROOTS      := 3
SYS_RESET_COPIES     := 31
HARD_UNIT_COPIES     := 3
HARD_RESET_COPIES    := 6
MONITOR_RESET_COPIES := 9
SDRAM_RESET_COPIES   := 2
RESET_COPY_COUNTS     = sys_root_q=$(SYS_RESET_ROOTS) sys_branch_q=$(SYS_RESET_COPIES):$(SYS_RESET_ROOTS) \
                        sys_local_q=$(SYS_RESET_COPIES):$(SYS_RESET_COPIES) hard_local_q=$(HARD_RESET_COPIES) \
                        copy_q=$(MONITOR_RESET_COPIES):2 sdram_local_q=$(SDRAM_RESET_COPIES)
RESET_COPY_DIR       := $(FLOW_DIR)/reset_copy
RESET_COPY_RTL        = rtl/common/reset_sync.sv rtl/common/sync_level.sv flow/ecp5_cells.sv
# The root of each copy is the map of rpc_pkg (sys_copy_roots) that
# rpc_switch_top passes to clock_reset, read off the netlist of a module that
# only drives it on a port
RESET_COPY_ROOTS      = $(RESET_COPY_DIR)/roots.txt
RESET_COPY_SYNTH      = read_slang -D SYNTHESIS --top clock_reset -G SYS_COPIES=$(SYS_RESET_COPIES) \
                        -G HARD_COPIES=$(HARD_UNIT_COPIES) -G SYS_COPY_ROOTS=$$(cat $(RESET_COPY_ROOTS)) $(RESET_COPY_RTL)

.PHONY: reset-copy-selfcheck
reset-copy-selfcheck:
	@mkdir -p $(RESET_COPY_DIR)
	yosys -q -l $(RESET_COPY_DIR)/roots.log -p "read_slang --top reset_copy_roots rtl/pkg/rpc_pkg.sv \
	  flow/reset_copy_roots.sv; proc; opt; write_json $(RESET_COPY_DIR)/roots.json"
	python3 scripts/port_constant.py $(RESET_COPY_DIR)/roots.json reset_copy_roots roots \
	  $$(( 2 * $(SYS_RESET_COPIES) )) > $(RESET_COPY_ROOTS)
	sed '/^    (\* keep \*)$$/d' rtl/shell/clock_reset.sv > $(RESET_COPY_DIR)/clock_reset.sv
	! cmp -s rtl/shell/clock_reset.sv $(RESET_COPY_DIR)/clock_reset.sv
	yosys -q -l $(RESET_COPY_DIR)/keep.log -p "$(RESET_COPY_SYNTH) rtl/shell/clock_reset.sv; \
	  synth_ecp5 -nowidelut -top clock_reset -json $(RESET_COPY_DIR)/keep.json"
	python3 scripts/reset_copy_check.py $(RESET_COPY_DIR)/keep.json rtl/shell/clock_reset.sv \
	    $(RESET_COPY_COUNTS)
	yosys -q -l $(RESET_COPY_DIR)/nokeep.log -p "$(RESET_COPY_SYNTH) $(RESET_COPY_DIR)/clock_reset.sv; \
	  synth_ecp5 -nowidelut -top clock_reset -json $(RESET_COPY_DIR)/nokeep.json"
	! python3 scripts/reset_copy_check.py $(RESET_COPY_DIR)/nokeep.json $(RESET_COPY_DIR)/clock_reset.sv \
	    $(RESET_COPY_COUNTS)
	@echo "reset-copy-selfcheck: merged reset copies caught"

# ----------------------------------------------------------------------------
# USB output registers, and the check seen to fail on a pad that bypasses them
# ----------------------------------------------------------------------------
# Every USB data output and enable, RD#, WR# and OE# must leave an output
# register of its I/O cell (I/O budget, section 5). The port and its pads are
# synthesized alone, once as written and once from each bad copy of usb_io.sv:
# the data outputs from flops in the fabric, the data pads' I inputs and then
# their T inputs taken from the port's next values instead of the registers.
USB_PAD_REGEX    := 'u_usb_io\.g_pad\[\d\]\.u_pad'
USB_STROBE_REGEX := 'usb_(rd|wr|oe)_n'
usb_pad_checks    = python3 scripts/pad_flop_check.py $(1) $(USB_PAD_REGEX) I 8 && \
                    python3 scripts/pad_flop_check.py $(1) $(USB_PAD_REGEX) T 8 && \
                    python3 scripts/pad_flop_check.py $(1) $(USB_STROBE_REGEX) port 3
PAD_FLOP_DIR     := $(FLOW_DIR)/pad_flop
PAD_FLOP_RTL      = rtl/pkg/rpc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_level.sv rtl/common/reset_bridge.sv \
                    rtl/common/cdc_async_fifo.sv rtl/common/skid_buffer.sv rtl/host/usb_fifo_port.sv \
                    tests/cases/usb_pads_top.sv tests/cases/fabric_register.sv flow/ecp5_cells.sv
PAD_FLOP_CASES    = 'fabric:s/OFS1P3DX/fabric_register/' 'data:s/\.I(out_q\[i\])/.I(data_out[i])/' 'enable:s/\.T(off_q\[i\])/.T(data_off[i])/'
pad_flop_synth    = yosys -q -l $(PAD_FLOP_DIR)/$(1).log -p "read_slang -D SYNTHESIS --top usb_pads_top \
                      $(PAD_FLOP_RTL) $(2); synth_ecp5 -nowidelut -top usb_pads_top -json $(PAD_FLOP_DIR)/$(1).json"

.PHONY: pad-flop-selfcheck
pad-flop-selfcheck:
	@mkdir -p $(PAD_FLOP_DIR)
	$(call pad_flop_synth,as_written,rtl/shell/usb_io.sv)
	$(call usb_pad_checks,$(PAD_FLOP_DIR)/as_written.json)
	@status=0; for entry in $(PAD_FLOP_CASES); do case=$${entry%%:*}; edit=$${entry#*:}; \
	  sed "$$edit" rtl/shell/usb_io.sv > $(PAD_FLOP_DIR)/usb_io_$$case.sv; \
	  if cmp -s rtl/shell/usb_io.sv $(PAD_FLOP_DIR)/usb_io_$$case.sv; then \
	    echo "pad-flop-selfcheck: $$case changed nothing"; status=1; continue; fi; \
	  $(call pad_flop_synth,$$case,$(PAD_FLOP_DIR)/usb_io_$$case.sv) || { status=1; continue; }; \
	  if ( $(call usb_pad_checks,$(PAD_FLOP_DIR)/$$case.json) ) > $(PAD_FLOP_DIR)/$$case.txt; then \
	    echo "pad-flop-selfcheck: $$case passed"; status=1; \
	  elif grep -q 'pad_flop_check: FAIL' $(PAD_FLOP_DIR)/$$case.txt; then \
	    echo "pad-flop-selfcheck: $$case failed as it must: $$(grep -m1 'not an output register\|not by a flop' $(PAD_FLOP_DIR)/$$case.txt)"; \
	  else echo "pad-flop-selfcheck: $$case failed for another reason"; status=1; fi; done; exit $$status

# ----------------------------------------------------------------------------
# Foreign asynchronous resets taken as data
# ----------------------------------------------------------------------------
# The check reads a gate netlist of its own, because synth-top keeps the
# names of only half its flops and few of the control flops it reports.
RESET_USE_DIR        := $(BUILD)/reset_use
RESET_USE_EXEMPTIONS := scripts/reset_use_exemptions.txt
RESET_USE_CHECK       = python3 scripts/reset_use_check.py
reset_use_netlist     = yosys -q -l $(RESET_USE_DIR)/$(3).log -p "read_slang -D SYNTHESIS --top $(1) $(2); \
                          hierarchy -check -top $(1); proc; flatten; opt_clean; memory -nomap; opt_clean; \
                          $(if $(4),,techmap; opt_clean;) write_json $(RESET_USE_DIR)/$(3).json"

.PHONY: reset-use-check reset-use-selfcheck
reset-use-check:
	@mkdir -p $(RESET_USE_DIR)
	python3 scripts/stage.py $(RESET_USE_DIR)/top.json.stamp $(RTL_SYNTH) -- \
	    $(call reset_use_netlist,rpc_switch_top,$(RTL_SYNTH),top)
	$(RESET_USE_CHECK) $(RESET_USE_DIR)/top.json $(RESET_USE_EXEMPTIONS) > $(RESET_USE_DIR)/top.txt; \
	  status=$$?; cat $(RESET_USE_DIR)/top.txt; exit $$status

# A flag on a soft reset counted on the hard reset of the same clock. The
# planted copies take the flag without the synchronizer, and then hold the
# request in the counter's own clock, which the clock rule accepts.
RESET_USE_SELF = $(RESET_USE_DIR)/self
RESET_USE_LIBS = rtl/common/reset_sync.sv rtl/common/sync_level.sv
RESET_USE_CASE = tests/cases/reset_use_top.sv
reset_use_fails = { ! $(RESET_USE_CHECK) $(1) > $(RESET_USE_SELF)/$(3).out 2>&1; } && \
                  grep -q '$(2)' $(RESET_USE_SELF)/$(3).out && echo "reset-use-selfcheck: $(3) fails: $(2)" || \
                  { cat $(RESET_USE_SELF)/$(3).out; echo "reset-use-selfcheck: $(3) did not fail with $(2)"; exit 1; }

reset-use-selfcheck:
	@mkdir -p $(RESET_USE_SELF)
	sed 's/else if (valid_at_hard)/else if (valid_q)      /' $(RESET_USE_CASE) > $(RESET_USE_SELF)/direct.sv
	sed 's/posedge clk_request/posedge clk_sink/' $(RESET_USE_SELF)/direct.sv > $(RESET_USE_SELF)/own_clock.sv
	! cmp -s $(RESET_USE_CASE) $(RESET_USE_SELF)/direct.sv
	! cmp -s $(RESET_USE_SELF)/direct.sv $(RESET_USE_SELF)/own_clock.sv
	$(call reset_use_netlist,reset_use_top,$(RESET_USE_LIBS) $(RESET_USE_CASE),self/good)
	$(call reset_use_netlist,reset_use_top,$(RESET_USE_LIBS) $(RESET_USE_SELF)/direct.sv,self/direct)
	$(call reset_use_netlist,reset_use_top,$(RESET_USE_LIBS) $(RESET_USE_SELF)/own_clock.sv,self/own_clock)
	$(call reset_use_netlist,reset_use_top,$(RESET_USE_LIBS) $(RESET_USE_CASE),self/words,words)
	printf 'count_q | valid_q | hold_q\n' > $(RESET_USE_SELF)/bad_row.txt
	$(RESET_USE_CHECK) $(RESET_USE_SELF)/good.json $(RESET_USE_EXEMPTIONS)
	$(RESET_USE_CHECK) $(RESET_USE_SELF)/own_clock.json $(RESET_USE_EXEMPTIONS) --accepted | tee $(RESET_USE_SELF)/own_clock.txt
	grep -q 'ACCEPTED (own clock) count_q takes valid_q, root hold_q' $(RESET_USE_SELF)/own_clock.txt
	$(RESET_USE_CHECK) $(RESET_USE_SELF)/direct.json tests/cases/reset_use_exemption.txt
	@$(call reset_use_fails,$(RESET_USE_SELF)/direct.json $(RESET_USE_EXEMPTIONS),USE count_q .* takes valid_q.* root hold_q,direct)
	@$(call reset_use_fails,$(RESET_USE_SELF)/good.json tests/cases/reset_use_exemption.txt,exemption matches no use,stale)
	@$(call reset_use_fails,$(RESET_USE_SELF)/good.json $(RESET_USE_SELF)/bad_row.txt,unparsed line,unparsed)
	@$(call reset_use_fails,$(RESET_USE_SELF)/words.json $(RESET_USE_EXEMPTIONS),unknown cell types,words)
	@$(call reset_use_fails,$(RESET_USE_SELF)/missing.json $(RESET_USE_EXEMPTIONS),cannot read,missing)

# ----------------------------------------------------------------------------
# Place and route, one seed (PNR_SEED) into its own folder
# ----------------------------------------------------------------------------
# Router2 brings this design down to a few hundred overused wires and then
# diverges with every congestion weighting tried, so router1 is the default.
PNR_SEED  ?= $(SEED)
ROUTER    ?= router1

# A seed whose router stalls is stopped, so that the others are still judged;
# release-check then fails it as not reported. In a release run place and
# route shares the host with the simulations: in the release run of commit
# a9aa549 router1 took 3,555 to 4,191 s on the seeds that finished, and seed
# 1 was stopped at 5,400 s with its unrouted arcs still falling (106,932 at
# 3,461 s, 71,751 at 4,627 s), so the limit was two hours. On the netlist of
# commit 4c032aa seed 1 routed in 6,540 s of wall time with little beside
# it (router1 6,038 s), and in release run 17, beside the simulations and
# other runs, it was stopped at two hours with 10,274 arcs left, so the
# limit is three hours.
PNR_TIMEOUT ?= 10800
PNR_DIR    = $(FLOW_DIR)/seed$(PNR_SEED)$(PNR_TAG)
PNR_INPUT  = $(DEVICE_ARGS) --json $(FLOW_DIR)/top.json --lpf $(LPF) \
             --placer static --seed $(PNR_SEED)
# flow/reset_copy_place.py moves each reset copy flop beside the inverter LUT
# that synthesis puts between it and the LSR inputs it clears
PNR_PRE_ROUTE = flow/reset_copy_place.py
PNR_ARGS   = $(PNR_INPUT) --router $(ROUTER) --pre-route $(PNR_PRE_ROUTE) \
             --report $(PNR_DIR)/report.json --detailed-timing-report \
             --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/top.config

.PHONY: netlist-present
netlist-present:
	@test -f $(FLOW_DIR)/top.json || { echo "run make synth-top first"; exit 1; }

pnr-top: netlist-present
	@mkdir -p $(PNR_DIR)
	echo "nextpnr-ecp5 $(PNR_ARGS)" > $(PNR_DIR)/command.txt
	python3 scripts/stage.py $(PNR_DIR)/pnr.stamp $(FLOW_DIR)/top.json $(LPF) $(PNR_PRE_ROUTE) -- \
	    env RESET_COPY_PLACE_LOG=$(PNR_DIR)/reset_copy_place.txt \
	    timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_ARGS) --log $(PNR_DIR)/pnr.log

# Every seed runs to its end even when another fails, so all are reported
pnr-seeds: synth-top
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEED) $(SEEDS_EXTRA))

pnr-seed-%:
	$(MAKE) pnr-top PNR_SEED=$*

# ----------------------------------------------------------------------------
# Placement only, for the placement picture and the placer's estimate
# ----------------------------------------------------------------------------
PLACE_DIR = $(FLOW_DIR)/place$(PNR_SEED)

place-top: netlist-present
	@mkdir -p $(PLACE_DIR)
	nextpnr-ecp5 $(PNR_INPUT) --no-route \
	    --write $(PLACE_DIR)/placed.json --log $(PLACE_DIR)/place.log
	python3 scripts/placement_png.py $(PLACE_DIR)/placed.json $(PLACE_DIR)/placement.png

# ----------------------------------------------------------------------------
# Placement with the port slice regions of flow/floorplan.py
# ----------------------------------------------------------------------------
# The static placer ignores regions until legalization, so this placement
# uses the analytical placer, which honours them.
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan$(PNR_SEED)

place-floorplan: netlist-present
	@mkdir -p $(FLOORPLAN_DIR)
	nextpnr-ecp5 $(DEVICE_ARGS) --json $(FLOW_DIR)/top.json --lpf $(LPF) \
	    --placer heap --seed $(PNR_SEED) --no-route --pre-place flow/floorplan.py \
	    --write $(FLOORPLAN_DIR)/placed.json --log $(FLOORPLAN_DIR)/place.log \
	    > $(FLOORPLAN_DIR)/stdout.log 2>&1 || { grep -m1 ERROR $(FLOORPLAN_DIR)/place.log; exit 1; }
	python3 scripts/placement_png.py $(FLOORPLAN_DIR)/placed.json $(FLOORPLAN_DIR)/placement.png

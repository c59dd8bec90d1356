# OWN CHECKS THROUGH BOTH LEVELS
# Every input is a variable, so that an earlier stage can be checked too.
CHECKS ?= build/checks
STA := sta -no_init -no_splash -exit
FINAL_TOP_NETLIST ?= $(TOP)/6_final.v
FINAL_TOP_SPEF ?= $(TOP)/6_final.spef
FINAL_TOP_ODB ?= $(TOP)/6_final.odb
FINAL_SLICE_NETLIST ?= $(SLICE)/6_final.v
FINAL_SLICE_SPEF ?= $(SLICE)/6_final.spef
SLICE_SIGNOFF_REPORT ?= build/signoff/bht_slice/report.json
TOP_SIGNOFF_POWER ?= build/signoff/bht_top/power/instances.tsv
SIGNOFF_JOBS ?= 8

FLAT_INPUTS = TOP_NETLIST=$(FINAL_TOP_NETLIST) SLICE_NETLIST=$(FINAL_SLICE_NETLIST) \
	TOP_SPEF=$(FINAL_TOP_SPEF) SLICE_SPEF=$(FINAL_SLICE_SPEF)
IR_INPUTS = TOP_ODB=$(FINAL_TOP_ODB) TOP_SPEF=$(FINAL_TOP_SPEF)
IR_LINES = '^(PASS|FAIL|slice load|top load|analysed load|[0-9]+ passed)'

.PHONY: flat-timing clock-insertion ir-scaled flat-timing-bad clock-insertion-bad ir-scaled-bad \
	chain-balance slvt-share-top scan-wiring-top four-state-sim power-up-sim power-up-sim-bad \
	throughput-entries signoff-slice-build signoff-slice-run signoff-top-run signoff

# Flat timing runs in OpenSTA, one mode and corner a session, three at once.
flat-timing:
	@mkdir -p $(CHECKS)
	$(FLAT_INPUTS) PART=timing OUT=$(CHECKS)/flat_timing $(STA) scripts/flat_timing.tcl \
		| tee $(CHECKS)/flat_timing.txt

clock-insertion:
	@mkdir -p $(CHECKS)
	$(FLAT_INPUTS) PART=clocks OUT=$(CHECKS)/clock_insertion $(STA) scripts/flat_timing.tcl \
		| tee $(CHECKS)/clock_insertion.txt

ir-scaled:
	@mkdir -p $(CHECKS)
	$(IR_INPUTS) SLICE_REPORT=$(SLICE_SIGNOFF_REPORT) TOP_POWER=$(TOP_SIGNOFF_POWER) OUT=$(CHECKS)/ir_scaled \
		$(OPENROAD) scripts/ir_scaled.tcl > $(CHECKS)/ir_scaled.log 2>&1 || status=$$?; \
	grep -E $(IR_LINES) $(CHECKS)/ir_scaled.log; exit $${status:-0}

# FAIL CASES
# Each check must reject its case for the reason named. The flat timing case
# cuts the core clock by 500 ps, so setup must miss by at least 400 ps.
flat-timing-bad:
	@mkdir -p $(CHECKS)
	@! $(FLAT_INPUTS) PART=timing MODES=func CORNERS=SS SDC_func=tests/cases/flat_timing_short_period.sdc \
		OUT=$(CHECKS)/flat_timing_bad $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_bad.txt 2>&1
	@grep "^FAIL" $(CHECKS)/flat_timing_bad.txt
	@awk '$$1 == "FAIL" && $$2 == "setup/func/SS:" && $$4 + 0 <= -400 { found = 1 } END { exit !found }' \
		$(CHECKS)/flat_timing_bad.txt

# The core clock arrives 700 ps late, which breaks the insertion limits of
# clk and of axi_clk, divided from it.
clock-insertion-bad:
	@mkdir -p $(CHECKS)
	@! $(FLAT_INPUTS) PART=clocks CLOCK_CORNERS=TT SDC_func=tests/cases/clock_insertion_late_clock.sdc \
		OUT=$(CHECKS)/clock_insertion_bad $(STA) scripts/flat_timing.tcl > $(CHECKS)/clock_insertion_bad.txt 2>&1
	@grep "^FAIL" $(CHECKS)/clock_insertion_bad.txt
	@grep -q "^FAIL insertion/clk/func/TT: " $(CHECKS)/clock_insertion_bad.txt
	@grep -q "^FAIL insertion/axi_clk/func/TT: " $(CHECKS)/clock_insertion_bad.txt

# A slice report of 100 mW must break the drop limit on both rails. The
# top's own cells are drawn at the default activity here.
ir-scaled-bad:
	@mkdir -p $(CHECKS)
	@! $(IR_INPUTS) TOP_POWER=none SLICE_REPORT=tests/cases/ir_scaled_heavy_slice.json OUT=$(CHECKS)/ir_scaled_bad \
		$(OPENROAD) scripts/ir_scaled.tcl > $(CHECKS)/ir_scaled_bad.log 2>&1
	@grep -E $(IR_LINES) $(CHECKS)/ir_scaled_bad.log
	@grep -q "^slice load: workload 100.00 mW" $(CHECKS)/ir_scaled_bad.log
	@test $$(grep -c "^FAIL ir/V\(DD\|SS\): " $(CHECKS)/ir_scaled_bad.log) -eq 2

# SCAN, CELLS AND SIMULATIONS
chain-balance:
	status=0; \
	python3 scripts/chain_balance.py bht_slice $(SLICE)/scan_chains.txt || status=1; \
	python3 scripts/chain_balance.py bht_top $(TOP)/scan_chains.txt --block $(SLICE)/scan_chains.txt 8 || status=1; \
	exit $$status

slvt-share-top:
	DB=$(FINAL_TOP_ODB) $(OPENROAD) scripts/slvt_share.tcl

scan-wiring-top:
	DB=$(FINAL_TOP_ODB) $(OPENROAD) scripts/scan_wirelength.tcl

four-state-sim:
	scripts/four_state_sim.sh

power-up-sim:
	scripts/power_up_sim.sh

# With a divider that stops in reset, the forced power-up state must leave the
# slave's valids high through the reset and CTRL at the value it powered up with.
power-up-sim-bad:
	@mkdir -p build/power_up
	@! scripts/power_up_sim.sh --patch tests/cases/power_up_divider_stops_in_reset.patch \
		> build/power_up/power_up_sim_bad.log 2>&1
	@grep "^FAIL" build/power_up/power_up_sim_bad.log
	@grep -q "^FAIL forced, stop at 1: .*axi_bvalid .*axi_rvalid not 0 .*CTRL reads 0000001d" \
		build/power_up/power_up_sim_bad.log

throughput-entries:
	scripts/throughput_entries.sh

# SIGNOFF
# Only SIGNOFF PASS counts. The slice runs first, because the top's levels
# check reads the slice's run.
signoff-slice-build: slice-final slice-views

signoff-slice-run:
	@mkdir -p $(CHECKS)
	signoff run signoff/bht_slice.toml -j $(SIGNOFF_JOBS) | tee $(CHECKS)/signoff_bht_slice.txt
	grep '^SIGNOFF ' $(CHECKS)/signoff_bht_slice.txt | tail -1 | grep -q '^SIGNOFF PASS'

signoff-top-run:
	@mkdir -p $(CHECKS)
	signoff run signoff/bht_top.toml -j $(SIGNOFF_JOBS) | tee $(CHECKS)/signoff_bht_top.txt
	grep '^SIGNOFF ' $(CHECKS)/signoff_bht_top.txt | tail -1 | grep -q '^SIGNOFF PASS'

# Both levels are built to GDS and every item runs, whatever failed before
# it, with one line each at the end. It takes hours and stays out of CI.
SIGNOFF_ITEMS := deps signoff-slice-build top-final signoff-slice-run signoff-top-run \
	flat-timing clock-insertion ir-scaled scan-shift-slice scan-shift-top check-slice-final \
	chain-balance slvt-share-top scan-wiring-top check-floorplan check-top-floorplan \
	bist-final four-state-sim power-up-sim throughput-entries

signoff:
	@mkdir -p $(CHECKS)/signoff
	@failed=0; summary=(); \
	for item in $(SIGNOFF_ITEMS); do \
		start=$$SECONDS; \
		echo "running $$item"; \
		if $(MAKE) --no-print-directory $$item > $(CHECKS)/signoff/$$item.log 2>&1; then \
			summary+=("PASS $$item ($$((SECONDS - start)) s)"); \
		else \
			summary+=("FAIL $$item ($$((SECONDS - start)) s), see $(CHECKS)/signoff/$$item.log"); \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	printf '%s\n' "$${summary[@]}"; \
	echo "$$(( $(words $(SIGNOFF_ITEMS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FINAL NETLIST SIMULATIONS
# These read the final files as they stand and never start the flow, so a
# missing file fails the check rather than starting a build.
SIM_DIR ?= build/sim
FINAL_SLICE_NETLIST ?= $(SLICE)/6_final.v
SIM_SLICE_CHAINS ?= $(SLICE)/scan_chains.txt
FINAL_TOP_NETLIST ?= $(TOP)/6_final.v
SIM_TOP_CHAINS ?= $(TOP)/scan_chains.txt
SIM_TOP_SEGMENTS ?= $(TOP)/scan_segments.txt

.PHONY: scan-shift-slice scan-shift-slice-bad scan-shift-top scan-shift-top-bad bist-final bist-final-bad

# SCAN SHIFT
# The slice runs in Icarus, where an open functional input reads X. The top,
# with every chain through all eight slices, runs in Verilator for speed.
scan-shift-slice:
	python3 scripts/scan_shift_sim.py bht_slice $(FINAL_SLICE_NETLIST) $(SIM_SLICE_CHAINS) \
		--work $(SIM_DIR)/scan_slice

scan-shift-top:
	python3 scripts/scan_shift_sim.py bht_top $(FINAL_TOP_NETLIST) $(SIM_TOP_CHAINS) \
		--segments $(SIM_TOP_SEGMENTS) --block $(FINAL_SLICE_NETLIST) $(SIM_SLICE_CHAINS) \
		--simulator verilator --work $(SIM_DIR)/scan_top

# The check must reject slice chains that leave out one flop of chain 3, and
# a top whose chain 4 leaves through an inverter in place of its buffer.
scan-shift-slice-bad:
	@mkdir -p $(SIM_DIR)
	@! python3 scripts/scan_shift_sim.py bht_slice $(FINAL_SLICE_NETLIST) $(SIM_SLICE_CHAINS) \
		--chains-edit tests/cases/scan_shift_dropped_flop.sed --work $(SIM_DIR)/scan_slice_bad \
		> $(SIM_DIR)/scan_slice_bad.log 2>&1
	@grep "^FAIL" $(SIM_DIR)/scan_slice_bad.log
	@test $$(grep -c "^FAIL" $(SIM_DIR)/scan_slice_bad.log) -eq 1
	@grep -q "^FAIL chain 3:" $(SIM_DIR)/scan_slice_bad.log

scan-shift-top-bad:
	@mkdir -p $(SIM_DIR)
	@! python3 scripts/scan_shift_sim.py bht_top $(FINAL_TOP_NETLIST) $(SIM_TOP_CHAINS) \
		--segments $(SIM_TOP_SEGMENTS) --block $(FINAL_SLICE_NETLIST) $(SIM_SLICE_CHAINS) \
		--netlist-edit tests/cases/scan_shift_top_inverted_output.sed \
		--simulator verilator --work $(SIM_DIR)/scan_top_bad > $(SIM_DIR)/scan_top_bad.log 2>&1
	@grep "^FAIL" $(SIM_DIR)/scan_top_bad.log
	@test $$(grep -c "^FAIL" $(SIM_DIR)/scan_top_bad.log) -eq 1
	@grep -q "^FAIL chain 4:" $(SIM_DIR)/scan_top_bad.log

# BIST
# March C- through the TAP on the top's netlist with the slice's under all
# eight slices, once clean and once with one SRAM's read data at fault.
bist-final:
	scripts/bist_final.sh --top $(FINAL_TOP_NETLIST) --slice $(FINAL_SLICE_NETLIST) --work $(SIM_DIR)/bist

# The run must miss the faulty SRAM's flag when the slice's class 2 flag is
# cut from its pin and tied to 0, while the clean run still passes.
bist-final-bad:
	@mkdir -p $(SIM_DIR)
	@! scripts/bist_final.sh --top $(FINAL_TOP_NETLIST) --slice $(FINAL_SLICE_NETLIST) \
		--slice-edit tests/cases/bist_final_fail_flag_tied.sed --work $(SIM_DIR)/bist_bad \
		> $(SIM_DIR)/bist_bad.log 2>&1
	@grep "^FAIL" $(SIM_DIR)/bist_bad.log
	@grep -q "^PASS clean" $(SIM_DIR)/bist_bad.log
	@grep -q "^FAIL fault .*fail flags 00000000, expected 00400000" $(SIM_DIR)/bist_bad.log

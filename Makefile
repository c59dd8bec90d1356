SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit
TRACKER_ENTRIES ?= 28
SYNTH_PERIOD := 1111

.PHONY: all ci slice-synth slice-floorplan slice-place slice-reports slice-image \
	check-floorplan check-floorplan-bad slice-early slice-cts slice-route slice-final \
	slice-views slice-signoff check-slice-final FORCE
all: slice-place

# CONTENT STAMPS
# A stage depends on a stamp that is rewritten only when the content of its
# inputs changes, so make restarts from the first stage whose inputs differ
# rather than from the newest file.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SLICE
SLICE := build/bht_slice
SLICE_RTL := $(sort $(wildcard rtl/*.sv))
SLICE_SETUP := flow/lib/setup.tcl flow/lib/stage.tcl flow/bht_slice/setup.tcl
SLICE_FLOW_SDC := $(addprefix constraints/bht_slice/,clock.sdc spine.sdc far.sdc)
SLICE_SCAN_SDC := $(addprefix constraints/bht_slice/,scan.sdc flow.sdc)
SLICE_MODES := func shift capture bist jtag
SLICE_REPORTS := $(foreach mode,$(SLICE_MODES),$(SLICE)/reports/3_place_$(mode).rpt)
SLICE_FINAL_REPORTS := $(foreach mode,$(SLICE_MODES),$(SLICE)/reports/6_final_$(mode).rpt)

# The top reads the slice's views, written from this database.
SLICE_ODB ?= $(SLICE)/6_final.odb

# Synthesis maps again only when the elaborated design changes, whichever
# RTL file was touched.
$(SLICE)/stamps/elaborate: $(SLICE_RTL) flow/synth.tcl FORCE
	$(call stamp,TRACKER_ENTRIES=$(TRACKER_ENTRIES))

$(SLICE)/1_elaborated.rtlil: $(SLICE)/stamps/elaborate
	@mkdir -p $(SLICE)/logs
	SYNTH_STEP=elaborate SYNTH_TOP=bht_slice SYNTH_OUT=$(SLICE) SYNTH_FILES="$(SLICE_RTL)" \
	SYNTH_PARAMS="TRACKER_ENTRIES $(TRACKER_ENTRIES)" SYNTH_BLACKBOXES="" SYNTH_PERIOD=$(SYNTH_PERIOD) \
	$(YOSYS) -q -l $(SLICE)/logs/1_elaborate.log -c flow/synth.tcl

$(SLICE)/stamps/synth: $(SLICE)/1_elaborated.rtlil flow/synth.tcl FORCE
	$(call stamp)

$(SLICE)/1_synth.v: $(SLICE)/stamps/synth
	@mkdir -p $(SLICE)/logs
	SYNTH_STEP=map SYNTH_TOP=bht_slice SYNTH_OUT=$(SLICE) SYNTH_FILES="" SYNTH_PARAMS="" \
	SYNTH_BLACKBOXES="" SYNTH_PERIOD=$(SYNTH_PERIOD) \
	$(YOSYS) -q -l $(SLICE)/logs/1_synth.log -c flow/synth.tcl
	@mkdir -p $(SLICE)/reports
	awk '/ cells$$/ {print "cells", $$1} /Chip area/ {print "area_um2", $$NF}' $(SLICE)/synth_stat.txt \
		| tee $(SLICE)/reports/1_synth_cells.txt

$(SLICE)/stamps/floorplan: $(SLICE)/1_synth.v $(SLICE_SETUP) $(SLICE_FLOW_SDC) \
		flow/bht_slice/floorplan.tcl flow/bht_slice/pdn.tcl flow/scan/replace.tcl FORCE
	$(call stamp)

$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/floorplan
	@mkdir -p $(SLICE)/logs
	$(OPENROAD) flow/bht_slice/floorplan.tcl > $(SLICE)/logs/2_floorplan.log 2>&1 \
		|| { tail -20 $(SLICE)/logs/2_floorplan.log; exit 1; }

$(SLICE)/stamps/place: $(SLICE)/2_floorplan.odb $(SLICE_SETUP) $(SLICE_FLOW_SDC) \
		$(SLICE_SCAN_SDC) flow/bht_slice/place.tcl flow/scan/stitch.tcl FORCE
	$(call stamp)

$(SLICE)/3_place.odb $(SLICE)/scan_chains.txt &: $(SLICE)/stamps/place
	@mkdir -p $(SLICE)/logs
	$(OPENROAD) flow/bht_slice/place.tcl > $(SLICE)/logs/3_place.log 2>&1 \
		|| { tail -20 $(SLICE)/logs/3_place.log; exit 1; }

# Each mode is timed in a session of its own, as signoff reads it.
$(SLICE)/reports/3_place_%.rpt: $(SLICE)/3_place.odb $(SLICE_SETUP) flow/lib/report.tcl \
		constraints/bht_slice/%.sdc $(SLICE_FLOW_SDC) constraints/bht_slice/scan.sdc
	@mkdir -p $(@D) $(SLICE)/logs
	LEVEL=bht_slice STAGE=3_place MODE=$* $(OPENROAD) flow/lib/report.tcl \
		> $(SLICE)/logs/3_place_$*.log 2>&1 || { tail -20 $(SLICE)/logs/3_place_$*.log; exit 1; }
	@head -5 $@

$(SLICE)/reports/3_place.png: $(SLICE)/3_place.odb flow/lib/image.tcl
	LEVEL=bht_slice STAGE=3_place xvfb-run -a openroad -no_init flow/lib/image.tcl \
		> $(SLICE)/logs/3_place_image.log 2>&1
	@test -s $@

# CLOCK TREE, ROUTING AND ECO
define slice_stage
	@mkdir -p $(SLICE)/logs
	$(OPENROAD) flow/bht_slice/$(1).tcl > $(SLICE)/logs/$(2).log 2>&1 \
		|| { tail -20 $(SLICE)/logs/$(2).log; exit 1; }
endef

$(SLICE)/stamps/cts: $(SLICE)/3_place.odb $(SLICE_SETUP) $(SLICE_FLOW_SDC) $(SLICE_SCAN_SDC) \
		flow/bht_slice/clock.tcl FORCE
	$(call stamp)

$(SLICE)/4_cts.odb: $(SLICE)/stamps/cts
	$(call slice_stage,clock,4_cts)

# The global route stops the run when its setup is too far off to be worth
# detailed routing; its report is kept for reading.
$(SLICE)/stamps/grt: $(SLICE)/4_cts.odb $(SLICE_SETUP) $(SLICE_FLOW_SDC) $(SLICE_SCAN_SDC) \
		flow/bht_slice/global_route.tcl FORCE
	$(call stamp)

$(SLICE)/5_1_grt.odb: $(SLICE)/stamps/grt
	$(call slice_stage,global_route,5_1_grt)

$(SLICE)/stamps/route: $(SLICE)/5_1_grt.odb $(SLICE_SETUP) flow/bht_slice/route.tcl FORCE
	$(call stamp)

$(SLICE)/5_route.odb: $(SLICE)/stamps/route
	$(call slice_stage,route,5_route)

$(SLICE)/stamps/eco: $(SLICE)/5_route.odb $(SLICE_SETUP) $(SLICE_FLOW_SDC) $(SLICE_SCAN_SDC) \
		flow/bht_slice/eco.tcl FORCE
	$(call stamp)

$(SLICE)/5_2_eco.odb: $(SLICE)/stamps/eco
	$(call slice_stage,eco,5_2_eco)

# FINAL DATABASE, NETLIST AND GDS
$(SLICE)/stamps/final: $(SLICE)/5_2_eco.odb $(SLICE_SETUP) flow/bht_slice/final.tcl FORCE
	$(call stamp)

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(SLICE)/stamps/final
	$(call slice_stage,final,6_final)

# KLayout finds the LEFs that a technology file names relative to the DEF's
# folder, and drops the signal vias with only a warning when they are not
# there, so the file is written beside the DEF. The layer map is the
# platform's, and the cells stay instances of the kit's GDS. The SRAM has no
# layout and stays an empty cell.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram7_256x32.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/6_final.lyt: $(KIT)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(SLICE)

$(SLICE)/6_final.gds: $(SLICE)/6_final.def $(SLICE)/6_final.lyt $(KIT_GDS)
	GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=bht_slice -rd in_def=$(SLICE)/6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SLICE)/6_final.lyt \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/6_final_gds.log 2>&1 \
		|| { tail -20 $(SLICE)/logs/6_final_gds.log; exit 1; }
	@! grep -i "warn.*via\|error" $(SLICE)/logs/6_final_gds.log

# Routed timing, mode by mode, with the extracted parasitics.
$(SLICE)/reports/6_final_%.rpt: $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE_SETUP) flow/lib/report.tcl \
		constraints/bht_slice/%.sdc $(SLICE_FLOW_SDC) constraints/bht_slice/scan.sdc
	@mkdir -p $(@D) $(SLICE)/logs
	LEVEL=bht_slice STAGE=6_final MODE=$* $(OPENROAD) flow/lib/report.tcl \
		> $(SLICE)/logs/6_final_$*.log 2>&1 || { tail -20 $(SLICE)/logs/6_final_$*.log; exit 1; }
	@head -7 $@

$(SLICE)/reports/6_final.png: $(SLICE)/6_final.odb flow/lib/image.tcl
	LEVEL=bht_slice STAGE=6_final xvfb-run -a openroad -no_init flow/lib/image.tcl \
		> $(SLICE)/logs/6_final_image.log 2>&1
	@test -s $@

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-reports: $(SLICE_REPORTS)
slice-image: $(SLICE)/reports/3_place.png
slice-place: $(SLICE)/3_place.odb
	$(MAKE) -j5 slice-reports
	$(MAKE) check-floorplan
slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/5_2_eco.odb
slice-final: $(SLICE)/6_final.gds $(SLICE)/6_final.v
	$(MAKE) -j5 $(SLICE_FINAL_REPORTS)
	$(MAKE) $(SLICE)/reports/3_place.png $(SLICE)/reports/6_final.png

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(SLICE)/3_place.odb $(SLICE)/scan_chains.txt
	SETTINGS=flow/bht_slice/setup.tcl DB=$(SLICE)/3_place.odb CHAINS=$(SLICE)/scan_chains.txt \
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a settings file with four wrong values.
check-floorplan-bad: $(SLICE)/3_place.odb $(SLICE)/scan_chains.txt
	@! SETTINGS=tests/cases/check_floorplan_bad_settings.tcl DB=$(SLICE)/3_place.odb \
		CHAINS=$(SLICE)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl \
		> $(SLICE)/logs/check_floorplan_bad.log 2>&1
	@grep "^FAIL" $(SLICE)/logs/check_floorplan_bad.log
	@test $$(grep -c "^FAIL settings/\(utilization\|aspect\|chains\|signal_layers\)" \
		$(SLICE)/logs/check_floorplan_bad.log) -eq 4

# FINAL CHECKS
# Scan wiring share, SLVT share and the shift simulation on the routed slice.
check-slice-final: $(SLICE)/6_final.odb $(SLICE)/scan_chains.txt
	DB=$(SLICE)/6_final.odb $(OPENROAD) scripts/scan_wirelength.tcl
	DB=$(SLICE)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl
	python3 scripts/scan_shift_sim.py bht_slice $(SLICE)/6_final.odb $(SLICE)/scan_chains.txt

# SIGNOFF
slice-early: $(SLICE)/3_place.odb
	signoff run signoff/bht_slice.toml --early $(SLICE)/3_place.odb

slice-signoff: slice-final slice-views
	signoff run signoff/bht_slice.toml -j 8

-include flow/bht_top/bht_top.mk
-include flow/signoff.mk
-include flow/sim.mk

# SLICE VIEWS
# The top's abstract rule writes the LEF, with the M6 supply pins, from the
# database that SLICE_ODB names. The Liberty views are written here from the
# final database and its extracted parasitics, one corner a session, and
# take the place of the top's placement-stage rule for the same files.
SLICE_VIEW_LIBS := $(foreach corner,SS TT FF,$(SLICE)/views/bht_slice_$(corner).lib)

$(SLICE)/stamps/views: $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE_SETUP) \
		flow/bht_slice/views.tcl constraints/bht_slice/view.sdc FORCE
	$(call stamp)

$(SLICE_VIEW_LIBS): $(SLICE)/views/bht_slice_%.lib: $(SLICE)/stamps/views
	@mkdir -p $(SLICE)/logs
	CORNER=$* $(OPENROAD) flow/bht_slice/views.tcl > $(SLICE)/logs/views_$*.log 2>&1 \
		|| { tail -20 $(SLICE)/logs/views_$*.log; exit 1; }

slice-views: $(SLICE)/views/bht_slice.lef $(SLICE_VIEW_LIBS)

# CI
ci:
	scripts/ci.sh

# DEBIAN PACKAGES
# The layout pictures run OpenROAD's GUI under xvfb-run, and the models need
# rumur. CI installs its own in .ci/run and uses neither.
DEBIAN_PACKAGES := xvfb rumur
.PHONY: deps
deps:
	@missing=""; for package in $(DEBIAN_PACKAGES); do \
		dpkg -s $$package > /dev/null 2>&1 || missing="$$missing $$package"; \
	done; \
	if [ -n "$$missing" ]; then apt-get update && apt-get install -y $$missing; fi

# MODELS
include model/model.mk

# TOP
TOP := build/bht_top
TOP_RTL := rtl/bht_pkg.sv $(filter-out rtl/bht_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SETUP := flow/lib/setup.tcl flow/lib/stage.tcl flow/bht_top/setup.tcl
TOP_MODES := func shift capture bist jtag
TOP_SDC := $(wildcard constraints/bht_top/*.sdc)
TOP_REPORTS := $(foreach mode,$(TOP_MODES),$(TOP)/reports/3_place_$(mode).rpt)
TOP_OPENROAD := $(OPENROAD) -threads 4

# The slice's views come from the database that SLICE_ODB names, the final
# one unless it is set to an earlier stage.
SLICE_VIEWS := $(SLICE)/views
SLICE_ODB ?= $(SLICE)/6_final.odb
SLICE_VIEW_FILES := $(SLICE_VIEWS)/bht_slice.lef $(SLICE_VIEWS)/bht_slice_m6.txt \
	$(foreach corner,SS TT FF,$(SLICE_VIEWS)/bht_slice_$(corner).lib)

.PHONY: top-synth top-slice-views top-floorplan top-place top-reports top-image top-ir check-top-floorplan \
	check-top-floorplan-bad top-early top-cts top-route top-final top-final-reports

# SYNTHESIS
# bht_slice is a black box here. OpenSTA reads no parameters on a cell, so
# the slices' parameter overrides are dropped from the written netlist.
$(TOP)/stamps/elaborate: $(TOP_RTL) flow/synth.tcl FORCE
	$(call stamp,TRACKER_ENTRIES=$(TRACKER_ENTRIES))

$(TOP)/1_elaborated.rtlil: $(TOP)/stamps/elaborate
	@mkdir -p $(TOP)/logs
	SYNTH_STEP=elaborate SYNTH_TOP=bht_top SYNTH_OUT=$(TOP) SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_PARAMS="" SYNTH_BLACKBOXES="bht_slice" SYNTH_PERIOD=$(SYNTH_PERIOD) \
	$(YOSYS) -q -l $(TOP)/logs/1_elaborate.log -c flow/synth.tcl

$(TOP)/stamps/synth: $(TOP)/1_elaborated.rtlil flow/synth.tcl FORCE
	$(call stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	SYNTH_STEP=map SYNTH_TOP=bht_top SYNTH_OUT=$(TOP) SYNTH_FILES="" SYNTH_PARAMS="" \
	SYNTH_BLACKBOXES="bht_slice" SYNTH_PERIOD=$(SYNTH_PERIOD) \
	$(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl
	perl -0pi -e 's/\bbht_slice\s*#\(.*?\)\s*(u_slice_\d+)/bht_slice $$1/gs' $@
	@! grep -q "bht_slice *#" $@
	@mkdir -p $(TOP)/reports
	awk '/ cells$$/ {print "cells", $$1} /Chip area/ {print "area_um2", $$NF}' $(TOP)/synth_stat.txt \
		| tee $(TOP)/reports/1_synth_cells.txt

# SLICE VIEWS
# The abstract keeps the slice's M6 supply pins. The same session lists the
# slice's M6 metal over its SRAM block for the top's router. Its Liberty
# views, one per corner, come from the slice's own rule.
$(SLICE_VIEWS)/bht_slice.lef $(SLICE_VIEWS)/bht_slice_m6.txt &: $(SLICE_ODB) flow/bht_top/slice_views.tcl flow/bht_slice/setup.tcl
	@mkdir -p $(SLICE)/logs
	SLICE_ODB=$(SLICE_ODB) SLICE_VIEWS=$(SLICE_VIEWS) $(OPENROAD) flow/bht_top/slice_views.tcl \
		> $(SLICE)/logs/views_lef.log 2>&1 || { tail -20 $(SLICE)/logs/views_lef.log; exit 1; }

# FLOORPLAN AND PLACEMENT
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(SLICE_VIEW_FILES) $(TOP_SETUP) \
		flow/bht_top/floorplan.tcl flow/bht_top/pins.tcl flow/bht_top/pdn.tcl flow/scan/replace.tcl FORCE
	$(call stamp)

$(TOP)/2_floorplan.odb $(TOP)/power_sources.toml &: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) flow/bht_top/floorplan.tcl > $(TOP)/logs/2_floorplan.log 2>&1 \
		|| { tail -20 $(TOP)/logs/2_floorplan.log; exit 1; }

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb $(TOP_SETUP) $(TOP_SDC) \
		flow/bht_top/place.tcl flow/bht_top/clock_trunk.tcl \
		flow/bht_top/scan.tcl flow/scan/stitch.tcl $(SLICE)/scan_chains.txt FORCE
	$(call stamp)

$(TOP)/3_place.odb $(TOP)/reports/clock_trunk.rpt $(TOP)/scan_chains.txt $(TOP)/scan_segments.txt &: $(TOP)/stamps/place
	@mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) flow/bht_top/place.tcl > $(TOP)/logs/3_place.log 2>&1 \
		|| { tail -20 $(TOP)/logs/3_place.log; exit 1; }

# REPORTS
# Each mode is timed at SS in a session of its own, with the slices' views.
$(TOP)/reports/3_place_%.rpt: $(TOP)/3_place.odb $(TOP_SETUP) flow/bht_top/report.tcl $(TOP_SDC)
	@mkdir -p $(@D) $(TOP)/logs
	MODE=$* $(OPENROAD) flow/bht_top/report.tcl > $(TOP)/logs/3_place_$*.log 2>&1 \
		|| { tail -20 $(TOP)/logs/3_place_$*.log; exit 1; }
	@head -6 $@

$(TOP)/reports/ir_VDD.rpt $(TOP)/reports/ir_VSS.rpt &: $(TOP)/3_place.odb $(TOP_SETUP) flow/bht_top/ir.tcl
	@mkdir -p $(@D) $(TOP)/logs
	$(TOP_OPENROAD) flow/bht_top/ir.tcl > $(TOP)/logs/ir.log 2>&1 || { tail -20 $(TOP)/logs/ir.log; exit 1; }
	@cat $(TOP)/reports/ir_VDD.rpt $(TOP)/reports/ir_VSS.rpt

$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/bht_top/image.tcl
	xvfb-run -a openroad -no_init flow/bht_top/image.tcl \
		> $(TOP)/logs/3_place_image.log 2>&1
	@test -s $@

# CLOCK TREE, ROUTING AND ECO
define top_stage
	@mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) flow/bht_top/$(1).tcl > $(TOP)/logs/$(2).log 2>&1 \
		|| { tail -20 $(TOP)/logs/$(2).log; exit 1; }
endef

$(TOP)/stamps/cts: $(TOP)/3_place.odb $(TOP_SETUP) $(TOP_SDC) flow/bht_top/clock.tcl FORCE
	$(call stamp)

# Hold is repaired in a second session with the FF corner alone.
$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call top_stage,clock,4_cts)
	CORNER=FF $(TOP_OPENROAD) flow/bht_top/clock.tcl > $(TOP)/logs/4_cts_hold.log 2>&1 \
		|| { tail -20 $(TOP)/logs/4_cts_hold.log; exit 1; }

# The global route warns (FLW-0801) when its setup lies below the floor that
# detailed routing is meant to start from; the first full pass routes on
# regardless, so that every check runs once on a GDS.
$(TOP)/stamps/grt: $(TOP)/4_cts.odb $(TOP_SETUP) $(TOP_SDC) flow/bht_top/global_route.tcl flow/bht_top/clock_route.tcl FORCE
	$(call stamp)

# Hold is repaired again in a second session with the FF corner alone.
$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(call top_stage,global_route,5_1_grt)
	CORNER=FF $(TOP_OPENROAD) flow/bht_top/global_route.tcl > $(TOP)/logs/5_1_grt_hold.log 2>&1 \
		|| { tail -20 $(TOP)/logs/5_1_grt_hold.log; exit 1; }

$(TOP)/stamps/route: $(TOP)/5_1_grt.odb $(TOP_SETUP) flow/bht_top/route.tcl FORCE
	$(call stamp)

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call top_stage,route,5_route)

# The routed top's parasitics come from a session of their own, which saves
# no database.
$(TOP)/stamps/extract: $(TOP)/5_route.odb $(TOP_SETUP) flow/bht_top/extract.tcl FORCE
	$(call stamp)

$(TOP)/5_route.spef: $(TOP)/stamps/extract
	$(call top_stage,extract,5_route_extract)

$(TOP)/stamps/eco: $(TOP)/5_route.odb $(TOP)/5_route.spef $(TOP_SETUP) $(TOP_SDC) flow/bht_top/eco.tcl flow/bht_top/eco_route.tcl flow/bht_top/extract.tcl FORCE
	$(call stamp)

# Each session repairs in one process and routes in another (flow/bht_top/
# eco.tcl, PHASES). A pin without an access point stops the route with
# FLW-0910 after listing its cell, and the route phase runs again in a fresh
# process, at most ten times (flow/bht_top/eco_route.tcl, PINS WITHOUT
# ACCESS POINTS). The stage's database is then extracted, repaired and
# routed a second time on its own extraction (flow/bht_top/eco.tcl, SECOND
# PASS), extracted again, and hold is repaired again in a session with the
# FF corner alone, which may stop and run again in the same way. The second
# pass starts from the first pass's list of cells without access points,
# and the FF session from the second pass's, since a pin without an access
# point in one session of a route was seen to stop a later one again (run
# bht_top_21_eco: the D pin of an ingress slot register, in the main and
# the FF session).
define eco_attempts
	@rm -f $(TOP)/reports/$(2)_no_access.txt
	$(if $(3),@if [ -f $(TOP)/reports/$(3)_no_access.txt ]; then cp $(TOP)/reports/$(3)_no_access.txt $(TOP)/reports/$(2)_no_access.txt; fi)
	@for attempt in 1 2 3 4 5 6 7 8 9 10; do \
		echo "$(1) $(TOP_OPENROAD) flow/bht_top/eco.tcl > $(TOP)/logs/$(2).log, attempt $$attempt"; \
		if $(1) $(TOP_OPENROAD) flow/bht_top/eco.tcl > $(TOP)/logs/$(2).log 2>&1; then exit 0; fi; \
		grep -q 'FLW-0910' $(TOP)/logs/$(2).log || { tail -20 $(TOP)/logs/$(2).log; exit 1; }; \
		cp $(TOP)/logs/$(2).log $(TOP)/logs/$(2)_attempt$$attempt.log; \
	done; \
	tail -20 $(TOP)/logs/$(2).log; exit 1
endef

$(TOP)/5_2_eco.odb: $(TOP)/stamps/eco
	@mkdir -p $(TOP)/logs $(TOP)/reports
	CORNER=SS_FF ECO_PHASE=repair $(TOP_OPENROAD) flow/bht_top/eco.tcl > $(TOP)/logs/5_2_eco_repair.log 2>&1 \
		|| { tail -20 $(TOP)/logs/5_2_eco_repair.log; exit 1; }
	$(call eco_attempts,CORNER=SS_FF ECO_PHASE=route,5_2_eco)
	STAGE=5_2_eco $(TOP_OPENROAD) flow/bht_top/extract.tcl > $(TOP)/logs/5_2_eco_extract.log 2>&1 \
		|| { tail -20 $(TOP)/logs/5_2_eco_extract.log; exit 1; }
	CORNER=SS_FF ECO_PASS=2 ECO_PHASE=repair $(TOP_OPENROAD) flow/bht_top/eco.tcl > $(TOP)/logs/5_2_eco_pass2_repair.log 2>&1 \
		|| { tail -20 $(TOP)/logs/5_2_eco_pass2_repair.log; exit 1; }
	$(call eco_attempts,CORNER=SS_FF ECO_PASS=2 ECO_PHASE=route,5_2_eco_pass2,5_2_eco)
	STAGE=5_2_eco $(TOP_OPENROAD) flow/bht_top/extract.tcl > $(TOP)/logs/5_2_eco_pass2_extract.log 2>&1 \
		|| { tail -20 $(TOP)/logs/5_2_eco_pass2_extract.log; exit 1; }
	CORNER=FF ECO_PHASE=repair $(TOP_OPENROAD) flow/bht_top/eco.tcl > $(TOP)/logs/5_2_eco_hold_repair.log 2>&1 \
		|| { tail -20 $(TOP)/logs/5_2_eco_hold_repair.log; exit 1; }
	$(call eco_attempts,CORNER=FF ECO_PHASE=route,5_2_eco_hold,5_2_eco_pass2)

# FINAL DATABASE, NETLIST AND GDS
$(TOP)/stamps/final: $(TOP)/5_2_eco.odb $(TOP_SETUP) flow/bht_top/final.tcl FORCE
	$(call stamp)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/stamps/final
	$(call top_stage,final,6_final)

# As in the slice's rule, the technology file sits beside the DEF, and the
# cells stay instances of the kit's GDS. Every slice instance takes the
# slice's own GDS, whose SRAMs are empty cells. KLayout's DEF reader also
# reads every LEF file in the DEF's folder, so the slice's abstract comes
# from bht_slice_route.lef there; naming the slice's LEF as well stops the
# stream on a duplicate macro.
TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TOP)/6_final.lyt: $(KIT)/KLayout/asap7.lyt $(TOP)/bht_slice_route.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/6_final.lyt $(KIT_GDS) $(SLICE)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=bht_top -rd in_def=$(TOP)/6_final.def \
		-rd in_files="$(KIT_GDS) $(SLICE)/6_final.gds" -rd seal_file= -rd layer_map= -rd tech_file=$(TOP)/6_final.lyt \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_final_gds.log 2>&1 \
		|| { tail -20 $(TOP)/logs/6_final_gds.log; exit 1; }
	@! grep -i "warn.*via\|error" $(TOP)/logs/6_final_gds.log

# Routed timing with the extracted parasitics and the slices' views, one
# session for each mode and corner (6_final_MODE_CORNER.rpt).
TOP_FINAL_REPORTS := $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(TOP)/reports/6_final_$(mode)_$(corner).rpt))

$(TOP)/reports/6_final_%.rpt: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_SETUP) flow/bht_top/final.tcl \
		flow/bht_top/shift_gates.tcl $(TOP_SDC)
	@mkdir -p $(@D) $(TOP)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/bht_top/final.tcl \
		> $(TOP)/logs/6_final_$*.log 2>&1 || { tail -20 $(TOP)/logs/6_final_$*.log; exit 1; }
	@head -8 $@

# Pictures of the routed top, and of its worst setup paths at SS on the
# extracted parasitics.
$(TOP)/reports/6_final.png: $(TOP)/6_final.odb flow/lib/image.tcl
	LEVEL=bht_top STAGE=6_final xvfb-run -a openroad -no_init flow/lib/image.tcl \
		> $(TOP)/logs/6_final_image.log 2>&1
	@test -s $@

$(TOP)/reports/6_final_paths.png: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_SETUP) $(TOP_SDC) \
		flow/bht_top/image_paths.tcl
	STAGE=6_final xvfb-run -a openroad -no_init flow/bht_top/image_paths.tcl \
		> $(TOP)/logs/6_final_paths_image.log 2>&1
	@test -s $@

top-synth: $(TOP)/1_synth.v
top-slice-views: $(SLICE_VIEW_FILES)
top-floorplan: $(TOP)/2_floorplan.odb
top-reports: $(TOP_REPORTS)
top-image: $(TOP)/reports/3_place.png
top-ir: $(TOP)/reports/ir_VDD.rpt
top-place: $(TOP)/3_place.odb
	$(MAKE) -j4 top-reports
	$(MAKE) top-ir top-image check-top-floorplan
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_2_eco.odb
top-final-reports: $(TOP_FINAL_REPORTS)
top-final: $(TOP)/6_final.gds $(TOP)/6_final.v
	$(MAKE) -j4 top-final-reports
	$(MAKE) $(TOP)/reports/6_final.png $(TOP)/reports/6_final_paths.png

# FLOORPLAN CHECK
check-top-floorplan: $(TOP)/3_place.odb
	SETTINGS=flow/bht_top/setup.tcl DB=$(TOP)/3_place.odb $(OPENROAD) scripts/check_top_floorplan.tcl

# The check must reject settings with a wide spine, a low top layer and the
# slices turned the other way.
check-top-floorplan-bad: $(TOP)/3_place.odb
	@! SETTINGS=tests/cases/top_floorplan_bad_settings.tcl DB=$(TOP)/3_place.odb \
		$(OPENROAD) scripts/check_top_floorplan.tcl > $(TOP)/logs/check_top_floorplan_bad.log 2>&1
	@grep "^FAIL" $(TOP)/logs/check_top_floorplan_bad.log
	@test $$(grep -c "^FAIL settings/" $(TOP)/logs/check_top_floorplan_bad.log) -eq 3

top-early: $(TOP)/1_synth.v
	signoff run signoff/bht_top.toml --early $(TOP)/1_synth.v

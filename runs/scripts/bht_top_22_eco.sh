#!/bin/bash
# Commands of run bht_top_22_eco, at commit 0b02bcd, from the project's root:
# the rule build/bht_top/5_2_eco.odb of flow/bht_top/bht_top.mk from its second
# pass on, then the final stage's rules (6_final.*, GDS, reports, pictures).
# It starts from the first pass's routed and extracted database (run
# bht_top_21_eco: build/bht_top/5_2_eco.odb and 5_2_eco.spef, with its list of
# cells without access points, reports/5_2_eco_no_access.txt, and the first line
# of reports/5_2_eco.txt). The run went through these steps in this order; its
# repair phase ran from an earlier copy of the script that was stopped before
# its route phase and started again from the route phase.
# Outside the build and CI; a later flow need not run it.
set -eu
TOP=build/bht_top
OR="openroad -no_init -exit -threads 4"
KIT=$FLOW_HOME/platforms/asap7
attempts() {  # $1 env, $2 session's name, $3 session whose list it starts from
  rm -f $TOP/reports/$2_no_access.txt
  if [ -n "${3:-}" ] && [ -f $TOP/reports/$3_no_access.txt ]; then
    cp $TOP/reports/$3_no_access.txt $TOP/reports/$2_no_access.txt
  fi
  for attempt in 1 2 3 4 5 6 7 8 9 10; do
    if env $1 $OR flow/bht_top/eco.tcl > $TOP/logs/$2.log 2>&1; then return 0; fi
    grep -q 'FLW-0910' $TOP/logs/$2.log || { tail -20 $TOP/logs/$2.log; return 1; }
    cp $TOP/logs/$2.log $TOP/logs/$2_attempt$attempt.log
  done
  return 1
}
CORNER=SS_FF ECO_PASS=2 ECO_PHASE=repair $OR flow/bht_top/eco.tcl > $TOP/logs/5_2_eco_pass2_repair.log 2>&1
attempts "CORNER=SS_FF ECO_PASS=2 ECO_PHASE=route" 5_2_eco_pass2 5_2_eco
STAGE=5_2_eco $OR flow/bht_top/extract.tcl > $TOP/logs/5_2_eco_pass2_extract.log 2>&1
CORNER=FF ECO_PHASE=repair $OR flow/bht_top/eco.tcl > $TOP/logs/5_2_eco_hold_repair.log 2>&1
attempts "CORNER=FF ECO_PHASE=route" 5_2_eco_hold 5_2_eco_pass2
# Final stage.
$OR flow/bht_top/final.tcl > $TOP/logs/6_final.log 2>&1
LEFS="$KIT/lef/asap7_tech_1x_201209.lef $KIT/lef/asap7sc7p5t_28_L_1x_220121a.lef $KIT/lef/asap7sc7p5t_28_R_1x_220121a.lef $KIT/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
GDS="$KIT/gds/asap7sc7p5t_28_L_220121a.gds $KIT/gds/asap7sc7p5t_28_R_220121a.gds $KIT/gds/asap7sc7p5t_28_SL_220121a.gds"
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $KIT/KLayout/asap7.lyt --output $TOP/6_final.lyt \
  --lef-files $LEFS --reference-dir $TOP
GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=bht_top -rd in_def=$TOP/6_final.def \
  -rd in_files="$GDS build/bht_slice/6_final.gds" -rd seal_file= -rd layer_map= -rd tech_file=$TOP/6_final.lyt \
  -rd out_file=$TOP/6_final.gds -r $FLOW_HOME/util/def2stream.py > $TOP/logs/6_final_gds.log 2>&1
! grep -i "warn.*via\|error" $TOP/logs/6_final_gds.log
for mode in func shift capture bist jtag; do
  for corner in SS FF; do
    MODE=$mode CORNER=$corner openroad -no_init -exit flow/bht_top/final.tcl > $TOP/logs/6_final_${mode}_$corner.log 2>&1 &
  done
  wait
done
LEVEL=bht_top STAGE=6_final xvfb-run -a openroad -no_init flow/lib/image.tcl > $TOP/logs/6_final_image.log 2>&1
STAGE=6_final xvfb-run -a openroad -no_init flow/bht_top/image_paths.tcl > $TOP/logs/6_final_paths_image.log 2>&1

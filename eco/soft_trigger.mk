# Release 1.1: the software trigger as an ECO on the release 1.0 final database.
# The 1.0 sources stay as they are. The patch is applied to a copy under
# build/eco, which is synthesized with the 1.0 settings as the reference for
# equivalence, and the edit runs on the 1.0 final database.

ECO        := build/eco/soft_trigger
ECO_SRC    := $(ECO)/src
ECO_STAMP  := python3 flow/scripts/stamp.py --stamps $(ECO)/stamps
ECO_LOGS   := $(ECO)/logs
ECO_FINAL  := $(ECO)/results
ECO_VIEWS  := $(ECO)/views
ECO_REPORTS := $(ECO)/reports
ECO_SYNTH  := $(ECO)/synth/results/asap7/ravine_tmx/base/1_2_yosys.v
ECO_PATCH  := eco/soft_trigger.patch
ECO_ROUTE  := eco/route_changed.tcl eco/route_rounds.py $(COMMON)
ECO_RTL     = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# The routing attempt's bounds, and OpenROAD's threads (pinned, as for 1.0)
ECO_ROUNDS  ?= 4
ECO_MINUTES ?= 60

.PHONY: eco-source eco-synth eco-edit eco-route eco-repair eco-finish eco-gds eco-views eco-views-check \
	eco-reports eco-scan-shift eco-xcheck eco-model-check eco-signoff

eco-source:
	@mkdir -p $(ECO)
	$(ECO_STAMP) source --inputs $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)) $(ECO_PATCH) \
	  --outputs $(ECO_SRC)/rtl/csr.sv -- \
	  bash -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC) && patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)'

eco-synth: eco-source
	@mkdir -p $(ECO_LOGS)
	$(ECO_STAMP) synth --inputs $(ECO_RTL) flow/config.mk --outputs $(ECO_SYNTH) -- \
	  bash -c '$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO)/synth \
	    NUM_CORES=4 DESKEW_DEPTH=$(DESKEW_DEPTH) VERILOG_FILES="$(abspath $(ECO_RTL))" \
	    DONT_USE_CELLS="$(DONT_USE)" synth'

# Two gates in free sites next to their nets, on the 1.0 final database
eco-edit: finish eco-synth
	$(ECO_STAMP) edit --inputs $(FINAL)/6_final.odb eco/soft_trigger.tcl $(COMMON) \
	  --outputs $(ECO)/1_edit.odb $(ECO)/1_edit_nets.txt -- \
	  env INPUT_ODB=$(FINAL)/6_final.odb OUTPUT_ODB=$(ECO)/1_edit.odb OUTPUT_NETS=$(ECO)/1_edit_nets.txt \
	  $(OPENROAD) -log $(ECO_LOGS)/1_edit.log eco/soft_trigger.tcl

# Changed nets alone in bounded rounds, else every signal net
eco-route: eco-edit
	$(ECO_STAMP) route --inputs $(ECO)/1_edit.odb $(ECO)/1_edit_nets.txt $(ECO_ROUTE) \
	  --outputs $(ECO)/2_route.odb -- \
	  python3 eco/route_rounds.py --input $(ECO)/1_edit.odb --nets $(ECO)/1_edit_nets.txt \
	  --output $(ECO)/2_route.odb --work $(ECO)/route --rounds $(ECO_ROUNDS) --minutes $(ECO_MINUTES)

# Slew and hold repair over the whole block, and the nets it changed routed the same way
eco-repair: eco-route
	$(ECO_STAMP) route-spef --inputs $(ECO)/2_route.odb flow/scripts/extract.tcl $(COMMON) \
	  --outputs $(ECO)/2_route.spef -- \
	  env INPUT_ODB=$(ECO)/2_route.odb OUTPUT_SPEF=$(ECO)/2_route.spef \
	  $(OPENROAD) -log $(ECO_LOGS)/2_extract.log flow/scripts/extract.tcl
	$(ECO_STAMP) repair --inputs $(ECO)/2_route.odb $(ECO)/2_route.spef eco/repair.tcl $(COMMON) \
	  --outputs $(ECO)/3_repair.odb $(ECO)/3_repair_nets.txt -- \
	  env INPUT_ODB=$(ECO)/2_route.odb INPUT_SPEF=$(ECO)/2_route.spef OUTPUT_ODB=$(ECO)/3_repair.odb \
	  OUTPUT_NETS=$(ECO)/3_repair_nets.txt \
	  $(OPENROAD) -log $(ECO_LOGS)/3_repair.log eco/repair.tcl
	$(ECO_STAMP) repair-route --inputs $(ECO)/3_repair.odb $(ECO)/3_repair_nets.txt $(ECO_ROUTE) \
	  --outputs $(ECO)/4_route.odb -- \
	  bash -c 'if [[ -s $(ECO)/3_repair_nets.txt ]]; then \
	    python3 eco/route_rounds.py --input $(ECO)/3_repair.odb --nets $(ECO)/3_repair_nets.txt \
	      --output $(ECO)/4_route.odb --work $(ECO)/repair_route --rounds $(ECO_ROUNDS) --minutes $(ECO_MINUTES); \
	  else echo "ECO repair: nothing changed, the routing stands"; cp $(ECO)/3_repair.odb $(ECO)/4_route.odb; fi'

# The 1.0 finishing script runs in a folder of its own, which links the
# checkout's flow and constraints, so that its stage reports go to
# $(ECO)/finish/build/flow/reports and not over those of 1.0
eco-finish: eco-repair
	@mkdir -p $(ECO_FINAL) $(ECO)/finish
	ln -sfn $(CURDIR)/flow $(ECO)/finish/flow
	ln -sfn $(CURDIR)/constraints $(ECO)/finish/constraints
	$(ECO_STAMP) finish --inputs $(ECO)/4_route.odb flow/scripts/finish.tcl $(COMMON) \
	  --outputs $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.def $(ECO_FINAL)/6_final.v $(ECO_FINAL)/6_final.spef -- \
	  bash -c 'cd $(ECO)/finish && env INPUT_ODB=$(abspath $(ECO))/4_route.odb \
	    OUTPUT_ODB=$(abspath $(ECO_FINAL))/6_final.odb OUTPUT_DEF=$(abspath $(ECO_FINAL))/6_final.def \
	    OUTPUT_VERILOG=$(abspath $(ECO_FINAL))/6_final.v OUTPUT_SPEF=$(abspath $(ECO_FINAL))/6_final.spef STAGE=final \
	    $(OPENROAD) -log $(abspath $(ECO_LOGS))/6_finish.log flow/scripts/finish.tcl'

eco-gds: eco-finish
	$(ECO_STAMP) gds --inputs $(ECO_FINAL)/6_final.def flow/scripts/gds.py \
	  --outputs $(ECO_FINAL)/6_final.gds $(ECO)/ravine_tmx_routed.png -- \
	  klayout -zz -r flow/scripts/gds.py -rd def_file=$(ECO_FINAL)/6_final.def \
	  -rd gds_file=$(ECO_FINAL)/6_final.gds -rd png_file=$(ECO)/ravine_tmx_routed.png

# Hand-off views of release 1.1, by the 1.0 view scripts
eco-views: eco-gds
	@mkdir -p $(ECO_VIEWS)
	$(ECO_STAMP) views-files --inputs $(ECO_FINAL)/6_final.gds $(ECO_FINAL)/6_final.v $(ECO_FINAL)/6_final.spef \
	  --outputs $(ECO_VIEWS)/ravine_tmx.gds $(ECO_VIEWS)/ravine_tmx.v $(ECO_VIEWS)/ravine_tmx.spef -- \
	  bash -c "$(foreach kind,gds v spef,cp $(ECO_FINAL)/6_final.$(kind) $(ECO_VIEWS)/ravine_tmx.$(kind) &&) true"
	$(ECO_STAMP) views-ss --inputs $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.spef flow/scripts/views.tcl $(SDC) \
	  --outputs $(ECO_VIEWS)/ravine_tmx_SS.lib $(ECO_VIEWS)/ravine_tmx.lef -- \
	  env CORNER=SS INPUT_ODB=$(ECO_FINAL)/6_final.odb INPUT_SPEF=$(ECO_FINAL)/6_final.spef OUTPUT_DIR=$(ECO_VIEWS) \
	  $(OPENROAD) -log $(ECO_LOGS)/7_views_ss.log flow/scripts/views.tcl
	$(ECO_STAMP) views-ff --inputs $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.spef flow/scripts/views.tcl $(SDC) \
	  --outputs $(ECO_VIEWS)/ravine_tmx_FF.lib -- \
	  env CORNER=FF INPUT_ODB=$(ECO_FINAL)/6_final.odb INPUT_SPEF=$(ECO_FINAL)/6_final.spef OUTPUT_DIR=$(ECO_VIEWS) \
	  $(OPENROAD) -log $(ECO_LOGS)/7_views_ff.log flow/scripts/views.tcl
	$(foreach mode,func shift,$(ECO_STAMP) views-sdc-$(mode) --inputs $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.spef \
	  flow/scripts/write_views_sdc.tcl $(COMMON) $(MEAN_ARRIVAL) --outputs $(ECO_VIEWS)/ravine_tmx_$(mode).sdc -- \
	  env MODE=$(mode) INPUT_ODB=$(ECO_FINAL)/6_final.odb INPUT_SPEF=$(ECO_FINAL)/6_final.spef OUTPUT_DIR=$(ECO_VIEWS) \
	  $(OPENROAD) -log $(ECO_LOGS)/7_views_sdc_$(mode).log flow/scripts/write_views_sdc.tcl &&) true

eco-views-check: eco-views
	tests/views/trial_route.sh --views $(ECO_VIEWS) --work $(ECO)/views_check/trial
	tests/views/check_sdc.sh --views $(ECO_VIEWS) --work $(ECO)/views_check/sdc \
	  --metrics $(ECO)/finish/build/flow/reports/final_metrics.json
	@mkdir -p $(ECO_REPORTS)
	$(call LIBERTY_ARCS,$(ECO_VIEWS),$(ECO_FINAL)/6_final,$(ECO_REPORTS)/liberty_arcs.txt)

# Project reports on the ECO database
ECO_INPUTS := INPUT_ODB=$(ECO_FINAL)/6_final.odb SPEF=$(ECO_FINAL)/6_final.spef

eco-reports: eco-finish
	@mkdir -p $(ECO_REPORTS)
	env DATABASES="$(FLOORPLAN_ODB) $(PLACED_ODB) $(ECO_FINAL)/6_final.odb" REPORT=$(ECO_REPORTS)/vt.txt \
	  $(OPENROAD) -log $(ECO_LOGS)/report_vt.log scripts/report_vt.tcl
	$(foreach corner,SS FF,env $(ECO_INPUTS) CORNER=$(corner) REPORT=$(ECO_REPORTS)/gray_$(corner).txt \
	  $(OPENROAD) -log $(ECO_LOGS)/report_gray_$(corner).log scripts/report_gray.tcl &&) true
	$(foreach mode,func shift,$(foreach corner,SS FF,env $(ECO_INPUTS) MODE=$(mode) CORNER=$(corner) \
	  REPORT=$(ECO_REPORTS)/clocks_$(mode)_$(corner).txt \
	  $(OPENROAD) -log $(ECO_LOGS)/report_clocks_$(mode)_$(corner).log scripts/report_clocks.tcl &&)) true
	env INPUT_ODB=$(ECO_FINAL)/6_final.odb $(OPENROAD) -log $(ECO_LOGS)/check_lane_outputs.log \
	  scripts/check_lane_outputs.tcl > $(ECO_REPORTS)/lane_outputs.txt

eco-scan-shift: eco-finish
	tests/scan/run.sh --odb $(ECO_FINAL)/6_final.odb --work $(ECO)/sim/scan

eco-xcheck: eco-source
	tests/xcheck/run.sh --rtl $(ECO_SRC)/rtl --work $(ECO)/sim/xcheck

eco-model-check: eco-source
	python3 $(ECO_SRC)/model/gen_cases.py --check --cases tests/cases

eco-signoff: eco-gds eco-views eco-views-check eco-reports eco-scan-shift eco-xcheck eco-model-check
	signoff run eco/ravine_tmx_soft_trigger.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/ravine_tmx_soft_trigger

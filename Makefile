# Ravine-TMX implementation flow through placement

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# OpenROAD threads go in the environment, so that a new thread count does
# not rerun a stage. Synthesis always uses 4.
export THREADS ?= 4
DESKEW_DEPTH ?= $(shell sed -n 's/^DESKEW_DEPTH ?= *//p' flow/config.mk)
RTL          ?= $(sort $(wildcard rtl/*.sv))

BUILD   := build/flow
RESULTS := $(BUILD)/results/asap7/ravine_tmx/base
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps
SDC     := $(sort $(wildcard constraints/*.sdc))
COMMON  := flow/scripts/load_design.tcl flow/scripts/report.tcl $(SDC)

SYNTH_ODB     := $(RESULTS)/1_synth.odb
FLOORPLAN_ODB := $(BUILD)/2_1_floorplan.odb
SWAPPED_ODB   := $(BUILD)/2_2_scan_swapped.odb
GLOBAL_ODB    := $(BUILD)/3_1_global_place.odb
STITCHED_ODB  := $(BUILD)/3_2_scan_stitched.odb
PLACED_ODB    := $(BUILD)/3_3_place.odb
PLACED_DEF    := $(BUILD)/3_3_place.def

STAMP    := python3 flow/scripts/stamp.py --stamps $(STAMPS)
OPENROAD := openroad -no_init -no_splash -exit
HOOK     := flow/scripts/scan_hook.sh

# The platform overwrites DONT_USE_CELLS, so the extended list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=4 DESKEW_DEPTH=$(DESKEW_DEPTH) \
	VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan global-place place cts global-route route eco eco-vt finish gds layout-reports \
	floorplan-picture views views-check ci-flow ci-checks picture clean ci ci-function ci-early ci-floorplan \
	model-check xcheck scan-shift signoff release drop-report liberty-arcs

synth:
	@mkdir -p $(LOGS)
	$(STAMP) synth --inputs $(RTL) flow/config.mk \
	  --outputs $(SYNTH_ODB) $(RESULTS)/1_2_yosys.v -- \
	  bash -c '$(ORFS) clean_synth && $(ORFS) synth'

floorplan: synth
	$(STAMP) floorplan --inputs $(SYNTH_ODB) flow/scripts/floorplan.tcl flow/scripts/pins.tcl \
	  flow/scripts/pdn.tcl $(COMMON) --outputs $(FLOORPLAN_ODB) -- \
	  env INPUT_ODB=$(SYNTH_ODB) OUTPUT_ODB=$(FLOORPLAN_ODB) STAGE=floorplan \
	  $(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/scripts/floorplan.tcl
	$(STAMP) scan-swap --inputs $(FLOORPLAN_ODB) $(HOOK) --optional scripts/scan_swap.tcl \
	  --outputs $(SWAPPED_ODB) -- \
	  $(HOOK) scripts/scan_swap.tcl $(FLOORPLAN_ODB) $(SWAPPED_ODB) $(LOGS)/2_2_scan_swap.log
	@$(HOOK) --warn scripts/scan_swap.tcl

global-place: floorplan
	$(STAMP) global-place --inputs $(SWAPPED_ODB) flow/scripts/global_place.tcl flow/scripts/pins.tcl \
	  $(COMMON) --outputs $(GLOBAL_ODB) -- \
	  env INPUT_ODB=$(SWAPPED_ODB) OUTPUT_ODB=$(GLOBAL_ODB) STAGE=global_place \
	  $(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/scripts/global_place.tcl
	$(STAMP) scan-stitch --inputs $(GLOBAL_ODB) $(HOOK) --optional scripts/scan_stitch.tcl \
	  --outputs $(STITCHED_ODB) -- \
	  $(HOOK) scripts/scan_stitch.tcl $(GLOBAL_ODB) $(STITCHED_ODB) $(LOGS)/3_2_scan_stitch.log
	@$(HOOK) --warn scripts/scan_stitch.tcl

place: global-place
	$(STAMP) place --inputs $(STITCHED_ODB) flow/scripts/place.tcl $(COMMON) \
	  --outputs $(PLACED_ODB) $(PLACED_DEF) -- \
	  env INPUT_ODB=$(STITCHED_ODB) OUTPUT_ODB=$(PLACED_ODB) OUTPUT_DEF=$(PLACED_DEF) STAGE=place \
	  $(OPENROAD) -log $(LOGS)/3_3_place.log flow/scripts/place.tcl

# CI: both modes on the stitched global placement, legalized in memory
ci-flow: global-place
	env INPUT_ODB=$(STITCHED_ODB) SDC_FILE=constraints/ravine_tmx_func.sdc CHECK_LEGALIZE=1 \
	  $(OPENROAD) -log $(LOGS)/ci_checks_func.log flow/scripts/ci_checks.tcl
	env INPUT_ODB=$(STITCHED_ODB) SDC_FILE=constraints/ravine_tmx_shift.sdc CHECK_LEGALIZE=1 \
	  $(OPENROAD) -log $(LOGS)/ci_checks_shift.log flow/scripts/ci_checks.tcl

ci-checks: place
	env INPUT_ODB=$(PLACED_ODB) SDC_FILE=constraints/ravine_tmx_func.sdc \
	  $(OPENROAD) -log $(LOGS)/ci_checks_func.log flow/scripts/ci_checks.tcl
	env INPUT_ODB=$(PLACED_ODB) SDC_FILE=constraints/ravine_tmx_shift.sdc \
	  $(OPENROAD) -log $(LOGS)/ci_checks_shift.log flow/scripts/ci_checks.tcl

picture: place
	$(STAMP) picture --inputs $(PLACED_DEF) flow/scripts/picture.py --outputs $(BUILD)/ravine_tmx_placed.png -- \
	  klayout -zz -r flow/scripts/picture.py -rd def_file=$(PLACED_DEF) -rd png_file=$(BUILD)/ravine_tmx_placed.png

# Clock trees, routing and finishing
CTS_ODB   := $(BUILD)/4_cts.odb
GRT_ODB   := $(BUILD)/5_1_grt.odb
ROUTE_ODB := $(BUILD)/5_route.odb
FINAL     := $(BUILD)/results
FINAL_PNG := $(BUILD)/ravine_tmx_routed.png

cts: place
	$(STAMP) cts --inputs $(PLACED_ODB) flow/scripts/cts.tcl $(COMMON) --outputs $(CTS_ODB) -- \
	  env INPUT_ODB=$(PLACED_ODB) OUTPUT_ODB=$(CTS_ODB) STAGE=cts \
	  $(OPENROAD) -log $(LOGS)/4_cts.log flow/scripts/cts.tcl

global-route: cts
	$(STAMP) global-route --inputs $(CTS_ODB) flow/scripts/route.tcl $(COMMON) --outputs $(GRT_ODB) -- \
	  env INPUT_ODB=$(CTS_ODB) OUTPUT_ODB=$(GRT_ODB) STAGE=global_route ROUTE_STEP=global \
	  $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/scripts/route.tcl

route: global-route
	$(STAMP) route --inputs $(GRT_ODB) flow/scripts/route.tcl $(COMMON) --outputs $(ROUTE_ODB) -- \
	  env INPUT_ODB=$(GRT_ODB) OUTPUT_ODB=$(ROUTE_ODB) STAGE=detailed_route ROUTE_STEP=detailed \
	  $(OPENROAD) -log $(LOGS)/5_2_route.log flow/scripts/route.tcl

# ECO on the routed database: electrical repair with extracted parasitics
ECO_ODB := $(BUILD)/5_3_eco.odb

ROUTE_SPEF := $(BUILD)/5_route.spef

eco: route
	$(STAMP) route-spef --inputs $(ROUTE_ODB) flow/scripts/extract.tcl $(COMMON) --outputs $(ROUTE_SPEF) -- \
	  env INPUT_ODB=$(ROUTE_ODB) OUTPUT_SPEF=$(ROUTE_SPEF) STAGE=extract \
	  $(OPENROAD) -log $(LOGS)/5_2_extract.log flow/scripts/extract.tcl
	$(STAMP) eco --inputs $(ROUTE_ODB) $(ROUTE_SPEF) flow/scripts/eco.tcl $(COMMON) --outputs $(ECO_ODB) -- \
	  env INPUT_ODB=$(ROUTE_ODB) INPUT_SPEF=$(ROUTE_SPEF) OUTPUT_ODB=$(ECO_ODB) STAGE=eco \
	  $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/scripts/eco.tcl

# Hold ECO without new routing: SLVT twins of the macro clock buffers
ECO_SPEF := $(BUILD)/5_3_eco.spef
VT_ODB   := $(BUILD)/5_4_eco_vt.odb

eco-vt: eco
	$(STAMP) eco-spef --inputs $(ECO_ODB) flow/scripts/extract.tcl $(COMMON) --outputs $(ECO_SPEF) -- \
	  env INPUT_ODB=$(ECO_ODB) OUTPUT_SPEF=$(ECO_SPEF) STAGE=extract \
	  $(OPENROAD) -log $(LOGS)/5_3_extract.log flow/scripts/extract.tcl
	$(STAMP) eco-vt --inputs $(ECO_ODB) $(ECO_SPEF) flow/scripts/eco_vt.tcl $(COMMON) --outputs $(VT_ODB) -- \
	  env INPUT_ODB=$(ECO_ODB) INPUT_SPEF=$(ECO_SPEF) OUTPUT_ODB=$(VT_ODB) STAGE=eco_vt \
	  $(OPENROAD) -log $(LOGS)/5_4_eco_vt.log flow/scripts/eco_vt.tcl

finish: eco-vt
	@mkdir -p $(FINAL)
	$(STAMP) finish --inputs $(VT_ODB) flow/scripts/finish.tcl $(COMMON) \
	  --outputs $(FINAL)/6_final.odb $(FINAL)/6_final.def $(FINAL)/6_final.v $(FINAL)/6_final.spef -- \
	  env INPUT_ODB=$(VT_ODB) OUTPUT_ODB=$(FINAL)/6_final.odb OUTPUT_DEF=$(FINAL)/6_final.def \
	  OUTPUT_VERILOG=$(FINAL)/6_final.v OUTPUT_SPEF=$(FINAL)/6_final.spef STAGE=final \
	  $(OPENROAD) -log $(LOGS)/6_finish.log flow/scripts/finish.tcl

gds: finish
	$(STAMP) gds --inputs $(FINAL)/6_final.def flow/scripts/gds.py --outputs $(FINAL)/6_final.gds $(FINAL_PNG) -- \
	  klayout -zz -r flow/scripts/gds.py -rd def_file=$(FINAL)/6_final.def \
	  -rd gds_file=$(FINAL)/6_final.gds -rd png_file=$(FINAL_PNG)

# Floorplan picture of the final database, the source of doc/layout.png
FLOORPLAN_PNG := $(BUILD)/ravine_tmx_floorplan.png

floorplan-picture: finish
	$(STAMP) floorplan-picture --inputs $(FINAL)/6_final.odb flow/scripts/picture_floorplan.py \
	  --outputs $(FLOORPLAN_PNG) -- \
	  env INPUT_ODB=$(FINAL)/6_final.odb OUTPUT_PNG=$(FLOORPLAN_PNG) \
	  $(OPENROAD) -python flow/scripts/picture_floorplan.py

# Hand-off views for chip integration: copies of the final GDS, netlist and
# SPEF, the abstract, one Liberty model per corner (one OpenROAD session each)
# and a standalone SDC per mode
VIEWS := $(BUILD)/views
MEAN_ARRIVAL := /opt/signoff/sdc.tcl

views: gds
	@mkdir -p $(VIEWS)
	$(STAMP) views-files --inputs $(FINAL)/6_final.gds $(FINAL)/6_final.v $(FINAL)/6_final.spef \
	  --outputs $(VIEWS)/ravine_tmx.gds $(VIEWS)/ravine_tmx.v $(VIEWS)/ravine_tmx.spef -- \
	  bash -c "$(foreach kind,gds v spef,cp $(FINAL)/6_final.$(kind) $(VIEWS)/ravine_tmx.$(kind) &&) true"
	$(STAMP) views-ss --inputs $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/scripts/views.tcl $(SDC) \
	  --outputs $(VIEWS)/ravine_tmx_SS.lib $(VIEWS)/ravine_tmx.lef -- \
	  env CORNER=SS INPUT_ODB=$(FINAL)/6_final.odb INPUT_SPEF=$(FINAL)/6_final.spef OUTPUT_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/7_views_ss.log flow/scripts/views.tcl
	$(STAMP) views-ff --inputs $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/scripts/views.tcl $(SDC) \
	  --outputs $(VIEWS)/ravine_tmx_FF.lib -- \
	  env CORNER=FF INPUT_ODB=$(FINAL)/6_final.odb INPUT_SPEF=$(FINAL)/6_final.spef OUTPUT_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/7_views_ff.log flow/scripts/views.tcl
	$(STAMP) views-sdc-func --inputs $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/scripts/write_views_sdc.tcl \
	  $(COMMON) $(MEAN_ARRIVAL) --outputs $(VIEWS)/ravine_tmx_func.sdc -- \
	  env MODE=func INPUT_ODB=$(FINAL)/6_final.odb INPUT_SPEF=$(FINAL)/6_final.spef OUTPUT_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/7_views_sdc_func.log flow/scripts/write_views_sdc.tcl
	$(STAMP) views-sdc-shift --inputs $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/scripts/write_views_sdc.tcl \
	  $(COMMON) $(MEAN_ARRIVAL) --outputs $(VIEWS)/ravine_tmx_shift.sdc -- \
	  env MODE=shift INPUT_ODB=$(FINAL)/6_final.odb INPUT_SPEF=$(FINAL)/6_final.spef OUTPUT_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/7_views_sdc_shift.log flow/scripts/write_views_sdc.tcl

# The abstract routed from a small top, and the standalone SDCs in plain OpenSTA
views-check: views
	tests/views/trial_route.sh --views $(VIEWS) --work build/views_check/trial
	tests/views/check_sdc.sh --views $(VIEWS) --work build/views_check/sdc

# Check, hold and clock-to-output arcs of the Liberty models against the
# flow's own timing of the final database, one corner a session. A failure is
# tolerated only while it stands in signoff/pending under own:liberty_arcs.
LIBERTY_ARCS = env VIEWS=$(1) INPUT_ODB=$(2).odb INPUT_SPEF=$(2).spef REPORT=$(3) \
	  $(OPENROAD) -log $(basename $(3)).log tests/views/check_liberty_arcs.tcl \
	  || grep -q '^own:liberty_arcs ' signoff/pending

liberty-arcs: views
	@mkdir -p build/reports
	$(call LIBERTY_ARCS,$(VIEWS),$(FINAL)/6_final,build/reports/liberty_arcs.txt)

# Project reports on the final database, tables in build/reports. Gray and
# clock reports load one corner a session.
REPORTS      := build/reports
FINAL_INPUTS := INPUT_ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef

layout-reports: finish
	@mkdir -p $(REPORTS)
	env DATABASES="$(FLOORPLAN_ODB) $(PLACED_ODB) $(FINAL)/6_final.odb" REPORT=$(REPORTS)/vt.txt \
	  $(OPENROAD) -log $(LOGS)/report_vt.log scripts/report_vt.tcl
	env $(FINAL_INPUTS) CORNER=SS REPORT=$(REPORTS)/gray_ss.txt \
	  $(OPENROAD) -log $(LOGS)/report_gray_ss.log scripts/report_gray.tcl
	env $(FINAL_INPUTS) CORNER=FF REPORT=$(REPORTS)/gray_ff.txt \
	  $(OPENROAD) -log $(LOGS)/report_gray_ff.log scripts/report_gray.tcl
	env $(FINAL_INPUTS) MODE=func CORNER=SS REPORT=$(REPORTS)/clocks_func_ss.txt \
	  $(OPENROAD) -log $(LOGS)/report_clocks_func_ss.log scripts/report_clocks.tcl
	env $(FINAL_INPUTS) MODE=func CORNER=FF REPORT=$(REPORTS)/clocks_func_ff.txt \
	  $(OPENROAD) -log $(LOGS)/report_clocks_func_ff.log scripts/report_clocks.tcl
	env $(FINAL_INPUTS) MODE=shift CORNER=SS REPORT=$(REPORTS)/clocks_shift_ss.txt \
	  $(OPENROAD) -log $(LOGS)/report_clocks_shift_ss.log scripts/report_clocks.tcl
	env $(FINAL_INPUTS) MODE=shift CORNER=FF REPORT=$(REPORTS)/clocks_shift_ff.txt \
	  $(OPENROAD) -log $(LOGS)/report_clocks_shift_ff.log scripts/report_clocks.tcl
	env INPUT_ODB=$(FINAL)/6_final.odb $(OPENROAD) -log $(LOGS)/check_lane_outputs.log \
	  scripts/check_lane_outputs.tcl > $(REPORTS)/lane_outputs.txt
	env INPUT_ODB=$(FINAL)/6_final.odb $(OPENROAD) -log $(LOGS)/report_pins.log \
	  scripts/report_pins.tcl > $(REPORTS)/pins.txt

# Project checks that sign-off does not make
model-check:
	python3 model/gen_cases.py --check

xcheck:
	env DESKEW_DEPTH=$(DESKEW_DEPTH) tests/xcheck/run.sh

scan-shift: finish
	tests/scan/run.sh --odb $(FINAL)/6_final.odb --work build/sim/scan_final

ci-floorplan: place
	env PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk \
	  $(OPENROAD) -threads 4 scripts/check_floorplan.tcl

# Sign-off: each --only run gets its own folder, since a run empties it
SIGNOFF := signoff run signoff/ravine_tmx.toml -j $(THREADS)

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/ci_early

# The README's test command
ci: model-check xcheck ci-function ci-flow ci-floorplan ci-early

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

SIGNOFF_INPUTS := gds views views-check liberty-arcs layout-reports floorplan-picture scan-shift xcheck model-check

signoff: $(SIGNOFF_INPUTS)
	signoff run signoff/ravine_tmx.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/ravine_tmx

# The release bars, with the faults that only a release plants
release: $(SIGNOFF_INPUTS)
	signoff run signoff/ravine_tmx.toml --release -j $(THREADS) --out build/signoff/release

# Drop inside and outside the reserved M7 band, from the sign-off run's IR results
drop-report:
	python3 scripts/report_drop.py --ir-dir build/signoff/ravine_tmx/ir --def $(FINAL)/6_final.def

clean:
	rm -rf $(BUILD)

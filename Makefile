# Wight-DPD implementation

NUM_THREADS ?= 4
SIGNOFF_JOBS ?= 8
FLOW_HOME ?= /opt/orfs/flow
RTL_LIST ?= rtl/files.f
STAGE_TIMEOUT ?= 7200
export NUM_THREADS FLOW_HOME RTL_LIST

BUILD := build/wight_dpd
LOGS := $(BUILD)/logs
STAMP := python3 scripts/stage_stamp.py --timeout $(STAGE_TIMEOUT)
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
CONFIG := signoff/wight_dpd_1_1_2.toml
SESSION := flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pdn global_place place spares picture picture-final cts route eco finish views write-views \
	signoff ci ci-function ci-flow ci-early check-floorplan check-demo clean-flow

all: place picture

$(LOGS):
	mkdir -p $@

# Synthesis
synth: | $(LOGS)
	@$(STAMP) $(BUILD)/1_synth.stamp --lists $(RTL_LIST) \
		--inputs flow/synth.tcl flow/abc_speed.script flow/settings.tcl scripts/unit_cells.py \
		--settings RTL_LIST=$(RTL_LIST) \
		--outputs $(BUILD)/1_synth.v --log $(LOGS)/1_synth.log -- \
		sh -c 'yosys -c flow/synth.tcl && python3 scripts/unit_cells.py $(BUILD)/reports/synth_stat.json $(BUILD)/reports/synth_units.txt'

# Floorplan
floorplan: synth
	@$(STAMP) $(BUILD)/2_floorplan.stamp \
		--inputs $(BUILD)/1_synth.v flow/floorplan.tcl $(SESSION) \
		--outputs $(BUILD)/2_floorplan.odb --log $(LOGS)/2_floorplan.log -- \
		$(OPENROAD) flow/floorplan.tcl

# Power grid
pdn: floorplan
	@$(STAMP) $(BUILD)/3_pdn.stamp \
		--inputs $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SESSION) \
		--outputs $(BUILD)/3_pdn.odb --log $(LOGS)/3_pdn.log -- \
		$(OPENROAD) flow/pdn.tcl

# Scan swap, global placement and chain stitching
global_place: pdn
	@$(STAMP) $(BUILD)/4_1_global_place.stamp \
		--inputs $(BUILD)/3_pdn.odb flow/global_place.tcl flow/scan.tcl $(SESSION) \
		--outputs $(BUILD)/4_1_global_place.odb --log $(LOGS)/4_1_global_place.log -- \
		$(OPENROAD) flow/global_place.tcl

# Repair, legalization and reports
place: global_place
	@$(STAMP) $(BUILD)/4_place.stamp \
		--inputs $(BUILD)/4_1_global_place.odb flow/place.tcl $(SESSION) \
		--outputs $(BUILD)/4_place.odb --log $(LOGS)/4_place.log -- \
		$(OPENROAD) flow/place.tcl

# Picture of the placed design, colored by unit
picture: place
	$(OPENROAD) flow/picture.tcl
	python3 flow/picture.py $(BUILD)/reports/4_place_cells.tsv $(BUILD)/reports/4_place.png 1600

# Picture of the final layout for the README
picture-final: finish
	PICTURE_ODB=$(BUILD)/7_final.odb PICTURE_TSV=$(BUILD)/reports/7_final_cells.tsv $(OPENROAD) flow/picture.tcl
	python3 flow/picture.py $(BUILD)/reports/7_final_cells.tsv $(BUILD)/reports/7_final.png 1600

# Spare cells on a grid in the whitespace
spares: place
	@$(STAMP) $(BUILD)/4_spares.stamp \
		--inputs $(BUILD)/4_place.odb flow/spares.tcl flow/settings.tcl \
		--outputs $(BUILD)/4_spares.odb --log $(LOGS)/4_spares.log -- \
		$(OPENROAD) flow/spares.tcl

# Clock tree and timing repair
cts: spares
	@$(STAMP) $(BUILD)/5_cts.stamp \
		--inputs $(BUILD)/4_spares.odb flow/cts.tcl $(SESSION) \
		--outputs $(BUILD)/5_cts.odb --log $(LOGS)/5_cts.log -- \
		$(OPENROAD) flow/cts.tcl

# Routing
route: cts
	@$(STAMP) $(BUILD)/6_route.stamp \
		--inputs $(BUILD)/5_cts.odb flow/route.tcl $(SESSION) \
		--outputs $(BUILD)/6_route.odb --log $(LOGS)/6_route.log -- \
		$(OPENROAD) flow/route.tcl

# Final database, GDS and hand-off views
# Timing ECO on the routed database
eco: route
	@$(STAMP) $(BUILD)/6_eco.stamp \
		--inputs $(BUILD)/6_route.odb flow/eco.tcl $(SESSION) \
		--outputs $(BUILD)/6_eco.odb --log $(LOGS)/6_eco.log -- \
		$(OPENROAD) flow/eco.tcl

finish: eco
	@$(STAMP) $(BUILD)/7_final.stamp \
		--inputs $(BUILD)/6_eco.odb flow/finish.tcl flow/gds.py $(SESSION) \
		--outputs $(BUILD)/7_final.odb $(BUILD)/7_final.gds --log $(LOGS)/7_final.log -- \
		sh -c '$(OPENROAD) flow/finish.tcl && klayout -b -r flow/gds.py'

# Hand-off views under the block's own name
# The timing models of both modes at SS and FF are rebuilt from flat timing
# of the final netlist, then compared with it at every port pin.
VIEWS := build/views
MODELS := func_ss func_ff shift_ss shift_ff
MODEL_SCRIPTS := flow/models.sh flow/timing_model.tcl flow/model_session.tcl flow/model_lib.py flow/port_timing.tcl
views: finish
	@$(MAKE) --no-print-directory write-views

# Write and check the views of the final database in $(BUILD)
write-views:
	mkdir -p $(VIEWS)
	cp $(BUILD)/7_final.gds $(VIEWS)/wight_dpd.gds
	cp $(BUILD)/7_final.v $(VIEWS)/wight_dpd.v
	cp $(BUILD)/7_final.spef $(VIEWS)/wight_dpd.spef
	VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/abstract.tcl
	VIEWS_MODE=func VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views_sdc.tcl
	VIEWS_MODE=shift VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views_sdc.tcl
	@$(STAMP) $(BUILD)/models.stamp \
		--inputs $(BUILD)/7_final.v $(BUILD)/7_final.spef $(VIEWS)/wight_dpd_func.sdc $(VIEWS)/wight_dpd_shift.sdc \
		$(MODEL_SCRIPTS) $(SESSION) \
		--outputs $(foreach model,$(MODELS),$(BUILD)/models/$(model).lib) --log $(LOGS)/models.log -- \
		env VIEWS_DIR=$(VIEWS) MODEL_BUILD=$(BUILD) sh flow/models.sh
	for model in $(MODELS); do cp $(BUILD)/models/$$model.lib $(VIEWS)/wight_dpd_$$model.lib; done
	VIEWS_DIR=$(VIEWS) VIEWS_BUILD=$(BUILD) scripts/check_views.tcl
	VIEWS_DIR=$(VIEWS) python3 scripts/model_compare.py
	@echo "views: wrote $(VIEWS)"

# CI: flow through global placement with its checks
ci-flow: global_place
	CHECK_SDC=constraints/flow.sdc $(OPENROAD) scripts/check_flow.tcl
	CHECK_SDC=constraints/func.sdc $(OPENROAD) scripts/check_flow.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

ci-early: global_place
	signoff run $(CONFIG) --early $(BUILD)/4_1_global_place.odb

check-floorplan: spares
	CHECK_ODB=$(BUILD)/4_spares.odb CHECK_CELLS=1 $(OPENROAD) scripts/check_flow.tcl
	CHECK_ODB=$(BUILD)/4_spares.odb CHECK_CELLS=1 $(OPENROAD) scripts/check_floorplan.tcl

# Each check must fail on its own bad input
check-demo: views
	sh scripts/check_demo.sh
	bash tests/checks/scan_shift_bad.sh
	bash tests/checks/four_state_bad.sh
	bash tests/checks/slvt_share_bad.sh
	bash tests/checks/shift_timing_bad.sh
	bash tests/checks/clock_report_bad.sh
	bash tests/checks/active_swap_bad.sh
	bash tests/checks/check_views_bad.sh
	bash tests/checks/model_compare_bad.sh

# Sign-off: the command on the final database in the working bars, then in
# the release bars in a folder of its own, with the own checks beside it.
# The sign-off lane starts once the views are built, so run make with -j2 or
# more, and -k so that one lane's failure leaves the other running.
# SIGNOFF_ARGS=--record writes the working run's figures to runs/signoff.csv,
# which the release run's record check then compares.
SIGNOFF_ARGS ?=
SIGNOFF_LANES := signoff-lane own-lane
.PHONY: $(SIGNOFF_LANES)

signoff: $(SIGNOFF_LANES)
	@status=0; \
	for log in signoff own_checks; do \
		cat build/checks/$$log.log; \
		tail -1 build/checks/$$log.status | grep -qx 0 || status=1; \
	done; \
	exit $$status

# Run one lane's commands, keep its log and exit status, and go on
LANE = mkdir -p build/checks; \
	( $(2) ) > build/checks/$(1).log 2>&1; echo $$? > build/checks/$(1).status

signoff-lane: views
	@$(call LANE,signoff,result=0; \
		signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || result=1; \
		signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/wight_dpd_1_1_2-release || result=1; \
		exit $$result)

own-lane: finish
	@$(call LANE,own_checks,result=0; \
		bash scripts/own_checks.sh || result=1; \
		bash tests/restart/seen_failing.sh || result=1; \
		exit $$result)

# CI: bench, coverage and mutants on the RTL, the flow through global
# placement with its checks, and the early sign-off of the placed database
ci:
	@bash scripts/ci.sh

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci-function -j $(SIGNOFF_JOBS)

clean-flow:
	rm -rf $(BUILD) build/flow


# Release 1.1.1 ECO stages
# These are the all-layer ECO's targets as the Makefile held them at commit
# 1d69d2f, where they run. The Makefile no longer includes them.

# Release 1.1: functional ECO and spare cells on release 1.0.1's routed
# database. The patched RTL and bench are laid out in a copy, and each stage
# writes to $(PATCH), so the release's database and views stay as they are.
PATCH := build/patch
PATCH_SRC := $(PATCH)/src
PATCH_LOGS := $(PATCH)/logs
PATCH_FLOW := flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc)
export PATCH_DIR := $(PATCH)

$(PATCH_LOGS):
	mkdir -p $@

patch-src:
	@bash eco/flow/patch_src.sh $(PATCH_SRC)

# Synthesis of the patched RTL with the release's settings
patch-synth: patch-src | $(PATCH_LOGS)
	@$(STAMP) $(PATCH)/1_synth.stamp --lists $(PATCH_SRC)/rtl/files.f \
		--inputs eco/rtl.patch $(wildcard eco/tb.patch) eco/flow/patch_src.sh eco/flow/synth.tcl \
		flow/synth.tcl flow/abc_speed.script flow/settings.tcl \
		--outputs $(PATCH)/1_synth.v --log $(PATCH_LOGS)/1_synth.log -- \
		yosys -c eco/flow/synth.tcl

# Changed registers' cones into the routed database, proved against the
# patched synthesis
patch-netlist: patch-synth eco
	@$(STAMP) $(PATCH)/2_netlist.stamp \
		--inputs $(BUILD)/6_eco.odb $(BUILD)/1_synth.v $(BUILD)/scan_chains.txt $(PATCH)/1_synth.v \
		eco/flow/netlist.tcl eco/flow/cone_diff.py eco/flow/cone_prove.py flow/settings.tcl flow/scan.tcl \
		--outputs $(PATCH)/2_netlist.odb $(PATCH)/2_netlist.v $(PATCH)/changed_nets.txt $(PATCH)/scan_chains.txt \
		--log $(PATCH_LOGS)/2_netlist.log -- \
		$(OPENROAD) eco/flow/netlist.tcl

# Spare cells on a grid in the whitespace
patch-spares: patch-netlist
	@$(STAMP) $(PATCH)/3_spares.stamp \
		--inputs $(PATCH)/2_netlist.odb eco/flow/spares.tcl $(PATCH_FLOW) \
		--outputs $(PATCH)/3_spares.odb --log $(PATCH_LOGS)/3_spares.log -- \
		$(OPENROAD) eco/flow/spares.tcl

# New cells placed with every start cell locked
patch-place: patch-spares
	@$(STAMP) $(PATCH)/4_place.stamp \
		--inputs $(PATCH)/3_spares.odb $(BUILD)/6_eco.odb eco/flow/place.tcl $(PATCH_FLOW) \
		--outputs $(PATCH)/4_place.odb --log $(PATCH_LOGS)/4_place.log -- \
		$(OPENROAD) eco/flow/place.tcl

# Changed nets rerouted and repaired
patch-route: patch-place
	@$(STAMP) $(PATCH)/5_route.stamp \
		--inputs $(PATCH)/4_place.odb $(PATCH)/changed_nets.txt $(BUILD)/6_eco.odb eco/flow/route.tcl flow/eco.tcl $(PATCH_FLOW) \
		--outputs $(PATCH)/5_route.odb --log $(PATCH_LOGS)/5_route.log -- \
		$(OPENROAD) eco/flow/route.tcl

# Fill, extraction and GDS
patch-finish: patch-route
	@$(STAMP) $(PATCH)/7_final.stamp \
		--inputs $(PATCH)/5_route.odb $(BUILD)/6_eco.odb eco/flow/finish.tcl flow/eco.tcl eco/flow/gds.py $(PATCH_FLOW) \
		--outputs $(PATCH)/7_final.odb $(PATCH)/7_final.gds --log $(PATCH_LOGS)/7_final.log -- \
		sh -c '$(OPENROAD) eco/flow/finish.tcl && klayout -b -r eco/flow/gds.py'

# The ECO built again from the same release database in a folder of its own,
# then compared with the first build file by file
PATCH_REPEAT := build/patch_repeat
patch-repeat: patch-finish
	$(MAKE) --no-print-directory patch-finish PATCH=$(PATCH_REPEAT)
	bash eco/flow/compare_builds.sh $(PATCH) $(PATCH_REPEAT)

# Picture of the ECO layout with the spares and the changed cells marked
patch-picture: patch-finish
	$(OPENROAD) eco/flow/picture.tcl
	python3 eco/flow/picture.py $(PATCH)/reports/7_final_cells.tsv $(PATCH)/reports/7_final_marks.tsv \
		$(PATCH)/reports/7_final_patch.png 1600

# The ECO's views, by the release's view scripts in a root of their own
patch-views: patch-finish
	bash eco/flow/views_root.sh $(PATCH)/views_root $(PATCH)
	env MODEL_COMPARE_DIR=$(PATCH)/checks/model_compare CHECK_VIEWS_DIR=$(PATCH)/checks/check_views \
		$(MAKE) --no-print-directory -C $(PATCH)/views_root write-views BUILD=$(PATCH) VIEWS=$(PATCH)/views

# Mutants of the handshake lines that the patch changes, against the bench
patch-mutants: patch-src
	bash tests/eco/mutants.sh

# CI: the ECO configuration's lock, design and bench on the patched copy
ci-patch: patch-src
	signoff run signoff/wight_dpd_patch.toml --only lock,design,bench \
		--out build/signoff/ci-patch -j $(SIGNOFF_JOBS)

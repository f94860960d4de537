# Release 1.2: metal-only ECO on the spare cells of release 1.1.1's final
# database. The patched copy and every stage live in $(METAL). These targets
# run at commit 1d69d2f, whose Makefile includes this file and the release
# 1.1.1 stages. The Makefile no longer includes them.

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_LOGS := $(METAL)/logs
METAL_ENV := METAL_DIR=$(METAL) METAL_START_DIR=$(PATCH)

.PHONY: metal-src metal-synth metal-netlist metal-route metal-finish metal-picture metal-views \
	metal-mutants metal-seen-failing ci-metal

$(METAL_LOGS):
	mkdir -p $@

metal-src:
	@bash eco/metal/flow/metal_src.sh $(METAL_SRC)

# Synthesis of the patched RTL with the release's settings
metal-synth: metal-src | $(METAL_LOGS)
	@$(STAMP) $(METAL)/1_synth.stamp --lists $(METAL_SRC)/rtl/files.f \
		--inputs eco/rtl.patch eco/tb.patch eco/metal/rtl.patch $(wildcard eco/metal/tb.patch) \
		eco/flow/patch_src.sh eco/metal/flow/metal_src.sh eco/flow/synth.tcl \
		flow/synth.tcl flow/abc_speed.script flow/settings.tcl \
		--outputs $(METAL)/1_synth.v --log $(METAL_LOGS)/1_synth.log -- \
		env PATCH_DIR=$(METAL) PATCH_RTL_LIST=$(METAL_SRC)/rtl/files.f yosys -c eco/flow/synth.tcl

# Changed logic on the nearest free spares, and the clock pin moves
metal-netlist: metal-synth patch-finish
	@$(STAMP) $(METAL)/2_netlist.stamp \
		--inputs $(PATCH)/7_final.odb $(PATCH)/1_synth.v $(PATCH)/scan_chains.txt $(METAL)/1_synth.v \
		eco/metal/flow/netlist.tcl eco/metal/flow/metal_diff.py eco/flow/cone_diff.py eco/flow/cone_prove.py \
		flow/settings.tcl flow/scan.tcl \
		--outputs $(METAL)/2_netlist.odb $(METAL)/2_netlist.v $(METAL)/changed_nets.txt $(METAL)/used_spares.txt \
		$(METAL)/scan_chains.txt --log $(METAL_LOGS)/2_netlist.log -- \
		env $(METAL_ENV) $(OPENROAD) eco/metal/flow/netlist.tcl

# Changed nets routed, every other wire held
metal-route: metal-netlist
	@$(STAMP) $(METAL)/5_route.stamp \
		--inputs $(METAL)/2_netlist.odb $(METAL)/changed_nets.txt $(METAL)/used_spares.txt \
		eco/metal/flow/route.tcl eco/flow/route.tcl flow/eco.tcl $(PATCH_FLOW) \
		--outputs $(METAL)/5_route.odb --log $(METAL_LOGS)/5_route.log -- \
		env $(METAL_ENV) $(OPENROAD) eco/metal/flow/route.tcl

# Comparison with the start, extraction and GDS
metal-finish: metal-route
	@$(STAMP) $(METAL)/7_final.stamp \
		--inputs $(METAL)/5_route.odb $(PATCH)/7_final.odb eco/metal/flow/finish.tcl eco/flow/finish.tcl \
		flow/eco.tcl eco/flow/gds.py flow/gds.py $(PATCH_FLOW) \
		--outputs $(METAL)/7_final.odb $(METAL)/7_final.gds --log $(METAL_LOGS)/7_final.log -- \
		sh -c 'env $(METAL_ENV) $(OPENROAD) eco/metal/flow/finish.tcl && env PATCH_DIR=$(METAL) klayout -b -r eco/flow/gds.py'

# The metal ECO's views, by the release's view scripts in a root of their own
metal-views: metal-finish
	bash eco/flow/views_root.sh $(METAL)/views_root $(METAL)
	env MODEL_COMPARE_DIR=$(METAL)/checks/model_compare CHECK_VIEWS_DIR=$(METAL)/checks/check_views \
		$(MAKE) --no-print-directory -C $(METAL)/views_root write-views BUILD=$(METAL) VIEWS=$(METAL)/views

# CI: the metal ECO configuration's lock, design and bench on the patched copy
ci-metal: metal-src
	signoff run signoff/wight_dpd_metal.toml --only lock,design,bench \
		--out build/signoff/ci-metal -j $(SIGNOFF_JOBS)

# Layout picture with the used and unused spares and the changed nets' wires
metal-picture: metal-finish
	env METAL_DIR=$(METAL) $(OPENROAD) eco/metal/flow/picture.tcl
	python3 eco/metal/flow/picture.py $(METAL)/reports/7_final_cells.tsv $(METAL)/reports/7_final_marks.tsv \
		$(METAL)/reports/7_final_wires.tsv $(METAL)/reports/7_final_metal.png 1600

# Mutants of the release 1.2 lines, against its bench
metal-mutants: metal-src
	bash tests/metal/mutants.sh

# Release 1.2's new tests on release 1.1's RTL, each at its own failing line
metal-seen-failing: metal-src
	bash tests/metal/seen_failing.sh

# The second build of release 1.1.1 waits for the metal ECO, so that no two
# routing stages, about 20 GB each, run at once
patch-repeat: | metal-finish

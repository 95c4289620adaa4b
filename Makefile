# Butare-PS flow targets

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow

# ABC stalls with a long TMPDIR or no terminal type
export TMPDIR := /tmp
export TERM ?= xterm
# Python orders sets of names by a hash seed drawn at each start, so the
# scripts' database edits could differ between runs. The seed is fixed.
export PYTHONHASHSEED := 0
VARIANT ?= base
RTL_DIR ?= $(CURDIR)/rtl

BUILD := build/flow/$(VARIANT)
RESULTS := build/orfs/results/ihp-sg13g2/butare_ps/$(VARIANT)
LOGS := build/orfs/logs/ihp-sg13g2/butare_ps/$(VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(VARIANT) RTL_DIR=$(RTL_DIR)
ODB_PYTHON := openroad -python -exit -no_splash
ODB_TCL := openroad -exit -no_init -no_splash -threads 4
setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
FLOORPLAN_UTILIZATION ?= $(call setting,FLOORPLAN_UTILIZATION)
DONT_USE_CELLS = $(shell $(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')

# Stages from the clock tree on run with more threads, pinned so that they repeat.
ROUTE_CORES ?= 8
ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES)
CTS_FILES = flow/cts_trunk.tcl flow/cts_sram.tcl flow/cts_post.tcl flow/test_repair.tcl flow/set_rc.tcl $(SDC_FILES)

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES = $(sort $(wildcard sdc/*.sdc))
FLOORPLAN_FILES = flow/floorplan_util.py flow/scan_swap.py flow/place_macros.py flow/place_pins.py \
  flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl

.PHONY: all synth floorplan global-place place cts global-route route eco hold final gds reports views signoff base-signoff ci-flow ci-checks \
  early check-floorplan picture report clean FORCE
all: place

# A stage's .inputs file holds a hash of its input files and settings and is
# rewritten only when that hash changes, so make's date check follows content.
# $(1) is the list of files, $(2) the settings.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F) changed"; fi
endef

# Synthesis reads only some of the settings, so a floorplan or placement
# setting does not cost a new synthesis.
SYNTH_SETTINGS = $(shell grep -E '^(export )?(PLATFORM|DESIGN|VERILOG|SDC|SRAM|ADDITIONAL|CORNERS|SYNTH|ABC)' flow/config.mk)

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES),$(RTL_DIR) $(SYNTH_SETTINGS))

$(BUILD)/floorplan.inputs: $(BUILD)/synth.inputs FORCE
	$(call stamp,$< flow/config.mk $(SDC_FILES) $(FLOORPLAN_FILES),$(FLOORPLAN_UTILIZATION))

$(BUILD)/global_place.inputs: $(BUILD)/floorplan.inputs FORCE
	$(call stamp,$< flow/global_place_post.tcl flow/dout_flops.py flow/scan_stitch.py flow/test_trees.py,)

$(BUILD)/place.inputs: $(BUILD)/global_place.inputs FORCE
	$(call stamp,$< flow/resize_pre.tcl flow/place_repair.tcl,)

$(BUILD)/cts.inputs: $(BUILD)/place.inputs FORCE
	$(call stamp,$< $(CTS_FILES),$(ROUTE_CORES))

$(BUILD)/global_route.inputs: $(BUILD)/cts.inputs FORCE
	$(call stamp,$< flow/fastroute.tcl,)

$(BUILD)/route.inputs: $(BUILD)/global_route.inputs FORCE
	$(call stamp,$<,)

$(BUILD)/eco.inputs: $(BUILD)/route.inputs FORCE
	$(call stamp,$< flow/route_eco.tcl flow/sram_clock.tcl flow/extract.tcl flow/set_rc.tcl,)

$(BUILD)/hold.inputs: $(BUILD)/eco.inputs FORCE
	$(call stamp,$< flow/hold_scan.tcl flow/hold_eco.tcl flow/corner_libs.tcl flow/reroute.tcl flow/extract.tcl flow/set_rc.tcl $(SDC_FILES),)

$(BUILD)/final.inputs: $(BUILD)/hold.inputs FORCE
	$(call stamp,$<,)

$(BUILD)/reports.inputs: $(BUILD)/final.inputs FORCE
	$(call stamp,$< flow/extract.tcl flow/report_modes.tcl flow/write_views.tcl flow/corner_libs.tcl $(SDC_FILES),)

# synthesis
synth: $(BUILD)/synth.done
$(BUILD)/synth.done: $(BUILD)/synth.inputs
	@echo "== synthesis ($(VARIANT), $(RTL_DIR))"
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# floorplan: constraints, planned utilization, ORFS floorplan, scan swap, SRAMs and pins,
# rows, grid. The constraints are read here, so a change to them costs no
# new synthesis.
floorplan: $(BUILD)/floorplan.done
$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs $(BUILD)/synth.done
	@echo "== floorplan ($(VARIANT))"
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp sdc/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION) DIE_AREA="$(call setting,DIE_AREA)" CORE_AREA="$(call setting,CORE_AREA)" \
	  $(ODB_PYTHON) flow/floorplan_util.py $(RESULTS)/1_synth.odb $(BUILD)/floorplan.json
	$(ORFS) do-2_1_floorplan
	$(ODB_PYTHON) flow/scan_swap.py $(RESULTS)/2_1_floorplan.odb $(BUILD)/scan.odb $(BUILD)/scan.json
	MACRO_HALO=$(call setting,MACRO_HALO) MACRO_SIDE_HALO=$(call setting,MACRO_SIDE_HALO) ROUTING_CHANNEL=$(call setting,ROUTING_CHANNEL) MACRO_GAP=$(call setting,MACRO_GAP) \
	  $(ODB_PYTHON) flow/place_macros.py $(BUILD)/scan.odb $(BUILD)/macros.odb
	$(ODB_PYTHON) flow/place_pins.py $(BUILD)/macros.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	rm -f $(BUILD)/scan.odb $(BUILD)/macros.odb
	touch $@

# global placement; the pins are placed already, so the pin placer is skipped
# The chains are stitched on the globally placed cells, ahead of resizing, so
# that repair_design buffers the new nets and legalization places the latches.
global-place: $(BUILD)/global_place.done
$(BUILD)/global_place.done: $(BUILD)/global_place.inputs $(BUILD)/floorplan.done
	@echo "== global placement ($(VARIANT))"
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	@echo "== read data flops ($(VARIANT))"
	MACRO_HALO=$(call setting,MACRO_HALO) $(ODB_PYTHON) flow/dout_flops.py $(RESULTS)/3_3_place_gp.odb $(BUILD)/dout.odb
	mv $(BUILD)/dout.odb $(RESULTS)/3_3_place_gp.odb
	@echo "== scan stitching ($(VARIANT))"
	$(ODB_PYTHON) flow/scan_stitch.py $(RESULTS)/3_3_place_gp.odb $(BUILD)/stitched.odb $(BUILD)/scan_chains.json
	mv $(BUILD)/stitched.odb $(RESULTS)/3_3_place_gp.odb
	@echo "== test control trees ($(VARIANT))"
	$(ODB_PYTHON) flow/test_trees.py $(RESULTS)/3_3_place_gp.odb $(BUILD)/trees.odb
	mv $(BUILD)/trees.odb $(RESULTS)/3_3_place_gp.odb
	touch $@

# resizing, detailed placement and setup repair
# ORFS resizes only for slew and load before detailed placement, so setup is
# repaired here with placement parasitics and the cells legalized again.
place: $(BUILD)/place.done
$(BUILD)/place.done: $(BUILD)/place.inputs $(BUILD)/global_place.done
	@echo "== detailed placement ($(VARIANT))"
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_6_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	@echo "== setup repair ($(VARIANT))"
	INPUT=$(RESULTS)/3_5_place_dp.odb OUTPUT=$(RESULTS)/3_6_place_repair.odb \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ODB_TCL) -log $(LOGS)/3_6_place_repair.log flow/place_repair.tcl > /dev/null \
	  || { tail -20 $(LOGS)/3_6_place_repair.log; exit 1; }
	grep '^place_repair:' $(LOGS)/3_6_place_repair.log
	cp $(RESULTS)/3_6_place_repair.odb $(RESULTS)/3_place.odb
	touch $@

# clock tree, with timing repair at both corners in the hook
cts: $(BUILD)/cts.done
$(BUILD)/cts.done: $(BUILD)/cts.inputs $(BUILD)/place.done
	@echo "== clock tree ($(VARIANT))"
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_ROUTE) do-4_1_cts
	@echo "== test-mode repair ($(VARIANT))"
	INPUT=$(RESULTS)/4_1_cts.odb OUTPUT=$(BUILD)/test_repair.odb DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(LOGS)/4_2_test_repair.log flow/test_repair.tcl > /dev/null \
	  || { tail -20 $(LOGS)/4_2_test_repair.log; exit 1; }
	grep '^test_repair:' $(LOGS)/4_2_test_repair.log
	mv $(BUILD)/test_repair.odb $(RESULTS)/4_1_cts.odb
	$(ORFS_ROUTE) do-4_cts
	touch $@

# global routing with repair at global-route parasitics and antenna repair
global-route: $(BUILD)/global_route.done
$(BUILD)/global_route.done: $(BUILD)/global_route.inputs $(BUILD)/cts.done
	@echo "== global route ($(VARIANT))"
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_ROUTE) do-5_1_grt
	touch $@

# detailed routing
route: $(BUILD)/route.done
$(BUILD)/route.done: $(BUILD)/route.inputs $(BUILD)/global_route.done
	@echo "== detailed route ($(VARIANT))"
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS_ROUTE) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb
	touch $@

# repair on extracted wires, rerouting what it changed, first in func and
# bist, then in shift and capture, then the SRAM clock pads, then func and
# bist again and the SRAM clock pads again, then fill cells
# $(1) is the mode family, $(2) and $(3) the databases in and out, $(4) the parasitics.
define route_eco
	INPUT=$(2) OUTPUT=$(3) MODES=$(1) SPEF_PREFIX=$(4) REPORT_DIR=$(BUILD) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" FASTROUTE_TCL=flow/fastroute.tcl LAYER_PARASITICS_FILE=flow/set_rc.tcl \
	  MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(LOGS)/5_2_route_eco_$(1).log flow/route_eco.tcl > /dev/null \
	  || { tail -20 $(LOGS)/5_2_route_eco_$(1).log; exit 1; }
	grep '^route_eco:' $(LOGS)/5_2_route_eco_$(1).log
endef
# SRAM clock pads stepped on the extraction, once ahead of the last pass,
# whose setup repair then sees the SRAMs' new clocks, and once after it.
# $(1) is the round, $(2) and $(3) the databases in and out, $(4) the parasitics.
define sram_clock
	INPUT=$(2) OUTPUT=$(3) ROUND=$(1) SPEF=$(4)_slow.spef REPORT_DIR=$(BUILD) \
	  FASTROUTE_TCL=flow/fastroute.tcl LAYER_PARASITICS_FILE=flow/set_rc.tcl \
	  MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(LOGS)/5_2_sram_clock_$(1).log flow/sram_clock.tcl > /dev/null \
	  || { tail -20 $(LOGS)/5_2_sram_clock_$(1).log; exit 1; }
	grep '^sram_clock:' $(LOGS)/5_2_sram_clock_$(1).log
endef
eco: $(BUILD)/eco.done
$(BUILD)/eco.done: $(BUILD)/eco.inputs $(BUILD)/route.done
	@echo "== routed repair ($(VARIANT))"
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_* $(BUILD)/route_repaired.odb
	INPUT=$(RESULTS)/5_2_route_unrepaired.odb OUTPUT_PREFIX=$(BUILD)/route_unrepaired \
	  $(ODB_TCL) -log $(LOGS)/5_2_route_extract.log flow/extract.tcl > /dev/null
	$(call route_eco,functional,$(RESULTS)/5_2_route_unrepaired.odb,$(BUILD)/route_functional.odb,$(BUILD)/route_unrepaired)
	INPUT=$(BUILD)/route_functional.odb OUTPUT_PREFIX=$(BUILD)/route_functional \
	  $(ODB_TCL) -log $(LOGS)/5_2_route_functional_extract.log flow/extract.tcl > /dev/null
	$(call route_eco,test,$(BUILD)/route_functional.odb,$(BUILD)/route_test.odb,$(BUILD)/route_functional)
	INPUT=$(BUILD)/route_test.odb OUTPUT_PREFIX=$(BUILD)/route_test \
	  $(ODB_TCL) -log $(LOGS)/5_2_route_test_extract.log flow/extract.tcl > /dev/null
	$(call sram_clock,1,$(BUILD)/route_test.odb,$(BUILD)/route_clock.odb,$(BUILD)/route_test)
	INPUT=$(BUILD)/route_clock.odb OUTPUT_PREFIX=$(BUILD)/route_clock \
	  $(ODB_TCL) -log $(LOGS)/5_2_route_clock_extract.log flow/extract.tcl > /dev/null
	$(call route_eco,final,$(BUILD)/route_clock.odb,$(BUILD)/route_final.odb,$(BUILD)/route_clock)
	INPUT=$(BUILD)/route_final.odb OUTPUT_PREFIX=$(BUILD)/route_final \
	  $(ODB_TCL) -log $(LOGS)/5_2_route_final_extract.log flow/extract.tcl > /dev/null
	$(call sram_clock,2,$(BUILD)/route_final.odb,$(RESULTS)/5_2_route.odb,$(BUILD)/route_final)
	rm -f $(BUILD)/route_functional.odb $(BUILD)/route_test.odb $(BUILD)/route_clock.odb $(BUILD)/route_final.odb \
	  $(BUILD)/route_*.spef
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# hold repair on the extracted routed database
# The routed repair's result is kept as route_repaired.odb, so that this
# stage alone can run again; each mode at each corner is tabled by
# hold_scan.tcl, and hold_eco.tcl writes the new 5_route.odb.
HOLD_TABLES := $(BUILD)/hold
hold: $(BUILD)/hold.done
$(BUILD)/hold.done: $(BUILD)/hold.inputs $(BUILD)/eco.done
	@echo "== hold repair ($(VARIANT))"
	rm -f $(RESULTS)/6_*
	test -f $(BUILD)/route_repaired.odb || cp $(RESULTS)/5_route.odb $(BUILD)/route_repaired.odb
	INPUT=$(BUILD)/route_repaired.odb OUTPUT_PREFIX=$(BUILD)/route_repaired \
	  $(ODB_TCL) -log $(LOGS)/5_4_hold_extract.log flow/extract.tcl > /dev/null
	rm -rf $(HOLD_TABLES) && mkdir -p $(HOLD_TABLES)
	for mode in $(MODES); do for corner in slow typ fast; do echo $$mode $$corner; done; done \
	  | xargs -P 4 -L 1 sh -c 'MODE=$$0 CORNER=$$1 ODB=$(BUILD)/route_repaired.odb SPEF=$(BUILD)/route_repaired_$$1.spef \
	      OUT=$(HOLD_TABLES)/hold_$$0_$$1.txt openroad -exit -no_init -no_splash -threads 2 \
	      -log $(HOLD_TABLES)/hold_$$0_$$1.log flow/hold_scan.tcl > /dev/null'
	cat $(HOLD_TABLES)/hold_*.log | grep '^hold_scan:' | sort | tee $(HOLD_TABLES)/summary.txt
	test $$(wc -l < $(HOLD_TABLES)/summary.txt) -eq 12
	INPUT=$(BUILD)/route_repaired.odb OUTPUT=$(RESULTS)/5_route.odb TABLES=$(HOLD_TABLES) \
	  SPEF_PREFIX=$(BUILD)/route_repaired REPORT_DIR=$(BUILD) FILL_CELLS="$(call setting,FILL_CELLS)" \
	  FASTROUTE_TCL=flow/fastroute.tcl LAYER_PARASITICS_FILE=flow/set_rc.tcl \
	  MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(LOGS)/5_4_hold_eco.log flow/hold_eco.tcl > /dev/null \
	  || { tail -20 $(LOGS)/5_4_hold_eco.log; exit 1; }
	grep '^hold_eco:' $(LOGS)/5_4_hold_eco.log
	rm -f $(BUILD)/route_repaired_*.spef
	touch $@

# metal fill, final database, extraction and GDS
final: $(BUILD)/final.done
$(BUILD)/final.done: $(BUILD)/final.inputs $(BUILD)/hold.done
	@echo "== final ($(VARIANT))"
	rm -f $(RESULTS)/6_*
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) do-gds
	touch $@
gds: final

# extraction of the final database at each corner, as sign-off extracts it,
# and the flow's timing report for each mode and corner
REPORTS := build/reports/$(VARIANT)
MODES := func shift capture bist
reports: $(BUILD)/reports.done
$(BUILD)/reports.done: $(BUILD)/reports.inputs $(BUILD)/final.done
	@echo "== extraction and timing reports ($(VARIANT))"
	rm -rf $(REPORTS) && mkdir -p $(REPORTS)
	INPUT=$(RESULTS)/6_final.odb OUTPUT_PREFIX=$(BUILD)/final \
	  $(ODB_TCL) -log $(LOGS)/6_extract.log flow/extract.tcl > /dev/null
	for mode in $(MODES); do for corner in slow fast; do echo $$mode $$corner; done; done \
	  | xargs -P 4 -L 1 sh -c 'MODE=$$0 CORNER=$$1 ODB=$(RESULTS)/6_final.odb SPEF=$(BUILD)/final_$$1.spef \
	      REPORT=$(REPORTS)/timing_$$0_$$1.rpt openroad -exit -no_init -no_splash -threads 2 \
	      -log $(REPORTS)/timing_$$0_$$1.log flow/report_modes.tcl > /dev/null'
	cat $(REPORTS)/timing_*.log | grep '^report_modes:' | sort | tee $(REPORTS)/flow_timing.txt
	test $$(wc -l < $(REPORTS)/flow_timing.txt) -eq 8
	touch $@

# hand-off views: GDS, LEF, Liberty and SPEF by corner, SDC by mode, netlist
VIEWS := build/views/$(VARIANT)
views: $(BUILD)/reports.done
	@echo "== hand-off views ($(VARIANT))"
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/butare_ps.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/butare_ps.v
	VIEW=lef CORNER=typ ODB=$(RESULTS)/6_final.odb OUT=$(VIEWS)/butare_ps.lef \
	  $(ODB_TCL) -log $(VIEWS)/lef.log flow/write_views.tcl > /dev/null
	for corner in slow fast typ; do \
	  cp $(BUILD)/final_$$corner.spef $(VIEWS)/butare_ps_$$corner.spef; \
	  VIEW=lib CORNER=$$corner ODB=$(RESULTS)/6_final.odb SPEF=$(BUILD)/final_$$corner.spef OUT=$(VIEWS)/butare_ps_$$corner.lib \
	    $(ODB_TCL) -log $(VIEWS)/lib_$$corner.log flow/write_views.tcl > /dev/null; \
	done
	for mode in $(MODES); do \
	  VIEW=sdc CORNER=slow MODE=$$mode ODB=$(RESULTS)/6_final.odb SPEF=$(BUILD)/final_slow.spef OUT=$(VIEWS)/butare_ps_$$mode.sdc \
	    $(ODB_TCL) -log $(VIEWS)/sdc_$$mode.log flow/write_views.tcl > /dev/null; \
	done
	ls -l $(VIEWS)

# ECO 1, revision 0x4250_0101
# The frozen design's RTL and scripts stay as they are, so the stages above
# still rebuild the released database. eco/eco1.patch holds the change to
# the RTL, model, testbench, cases and documents. make applies it with
# patch -p1 to a copy of the checkout in build/eco1/tree, synthesises the
# copy's RTL as the ECO's reference netlist, and flow/eco1.tcl edits the
# base's final database into the variant eco1.
ECO1_TREE := build/eco1/tree
ECO1_BUILD := build/flow/eco1
ECO1_RESULTS := build/orfs/results/ihp-sg13g2/butare_ps/eco1
ECO1_LOGS := build/orfs/logs/ihp-sg13g2/butare_ps/eco1
ECO1_RTL_DIR := $(CURDIR)/$(ECO1_TREE)/rtl
BASE_RESULTS := build/orfs/results/ihp-sg13g2/butare_ps/base
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=eco1 RTL_DIR=$(ECO1_RTL_DIR) NUM_CORES=$(ROUTE_CORES)
CHECKOUT_FILES = $(shell git ls-files --cached --others --exclude-standard)

.PHONY: eco1-patch eco1-tree eco1-ref eco1 eco1-views eco1-signoff

# patch from the uncommitted changes of a checkout that carries ECO 1
# New files there are taken with git diff --no-index, so that the
# checkout's index is left as it is.
PATCH_DIFF := --no-color --no-ext-diff --src-prefix=a/ --dst-prefix=b/
eco1-patch:
	@test -d "$(ECO1_SOURCE)" || { echo "eco1-patch: set ECO1_SOURCE to a checkout that carries ECO 1"; exit 1; }
	mkdir -p eco
	{ echo "ECO 1, revision 0x4250_0101: RTL, model, testbench, cases and documents."; \
	  echo "Generated by 'make eco1-patch ECO1_SOURCE=...' from git diff of that checkout."; \
	  echo "make applies it with patch -p1 to build/eco1/tree."; \
	  echo; \
	  git -C $(ECO1_SOURCE) diff $(PATCH_DIFF) HEAD; \
	  git -C $(ECO1_SOURCE) ls-files -z --others --exclude-standard \
	    | xargs -0 -r -n 1 sh -c 'git -C "$$0" diff $(PATCH_DIFF) --no-index /dev/null "$$1"; test $$? -le 1' $(ECO1_SOURCE); \
	} > eco/eco1.patch.new
	grep -q '^diff --git' eco/eco1.patch.new || { rm eco/eco1.patch.new; echo "eco1-patch: $(ECO1_SOURCE) has no change"; exit 1; }
	mv eco/eco1.patch.new eco/eco1.patch
	grep '^diff --git' eco/eco1.patch

# patched copy of the checkout, without build/ and .git
# Sign-off of the ECO runs in the copy, so that the bench reads its patched
# cases, and the copy's build/orfs is a link to this checkout's. The patch
# must leave signoff/ alone, so that the copy is judged by the same limits
# and settings.
$(ECO1_BUILD)/tree.inputs: FORCE
	$(call stamp,eco/eco1.patch $(CHECKOUT_FILES),)

eco1-tree: $(ECO1_BUILD)/tree.done
$(ECO1_BUILD)/tree.done: $(ECO1_BUILD)/tree.inputs
	@echo "== ECO 1 tree"
	rm -rf $(ECO1_TREE) $(ECO1_TREE).new && mkdir -p $(ECO1_TREE).new/build
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO1_TREE).new
	patch -d $(ECO1_TREE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/eco1.patch
	diff -r signoff $(ECO1_TREE).new/signoff
	ln -s ../../../orfs $(ECO1_TREE).new/build/orfs
	mv $(ECO1_TREE).new $(ECO1_TREE)
	touch $@

# reference netlist: the patched RTL through the base's synthesis stage
eco1-ref: $(ECO1_BUILD)/tree.done
	$(MAKE) --no-print-directory synth VARIANT=eco1_ref RTL_DIR=$(ECO1_RTL_DIR)

# ECO on the base's final database, then the final database and GDS
# The ECO keeps the base's placement, so the base's placed and floorplan
# databases are copied for the own checks' utilization figures. ORFS's
# do-6_final.sdc copies 5_route.sdc, which the variant has no copy of, so
# the base's final constraints are copied directly.
$(ECO1_BUILD)/eco1.inputs: build/flow/base/final.done FORCE
	$(call stamp,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/3_place.odb \
	  $(BASE_RESULTS)/2_floorplan.odb flow/eco1.tcl flow/corner_libs.tcl flow/reroute.tcl flow/fastroute.tcl \
	  flow/set_rc.tcl,$(ROUTE_CORES) $(call setting,FILL_CELLS) $(call setting,MIN_ROUTING_LAYER) $(call setting,MAX_ROUTING_LAYER))

eco1: $(ECO1_BUILD)/eco1.done
$(ECO1_BUILD)/eco1.done: $(ECO1_BUILD)/eco1.inputs
	@echo "== ECO 1 (eco1)"
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	INPUT=$(BASE_RESULTS)/6_final.odb OUTPUT=$(ECO1_RESULTS)/6_1_fill.odb REPORT_DIR=$(ECO1_BUILD) \
	  FILL_CELLS="$(call setting,FILL_CELLS)" FASTROUTE_TCL=flow/fastroute.tcl LAYER_PARASITICS_FILE=flow/set_rc.tcl \
	  MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(ECO1_LOGS)/6_1_eco1.log flow/eco1.tcl > /dev/null \
	  || { tail -20 $(ECO1_LOGS)/6_1_eco1.log; exit 1; }
	grep '^eco1:' $(ECO1_LOGS)/6_1_eco1.log
	cp $(BASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/3_place.odb $(BASE_RESULTS)/2_floorplan.odb $(ECO1_RESULTS)/
	$(ORFS_ECO1) do-6_report
	$(ORFS_ECO1) do-gds
	rm -f $(ECO1_BUILD)/reports.done
	touch $@

# extraction, timing reports and hand-off views of the ECO
# These are the base's reports and views recipes run for the variant eco1.
# Its database comes from the ECO stage and not from the stages above, so
# final.done is held old (make -o), and the ECO stage removes the reports
# stamp whenever it writes a new database.
eco1-views: $(ECO1_BUILD)/eco1.done
	$(MAKE) --no-print-directory VARIANT=eco1 RTL_DIR=$(ECO1_RTL_DIR) -o $(ECO1_BUILD)/final.done views

# ECO 1's own sign-off, which ECO 2 supersedes: the reference netlist, the
# ECO and its views, every check of its own configuration, then the
# project's own checks. make signoff no longer runs it.
eco1-signoff:
	@echo "== signoff (eco1)"
	status=0; \
	$(MAKE) --no-print-directory eco1-ref eco1-views || status=1; \
	(cd $(ECO1_TREE) && signoff run signoff/butare_ps_eco1.toml -j 8 --out $(CURDIR)/build/signoff/eco1) \
	  > build/signoff_eco1.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|ERROR|SIGNOFF)' build/signoff_eco1.log || status=1; \
	VARIANT=eco1 scripts/own_checks.sh || status=1; \
	exit $$status

# ECO 2, revision 0x4250_0102
# eco/eco2.patch goes on top of eco/eco1.patch in a copy of the checkout,
# build/eco2/tree. It holds the change to the RTL, model, testbench,
# documents and constraints; the constraints time the clock gates' SCE pins
# in shift. flow/eco2.tcl edits ECO 1's final database, and the hold step's
# scripts then table and mend hold at every endpoint on its extraction.
# Everything that reads constraints runs in the copy, whose build folders
# are links to this checkout's.
ECO2_TREE := build/eco2/tree
ECO2_BUILD := build/flow/eco2
ECO2_RESULTS := build/orfs/results/ihp-sg13g2/butare_ps/eco2
ECO2_LOGS := build/orfs/logs/ihp-sg13g2/butare_ps/eco2
ECO2_RTL_DIR := $(CURDIR)/$(ECO2_TREE)/rtl
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=eco2 RTL_DIR=$(ECO2_RTL_DIR) NUM_CORES=$(ROUTE_CORES)

.PHONY: eco2-patch eco2-tree eco2-ref eco2 eco2-views eco2-signoff

# patch from the uncommitted changes of a checkout whose last commit applies
# eco/eco1.patch
eco2-patch:
	@test -d "$(ECO2_SOURCE)" || { echo "eco2-patch: set ECO2_SOURCE to a checkout that carries ECO 1 committed and ECO 2"; exit 1; }
	mkdir -p eco
	{ echo "ECO 2, revision 0x4250_0102: RTL, model, testbench, documents and constraints."; \
	  echo "Generated by 'make eco2-patch ECO2_SOURCE=...' from git diff of that checkout."; \
	  echo "make applies it with patch -p1 to build/eco2/tree, after eco/eco1.patch."; \
	  echo; \
	  git -C $(ECO2_SOURCE) diff $(PATCH_DIFF) HEAD; \
	  git -C $(ECO2_SOURCE) ls-files -z --others --exclude-standard \
	    | xargs -0 -r -n 1 sh -c 'git -C "$$0" diff $(PATCH_DIFF) --no-index /dev/null "$$1"; test $$? -le 1' $(ECO2_SOURCE); \
	} > eco/eco2.patch.new
	grep -q '^diff --git' eco/eco2.patch.new || { rm eco/eco2.patch.new; echo "eco2-patch: $(ECO2_SOURCE) has no change"; exit 1; }
	mv eco/eco2.patch.new eco/eco2.patch
	grep '^diff --git' eco/eco2.patch

# patched copy of the checkout, without build/ and .git
# The patches must leave signoff/ alone, so that the copy is judged by the
# same limits and settings.
$(ECO2_BUILD)/tree.inputs: FORCE
	$(call stamp,eco/eco1.patch eco/eco2.patch $(CHECKOUT_FILES),)

eco2-tree: $(ECO2_BUILD)/tree.done
$(ECO2_BUILD)/tree.done: $(ECO2_BUILD)/tree.inputs
	@echo "== ECO 2 tree"
	rm -rf $(ECO2_TREE) $(ECO2_TREE).new && mkdir -p $(ECO2_TREE).new/build
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO2_TREE).new
	for eco in eco1 eco2; do \
	  patch -d $(ECO2_TREE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/$$eco.patch; \
	done
	diff -r signoff $(ECO2_TREE).new/signoff
	mkdir -p build/flow build/reports build/views build/own_checks
	for folder in orfs flow reports views own_checks; do ln -s ../../../$$folder $(ECO2_TREE).new/build/$$folder; done
	mv $(ECO2_TREE).new $(ECO2_TREE)
	touch $@

# reference netlist: the patched RTL through the base's synthesis stage
eco2-ref: $(ECO2_BUILD)/tree.done
	$(MAKE) --no-print-directory synth VARIANT=eco2_ref RTL_DIR=$(ECO2_RTL_DIR)

# ECO on ECO 1's final database, the hold step on its extraction with the
# ECO's constraints, then the final database and GDS
# The hold step's tables and repair run in the copy, so that they read its
# constraints. The base's placed and floorplan databases are copied for the
# own checks' utilization figures.
ECO2_SDC_FILES = $(sort $(wildcard $(ECO2_TREE)/sdc/*.sdc))
$(ECO2_BUILD)/eco2.inputs: $(ECO1_BUILD)/eco1.done $(ECO2_BUILD)/tree.done FORCE
	$(call stamp,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc $(BASE_RESULTS)/3_place.odb \
	  $(BASE_RESULTS)/2_floorplan.odb flow/eco2.tcl flow/extract.tcl flow/hold_scan.tcl flow/hold_eco.tcl \
	  flow/corner_libs.tcl flow/reroute.tcl flow/fastroute.tcl flow/set_rc.tcl $(ECO2_SDC_FILES),$(ROUTE_CORES) \
	  $(call setting,FILL_CELLS) $(call setting,MIN_ROUTING_LAYER) $(call setting,MAX_ROUTING_LAYER))

ECO2_ROUTE_SETTINGS = FILL_CELLS="$(call setting,FILL_CELLS)" FASTROUTE_TCL=flow/fastroute.tcl \
  LAYER_PARASITICS_FILE=flow/set_rc.tcl MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER)
ECO2_HOLD := $(CURDIR)/$(ECO2_BUILD)/hold
eco2: $(ECO2_BUILD)/eco2.done
$(ECO2_BUILD)/eco2.done: $(ECO2_BUILD)/eco2.inputs
	@echo "== ECO 2 (eco2)"
	rm -rf $(ECO2_RESULTS) $(ECO2_HOLD) && mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_HOLD)
	INPUT=$(ECO1_RESULTS)/6_final.odb OUTPUT=$(ECO2_BUILD)/edited.odb REPORT_DIR=$(ECO2_BUILD) $(ECO2_ROUTE_SETTINGS) \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(ECO2_LOGS)/6_1_eco2.log flow/eco2.tcl > /dev/null \
	  || { tail -20 $(ECO2_LOGS)/6_1_eco2.log; exit 1; }
	grep '^eco2:' $(ECO2_LOGS)/6_1_eco2.log
	INPUT=$(ECO2_BUILD)/edited.odb OUTPUT_PREFIX=$(ECO2_BUILD)/edited \
	  $(ODB_TCL) -log $(ECO2_LOGS)/6_1_eco2_extract.log flow/extract.tcl > /dev/null
	for mode in $(MODES); do for corner in slow typ fast; do echo $$mode $$corner; done; done \
	  | xargs -P 4 -L 1 sh -c 'cd $(ECO2_TREE) && MODE=$$0 CORNER=$$1 ODB=$(CURDIR)/$(ECO2_BUILD)/edited.odb \
	      SPEF=$(CURDIR)/$(ECO2_BUILD)/edited_$$1.spef OUT=$(ECO2_HOLD)/hold_$$0_$$1.txt \
	      openroad -exit -no_init -no_splash -threads 2 -log $(ECO2_HOLD)/hold_$$0_$$1.log flow/hold_scan.tcl > /dev/null'
	cat $(ECO2_HOLD)/hold_*.log | grep '^hold_scan:' | sort | tee $(ECO2_HOLD)/summary.txt
	test $$(wc -l < $(ECO2_HOLD)/summary.txt) -eq 12
	cd $(ECO2_TREE) && INPUT=$(CURDIR)/$(ECO2_BUILD)/edited.odb OUTPUT=$(CURDIR)/$(ECO2_RESULTS)/6_1_fill.odb \
	  TABLES=$(ECO2_HOLD) SPEF_PREFIX=$(CURDIR)/$(ECO2_BUILD)/edited REPORT_DIR=$(CURDIR)/$(ECO2_BUILD) \
	  $(ECO2_ROUTE_SETTINGS) openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) \
	  -log $(CURDIR)/$(ECO2_LOGS)/6_1_eco2_hold.log flow/hold_eco.tcl > /dev/null \
	  || { tail -20 $(CURDIR)/$(ECO2_LOGS)/6_1_eco2_hold.log; exit 1; }
	grep '^hold_eco:' $(ECO2_LOGS)/6_1_eco2_hold.log
	rm -f $(ECO2_BUILD)/edited_*.spef
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/3_place.odb $(BASE_RESULTS)/2_floorplan.odb $(ECO2_RESULTS)/
	$(ORFS_ECO2) do-6_report
	$(ORFS_ECO2) do-gds
	rm -f $(ECO2_BUILD)/reports.done
	touch $@

# extraction, timing reports and hand-off views of the ECO
# These are the base's recipes, run in the copy for the variant eco2 with
# the copy's constraints. final.done is held old (make -o), and the ECO
# stage removes the reports stamp whenever it writes a new database.
eco2-views: $(ECO2_BUILD)/eco2.done
	$(MAKE) --no-print-directory -C $(ECO2_TREE) VARIANT=eco2 RTL_DIR=$(ECO2_RTL_DIR) -o $(ECO2_BUILD)/final.done views

# ECO 2's own sign-off, which ECO 3 supersedes: the reference netlist, the
# ECO and its views, every check of its own configuration, then the
# project's own checks, all in the copy. make signoff no longer runs it.
eco2-signoff:
	@echo "== signoff (eco2)"
	status=0; \
	$(MAKE) --no-print-directory eco2-ref eco2-views || status=1; \
	(cd $(ECO2_TREE) && signoff run signoff/butare_ps_eco2.toml -j 8 --out $(CURDIR)/build/signoff/eco2) \
	  > build/signoff_eco2.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|ERROR|SIGNOFF)' build/signoff_eco2.log || status=1; \
	(cd $(ECO2_TREE) && VARIANT=eco2 scripts/own_checks.sh) || status=1; \
	exit $$status

# ECO 3, revision 0x4250_0103
# eco/eco3.patch goes on top of eco/eco1.patch and eco/eco2.patch in a copy
# of the checkout, build/eco3/tree. It holds the change to the RTL,
# testbenches, model, documents, constraints and own checks. flow/eco3.tcl
# edits ECO 2's final database, and the hold step's scripts then table and
# mend hold at every endpoint on its extraction.
# Everything that reads constraints runs in the copy, whose build folders
# are links to this checkout's.
ECO3_TREE := build/eco3/tree
ECO3_BUILD := build/flow/eco3
ECO3_RESULTS := build/orfs/results/ihp-sg13g2/butare_ps/eco3
ECO3_LOGS := build/orfs/logs/ihp-sg13g2/butare_ps/eco3
ECO3_RTL_DIR := $(CURDIR)/$(ECO3_TREE)/rtl
ORFS_ECO3 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=eco3 RTL_DIR=$(ECO3_RTL_DIR) NUM_CORES=$(ROUTE_CORES)

.PHONY: eco3-patch eco3-tree eco3-ref eco3 eco3-views eco3-signoff

# patch from the uncommitted changes of a checkout whose last commits apply
# eco/eco1.patch and eco/eco2.patch
eco3-patch:
	@test -d "$(ECO3_SOURCE)" || { echo "eco3-patch: set ECO3_SOURCE to a checkout that carries ECO 1 and ECO 2 committed and ECO 3"; exit 1; }
	mkdir -p eco
	{ echo "ECO 3, revision 0x4250_0103: RTL, testbench, four-state bench, model, documents, constraints and own checks."; \
	  echo "Generated by 'make eco3-patch ECO3_SOURCE=...' from git diff of that checkout."; \
	  echo "make applies it with patch -p1 to build/eco3/tree, after eco/eco1.patch and eco/eco2.patch."; \
	  echo; \
	  git -C $(ECO3_SOURCE) diff $(PATCH_DIFF) HEAD; \
	  git -C $(ECO3_SOURCE) ls-files -z --others --exclude-standard \
	    | xargs -0 -r -n 1 sh -c 'git -C "$$0" diff $(PATCH_DIFF) --no-index /dev/null "$$1"; test $$? -le 1' $(ECO3_SOURCE); \
	} > eco/eco3.patch.new
	grep -q '^diff --git' eco/eco3.patch.new || { rm eco/eco3.patch.new; echo "eco3-patch: $(ECO3_SOURCE) has no change"; exit 1; }
	mv eco/eco3.patch.new eco/eco3.patch
	grep '^diff --git' eco/eco3.patch

# patched copy of the checkout, without build/ and .git
# The patches must leave signoff/ alone, so that the copy is judged by the
# same limits and settings.
$(ECO3_BUILD)/tree.inputs: FORCE
	$(call stamp,eco/eco1.patch eco/eco2.patch eco/eco3.patch $(CHECKOUT_FILES),)

eco3-tree: $(ECO3_BUILD)/tree.done
$(ECO3_BUILD)/tree.done: $(ECO3_BUILD)/tree.inputs
	@echo "== ECO 3 tree"
	rm -rf $(ECO3_TREE) $(ECO3_TREE).new && mkdir -p $(ECO3_TREE).new/build
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO3_TREE).new
	for eco in eco1 eco2 eco3; do \
	  patch -d $(ECO3_TREE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/$$eco.patch; \
	done
	diff -r signoff $(ECO3_TREE).new/signoff
	mkdir -p build/flow build/reports build/views build/own_checks
	for folder in orfs flow reports views own_checks; do ln -s ../../../$$folder $(ECO3_TREE).new/build/$$folder; done
	mv $(ECO3_TREE).new $(ECO3_TREE)
	touch $@

# reference netlist: the patched RTL through the base's synthesis stage
eco3-ref: $(ECO3_BUILD)/tree.done
	$(MAKE) --no-print-directory synth VARIANT=eco3_ref RTL_DIR=$(ECO3_RTL_DIR)

# ECO on ECO 2's final database, the hold step on its extraction with the
# ECO's constraints, then the final database and GDS
# The hold step's tables and repair run in the copy, so that they read its
# constraints. The base's placed and floorplan databases are copied for the
# own checks' utilization figures.
ECO3_SDC_FILES = $(sort $(wildcard $(ECO3_TREE)/sdc/*.sdc))
$(ECO3_BUILD)/eco3.inputs: $(ECO2_BUILD)/eco2.done $(ECO3_BUILD)/tree.done FORCE
	$(call stamp,$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc $(BASE_RESULTS)/3_place.odb \
	  $(BASE_RESULTS)/2_floorplan.odb flow/eco3.tcl flow/extract.tcl flow/hold_scan.tcl flow/hold_eco.tcl \
	  flow/corner_libs.tcl flow/reroute.tcl flow/fastroute.tcl flow/set_rc.tcl $(ECO3_SDC_FILES),$(ROUTE_CORES) \
	  $(call setting,FILL_CELLS) $(call setting,MIN_ROUTING_LAYER) $(call setting,MAX_ROUTING_LAYER))

ECO3_ROUTE_SETTINGS = FILL_CELLS="$(call setting,FILL_CELLS)" FASTROUTE_TCL=flow/fastroute.tcl \
  LAYER_PARASITICS_FILE=flow/set_rc.tcl MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER)
ECO3_HOLD := $(CURDIR)/$(ECO3_BUILD)/hold
eco3: $(ECO3_BUILD)/eco3.done
$(ECO3_BUILD)/eco3.done: $(ECO3_BUILD)/eco3.inputs
	@echo "== ECO 3 (eco3)"
	rm -rf $(ECO3_RESULTS) $(ECO3_HOLD) && mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_HOLD)
	INPUT=$(ECO2_RESULTS)/6_final.odb OUTPUT=$(ECO3_BUILD)/edited.odb REPORT_DIR=$(ECO3_BUILD) $(ECO3_ROUTE_SETTINGS) \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(ECO3_LOGS)/6_1_eco3.log flow/eco3.tcl > /dev/null \
	  || { tail -20 $(ECO3_LOGS)/6_1_eco3.log; exit 1; }
	grep '^eco3:' $(ECO3_LOGS)/6_1_eco3.log
	INPUT=$(ECO3_BUILD)/edited.odb OUTPUT_PREFIX=$(ECO3_BUILD)/edited \
	  $(ODB_TCL) -log $(ECO3_LOGS)/6_1_eco3_extract.log flow/extract.tcl > /dev/null
	for mode in $(MODES); do for corner in slow typ fast; do echo $$mode $$corner; done; done \
	  | xargs -P 4 -L 1 sh -c 'cd $(ECO3_TREE) && MODE=$$0 CORNER=$$1 ODB=$(CURDIR)/$(ECO3_BUILD)/edited.odb \
	      SPEF=$(CURDIR)/$(ECO3_BUILD)/edited_$$1.spef OUT=$(ECO3_HOLD)/hold_$$0_$$1.txt \
	      openroad -exit -no_init -no_splash -threads 2 -log $(ECO3_HOLD)/hold_$$0_$$1.log flow/hold_scan.tcl > /dev/null'
	cat $(ECO3_HOLD)/hold_*.log | grep '^hold_scan:' | sort | tee $(ECO3_HOLD)/summary.txt
	test $$(wc -l < $(ECO3_HOLD)/summary.txt) -eq 12
	cd $(ECO3_TREE) && INPUT=$(CURDIR)/$(ECO3_BUILD)/edited.odb OUTPUT=$(CURDIR)/$(ECO3_RESULTS)/6_1_fill.odb \
	  TABLES=$(ECO3_HOLD) SPEF_PREFIX=$(CURDIR)/$(ECO3_BUILD)/edited REPORT_DIR=$(CURDIR)/$(ECO3_BUILD) \
	  $(ECO3_ROUTE_SETTINGS) openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) \
	  -log $(CURDIR)/$(ECO3_LOGS)/6_1_eco3_hold.log flow/hold_eco.tcl > /dev/null \
	  || { tail -20 $(CURDIR)/$(ECO3_LOGS)/6_1_eco3_hold.log; exit 1; }
	grep '^hold_eco:' $(ECO3_LOGS)/6_1_eco3_hold.log
	rm -f $(ECO3_BUILD)/edited_*.spef
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/3_place.odb $(BASE_RESULTS)/2_floorplan.odb $(ECO3_RESULTS)/
	$(ORFS_ECO3) do-6_report
	$(ORFS_ECO3) do-gds
	rm -f $(ECO3_BUILD)/reports.done
	touch $@

# extraction, timing reports and hand-off views of the ECO
# These are the base's recipes, run in the copy for the variant eco3 with
# the copy's constraints. final.done is held old (make -o), and the ECO
# stage removes the reports stamp whenever it writes a new database.
eco3-views: $(ECO3_BUILD)/eco3.done
	$(MAKE) --no-print-directory -C $(ECO3_TREE) VARIANT=eco3 RTL_DIR=$(ECO3_RTL_DIR) -o $(ECO3_BUILD)/final.done views

# ECO 3's own sign-off, which ECO 4 supersedes: the reference netlist, the
# ECO and its views, every check of its own configuration, then the
# project's own checks, all in the copy.
# Every part runs even when one before it fails.
eco3-signoff:
	@echo "== signoff (eco3)"
	status=0; \
	$(MAKE) --no-print-directory eco3-ref eco3-views || status=1; \
	(cd $(ECO3_TREE) && signoff run signoff/butare_ps_eco3.toml -j 8 --out $(CURDIR)/build/signoff/eco3) \
	  > build/signoff_eco3.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|ERROR|SIGNOFF)' build/signoff_eco3.log || status=1; \
	(cd $(ECO3_TREE) && VARIANT=eco3 scripts/own_checks.sh) || status=1; \
	exit $$status

# ECO 4, revision 0x4250_0104
# eco/eco4.patch goes on top of eco/eco1.patch to eco/eco3.patch in a copy
# of the checkout, build/eco4/tree. It holds the change to the RTL,
# testbenches, model, documents and constraints. flow/eco4.tcl
# edits ECO 3's final database, and the hold step's scripts then table and
# mend hold at every endpoint on its extraction.
# Everything that reads constraints runs in the copy, whose build folders
# are links to this checkout's.
ECO4_TREE := build/eco4/tree
ECO4_BUILD := build/flow/eco4
ECO4_RESULTS := build/orfs/results/ihp-sg13g2/butare_ps/eco4
ECO4_LOGS := build/orfs/logs/ihp-sg13g2/butare_ps/eco4
ECO4_RTL_DIR := $(CURDIR)/$(ECO4_TREE)/rtl
ORFS_ECO4 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=eco4 RTL_DIR=$(ECO4_RTL_DIR) NUM_CORES=$(ROUTE_CORES)

.PHONY: eco4-patch eco4-tree eco4-ref eco4 eco4-views eco4-signoff

# patch from the uncommitted changes of a checkout whose last commits apply
# eco/eco1.patch to eco/eco3.patch
eco4-patch:
	@test -d "$(ECO4_SOURCE)" || { echo "eco4-patch: set ECO4_SOURCE to a checkout that carries ECOs 1 to 3 committed and ECO 4"; exit 1; }
	mkdir -p eco
	{ echo "ECO 4, revision 0x4250_0104: RTL, testbench, four-state bench, model, documents and constraints."; \
	  echo "Generated by 'make eco4-patch ECO4_SOURCE=...' from git diff of that checkout."; \
	  echo "make applies it with patch -p1 to build/eco4/tree, after eco/eco1.patch to eco/eco3.patch."; \
	  echo; \
	  git -C $(ECO4_SOURCE) diff $(PATCH_DIFF) HEAD; \
	  git -C $(ECO4_SOURCE) ls-files -z --others --exclude-standard \
	    | xargs -0 -r -n 1 sh -c 'git -C "$$0" diff $(PATCH_DIFF) --no-index /dev/null "$$1"; test $$? -le 1' $(ECO4_SOURCE); \
	} > eco/eco4.patch.new
	grep -q '^diff --git' eco/eco4.patch.new || { rm eco/eco4.patch.new; echo "eco4-patch: $(ECO4_SOURCE) has no change"; exit 1; }
	mv eco/eco4.patch.new eco/eco4.patch
	grep '^diff --git' eco/eco4.patch

# patched copy of the checkout, without build/ and .git
# The patches must leave signoff/ alone, so that the copy is judged by the
# same limits and settings.
$(ECO4_BUILD)/tree.inputs: FORCE
	$(call stamp,eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch $(CHECKOUT_FILES),)

eco4-tree: $(ECO4_BUILD)/tree.done
$(ECO4_BUILD)/tree.done: $(ECO4_BUILD)/tree.inputs
	@echo "== ECO 4 tree"
	rm -rf $(ECO4_TREE) $(ECO4_TREE).new && mkdir -p $(ECO4_TREE).new/build
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO4_TREE).new
	for eco in eco1 eco2 eco3 eco4; do \
	  patch -d $(ECO4_TREE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/$$eco.patch; \
	done
	diff -r signoff $(ECO4_TREE).new/signoff
	mkdir -p build/flow build/reports build/views build/own_checks
	for folder in orfs flow reports views own_checks; do ln -s ../../../$$folder $(ECO4_TREE).new/build/$$folder; done
	mv $(ECO4_TREE).new $(ECO4_TREE)
	touch $@

# reference netlist: the patched RTL through the base's synthesis stage
eco4-ref: $(ECO4_BUILD)/tree.done
	$(MAKE) --no-print-directory synth VARIANT=eco4_ref RTL_DIR=$(ECO4_RTL_DIR)

# ECO on ECO 3's final database, the hold step on its extraction with the
# ECO's constraints, then the final database and GDS
# The hold step's tables and repair run in the copy, so that they read its
# constraints. The base's placed and floorplan databases are copied for the
# own checks' utilization figures.
ECO4_SDC_FILES = $(sort $(wildcard $(ECO4_TREE)/sdc/*.sdc))
$(ECO4_BUILD)/eco4.inputs: $(ECO3_BUILD)/eco3.done $(ECO4_BUILD)/tree.done FORCE
	$(call stamp,$(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_final.sdc $(BASE_RESULTS)/3_place.odb \
	  $(BASE_RESULTS)/2_floorplan.odb flow/eco4.tcl flow/extract.tcl flow/hold_scan.tcl flow/hold_eco.tcl \
	  flow/corner_libs.tcl flow/reroute.tcl flow/fastroute.tcl flow/set_rc.tcl $(ECO4_SDC_FILES),$(ROUTE_CORES) \
	  $(call setting,FILL_CELLS) $(call setting,MIN_ROUTING_LAYER) $(call setting,MAX_ROUTING_LAYER))

ECO4_ROUTE_SETTINGS = FILL_CELLS="$(call setting,FILL_CELLS)" FASTROUTE_TCL=flow/fastroute.tcl \
  LAYER_PARASITICS_FILE=flow/set_rc.tcl MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER)
ECO4_HOLD := $(CURDIR)/$(ECO4_BUILD)/hold
eco4: $(ECO4_BUILD)/eco4.done
$(ECO4_BUILD)/eco4.done: $(ECO4_BUILD)/eco4.inputs
	@echo "== ECO 4 (eco4)"
	rm -rf $(ECO4_RESULTS) $(ECO4_HOLD) && mkdir -p $(ECO4_RESULTS) $(ECO4_LOGS) $(ECO4_HOLD)
	INPUT=$(ECO3_RESULTS)/6_final.odb OUTPUT=$(ECO4_BUILD)/edited.odb REPORT_DIR=$(ECO4_BUILD) $(ECO4_ROUTE_SETTINGS) \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) -log $(ECO4_LOGS)/6_1_eco4.log flow/eco4.tcl > /dev/null \
	  || { tail -20 $(ECO4_LOGS)/6_1_eco4.log; exit 1; }
	grep '^eco4:' $(ECO4_LOGS)/6_1_eco4.log
	INPUT=$(ECO4_BUILD)/edited.odb OUTPUT_PREFIX=$(ECO4_BUILD)/edited \
	  $(ODB_TCL) -log $(ECO4_LOGS)/6_1_eco4_extract.log flow/extract.tcl > /dev/null
	for mode in $(MODES); do for corner in slow typ fast; do echo $$mode $$corner; done; done \
	  | xargs -P 4 -L 1 sh -c 'cd $(ECO4_TREE) && MODE=$$0 CORNER=$$1 ODB=$(CURDIR)/$(ECO4_BUILD)/edited.odb \
	      SPEF=$(CURDIR)/$(ECO4_BUILD)/edited_$$1.spef OUT=$(ECO4_HOLD)/hold_$$0_$$1.txt \
	      openroad -exit -no_init -no_splash -threads 2 -log $(ECO4_HOLD)/hold_$$0_$$1.log flow/hold_scan.tcl > /dev/null'
	cat $(ECO4_HOLD)/hold_*.log | grep '^hold_scan:' | sort | tee $(ECO4_HOLD)/summary.txt
	test $$(wc -l < $(ECO4_HOLD)/summary.txt) -eq 12
	cd $(ECO4_TREE) && INPUT=$(CURDIR)/$(ECO4_BUILD)/edited.odb OUTPUT=$(CURDIR)/$(ECO4_RESULTS)/6_1_fill.odb \
	  TABLES=$(ECO4_HOLD) SPEF_PREFIX=$(CURDIR)/$(ECO4_BUILD)/edited REPORT_DIR=$(CURDIR)/$(ECO4_BUILD) \
	  $(ECO4_ROUTE_SETTINGS) openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) \
	  -log $(CURDIR)/$(ECO4_LOGS)/6_1_eco4_hold.log flow/hold_eco.tcl > /dev/null \
	  || { tail -20 $(CURDIR)/$(ECO4_LOGS)/6_1_eco4_hold.log; exit 1; }
	grep '^hold_eco:' $(ECO4_LOGS)/6_1_eco4_hold.log
	rm -f $(ECO4_BUILD)/edited_*.spef
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/6_1_fill.sdc
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/3_place.odb $(BASE_RESULTS)/2_floorplan.odb $(ECO4_RESULTS)/
	$(ORFS_ECO4) do-6_report
	$(ORFS_ECO4) do-gds
	rm -f $(ECO4_BUILD)/reports.done
	touch $@

# extraction, timing reports and hand-off views of the ECO
# These are the base's recipes, run in the copy for the variant eco4 with
# the copy's constraints. final.done is held old (make -o), and the ECO
# stage removes the reports stamp whenever it writes a new database.
eco4-views: $(ECO4_BUILD)/eco4.done
	$(MAKE) --no-print-directory -C $(ECO4_TREE) VARIANT=eco4 RTL_DIR=$(ECO4_RTL_DIR) -o $(ECO4_BUILD)/final.done views

# ECO 4 sign-off: the reference netlist, the ECO and its views, every check
# of its own configuration, then the project's own checks, all in the copy.
# Every part runs even when one before it fails.
eco4-signoff:
	@echo "== signoff (eco4)"
	status=0; \
	$(MAKE) --no-print-directory eco4-ref eco4-views || status=1; \
	(cd $(ECO4_TREE) && signoff run signoff/butare_ps_eco4.toml -j 8 --out $(CURDIR)/build/signoff/eco4) \
	  > build/signoff_eco4.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|ERROR|SIGNOFF)' build/signoff_eco4.log || status=1; \
	(cd $(ECO4_TREE) && VARIANT=eco4 scripts/own_checks.sh) || status=1; \
	exit $$status

# sign-off of the base alone, release 1.1: the block to GDS, the views,
# every check of the sign-off command and the project's own checks
base-signoff: views
	@echo "== signoff ($(VARIANT))"
	status=0; \
	signoff run signoff/butare_ps.toml -j 8 -D variant=$(VARIANT) --out build/signoff/$(VARIANT) \
	  > build/signoff_$(VARIANT).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|ERROR|SIGNOFF)' build/signoff_$(VARIANT).log || status=1; \
	VARIANT=$(VARIANT) scripts/own_checks.sh || status=1; \
	exit $$status

# whole sign-off of the current revision: the base and ECOs 1 to 4 from a
# clean checkout to GDS, ECO 4's views, every check of the sign-off command
# in every mode and corner, then the project's own checks
signoff: eco4-signoff

# flow checks through global placement
ci-flow: global-place ci-checks
# Every check runs even after one fails, so that one run reports them all.
ci-checks: $(BUILD)/global_place.done
	@echo "== flow checks ($(VARIANT))"
	failed=""; \
	BUILD=$(BUILD) ODB=$(RESULTS)/2_floorplan.odb $(ODB_TCL) -log $(BUILD)/grid_check.log flow/grid_check.tcl \
	  > /dev/null || failed="$$failed grid"; \
	grep '^grid_check:' $(BUILD)/grid_check.log || tail -20 $(BUILD)/grid_check.log; \
	for mode in func shift capture bist; do \
	  MODE=$$mode BUILD=$(BUILD) ODB=$(RESULTS)/3_3_place_gp.odb $(ODB_TCL) -log $(BUILD)/ci_$$mode.log flow/ci_checks.tcl \
	    > /dev/null || failed="$$failed $$mode"; \
	  grep '^ci_checks:' $(BUILD)/ci_$$mode.log || tail -20 $(BUILD)/ci_$$mode.log; \
	done; \
	if [ -n "$$failed" ]; then echo "flow checks failed:$$failed"; exit 1; fi

# early sign-off on the placed database
early: $(BUILD)/place.done
	@echo "== signoff early ($(VARIANT))"
	signoff run signoff/butare_ps.toml -j 4 --early $(RESULTS)/3_place.odb --out build/flow/signoff_early

# floorplan targets on the placed database and the flow's settings
check-floorplan: $(BUILD)/place.done
	@echo "== floorplan check ($(VARIANT))"
	$(ODB_PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk $(RESULTS)/2_floorplan.odb
	$(ODB_PYTHON) scripts/check_scan.py $(RESULTS)/3_place.odb $(BUILD)/scan_check.json

# placed timing by mode and unit, and a picture of the placement
report: $(BUILD)/place.done
	@echo "== placed timing ($(VARIANT))"
	for mode in func bist; do \
	  MODE=$$mode ODB=$(RESULTS)/3_place.odb $(ODB_TCL) -log $(BUILD)/timing_$$mode.log flow/report_timing.tcl > /dev/null; \
	  grep '^timing:' $(BUILD)/timing_$$mode.log; \
	done

picture: $(BUILD)/place.done
	$(ODB_PYTHON) flow/picture.py $(RESULTS)/3_place.odb $(BUILD)/placed.png

clean:
	rm -rf $(BUILD) build/orfs/*/ihp-sg13g2/butare_ps/$(VARIANT)

FORCE:

# continuous integration: model tests, function checks, flow through
# placement, early sign-off and the floorplan check
.PHONY: ci
ci:
	bash scripts/ci.sh

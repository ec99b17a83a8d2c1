# ---------------------------------------------------------------
# Makefile : implementation flow of the tile and the cluster
# ---------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
LEVEL       ?= mxu_tile

.PHONY: help
help:
	@echo "make tile-STAGE, or make LEVEL=NAME STAGE with settings in flow/NAME.mk"
	@echo "  stages: synth floorplan scan global_place place cts route eco finish gds views"
	@echo "  checks: check-floorplan check-floorplan-bad"
	@echo "make ci-tile   synthesis to global placement with its checks"
	@echo "NUM_THREADS=$(NUM_THREADS)"

# ---------------------------------------------------------------
# Levels
# ---------------------------------------------------------------

tile-%:
	@$(MAKE) --no-print-directory LEVEL=mxu_tile $*

# The test command of every landing
.PHONY: test
test:
	scripts/ci_test.sh

# Every level from RTL to GDS, then the sign-off command on each level and
# the project's own checks. All steps run, and the target fails at the
# end if any one did. Each level's flow keeps the thread count that its
# recorded runs used (results repeat exactly only at a fixed count); the
# tile's sign-off runs beside the cluster's flow, whose detailed route
# leaves the cores and memory for it.
SIGNOFF_JOBS  ?= 4
TILE_THREADS    ?= 8
CLUSTER_THREADS ?= 12
TILE_SIGNOFF_JOBS ?= 2

.PHONY: signoff
signoff:
	@failed=""; start=$$(date +%s); \
	step() { echo "== $$1 ($$(date -u +%H:%M:%S))"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=tile-flow;       step $$name $(MAKE) --no-print-directory NUM_THREADS=$(TILE_THREADS) tile-gds tile-views; \
	mkdir -p build/signoff; \
	echo "== signoff-tile, beside the cluster's flow ($$(date -u +%H:%M:%S))"; \
	signoff run signoff/mxu_tile.toml -j $(TILE_SIGNOFF_JOBS) --record > build/signoff/mxu_tile.log 2>&1 & tile_pid=$$!; \
	name=cluster-flow;    step $$name $(MAKE) --no-print-directory NUM_THREADS=$(CLUSTER_THREADS) cluster-views cluster-gds; \
	name=signoff-tile;    step $$name wait $$tile_pid; tail -n 5 build/signoff/mxu_tile.log; \
	name=signoff-cluster; step $$name signoff run signoff/mxu_cluster.toml -j $(SIGNOFF_JOBS) --record; \
	name=own-checks;      step $$name $(MAKE) --no-print-directory NUM_THREADS=$(SIGNOFF_JOBS) -k check-own; \
	name=own-checks-bad;  step $$name $(MAKE) --no-print-directory NUM_THREADS=$(SIGNOFF_JOBS) -k check-own-bad; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, tile flow on $(TILE_THREADS) threads, cluster flow on $(CLUSTER_THREADS), sign-off on $(SIGNOFF_JOBS) cores"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Views that chip integration receives, for both levels, from the final
# databases, then the stand-alone SDCs and the views' own checks. ASAP7
# has one extraction rule set, so one SPEF serves SS and FF. The tile's
# timing views are the in-context ones (tile-handoff-views).
HANDOFF_DIR := build/handoff

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory NUM_THREADS=$(NUM_THREADS) tile-gds tile-views cluster-views cluster-gds \
	  tile-handoff-views cluster-handoff
	$(MAKE) --no-print-directory handoff-sdc integration-figures
	@set -e; for level in mxu_tile mxu_cluster; do \
	  dir=build/$$level; libs=$$dir/views; out=$(HANDOFF_DIR)/$$level; mkdir -p $$out; \
	  if [ $$level = mxu_tile ]; then libs=$$dir/handoff; fi; \
	  cp $$dir/6_final.gds $$dir/6_final.v $$dir/views/$$level.lef $$libs/$${level}_ss.lib \
	     $$libs/$${level}_ff.lib $$libs/$${level}_tt.lib $$libs/$${level}_ss_early.sdc $$libs/$${level}_ff_early.sdc \
	     $$libs/$${level}_tt_early.sdc $$dir/views/$$level.*.sdc $$out/; \
	  cp $$dir/6_final.spef $$out/$${level}_ss.spef; cp $$dir/6_final.spef $$out/$${level}_ff.spef; \
	  (cd $$out && sha256sum * > manifest.txt); \
	done
	$(MAKE) --no-print-directory check-handoff check-handoff-bad

.PHONY: ci-tile
ci-tile:
	@$(MAKE) --no-print-directory LEVEL=mxu_tile ci

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl

# $(call kit_libs,VT,CORNER)
kit_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
           $(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_211120.lib.gz) \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz

# The RVT buffers are read only for the port driver of the constraints
LIBS_SS    := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
LIBS_FF    := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
SYNTH_LIBS := $(call kit_libs,LVT,SS)
LIBS_TT    := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------
# Level settings
# ---------------------------------------------------------------

SETTINGS := flow/$(LEVEL).mk
include $(SETTINGS)

BUILD_DIR := build/$(LEVEL)
STAMPS    := $(BUILD_DIR)/stamps
LOGS      := $(BUILD_DIR)/logs
REPORTS   := $(BUILD_DIR)/reports

export LEVEL BUILD_DIR LOGS REPORTS NUM_THREADS SETTINGS
export TECH_LEF CELL_LEFS TRACKS_TCL RC_TCL LIBS_SS LIBS_FF LIBS_TT SYNTH_LIBS RCX_RULES
export $(SETTINGS_EXPORT)

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

# A stamp holds the hash of a stage's files and settings. It is rewritten
# only when that hash changes, so a stage reruns on a change of content and
# never on a new date alone.
# $(call stamp,FILES,VARIABLES)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach variable,$(2),echo '$(variable)=$($(variable))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

KIT_VARS := TECH_LEF CELL_LEFS TRACKS_TCL RC_TCL LIBS_SS LIBS_FF

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.hash: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),$(SYNTH_VARS) SYNTH_LIBS)

$(STAMPS)/floorplan.hash: FORCE
	$(call stamp,flow/load.tcl flow/floorplan.tcl $(FLOORPLAN_FILES),$(FLOORPLAN_VARS) $(KIT_VARS))

$(STAMPS)/scan.hash: FORCE
	$(call stamp,flow/load.tcl flow/scan_swap.tcl,$(SCAN_VARS) $(KIT_VARS))

$(STAMPS)/global_place.hash: FORCE
	$(call stamp,flow/load.tcl flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES),$(PLACE_VARS) $(KIT_VARS))

$(STAMPS)/place.hash: FORCE
	$(call stamp,flow/load.tcl flow/place.tcl $(SDC_FILES),$(PLACE_VARS) $(KIT_VARS))

$(STAMPS)/cts.hash: FORCE
	$(call stamp,flow/load.tcl flow/cts.tcl flow/clock_leaves.tcl flow/clock_gates.tcl $(SDC_FILES),$(CTS_VARS) $(KIT_VARS))

$(STAMPS)/route.hash: FORCE
	$(call stamp,flow/load.tcl flow/route.tcl $(SDC_FILES),$(ROUTE_VARS) $(KIT_VARS))

$(STAMPS)/eco.hash: FORCE
	$(call stamp,flow/load.tcl flow/eco_extract.tcl flow/eco.tcl $(SDC_FILES),$(ECO_VARS) $(KIT_VARS) RCX_RULES)

$(STAMPS)/finish.hash: FORCE
	$(call stamp,flow/load.tcl flow/finish.tcl flow/final_timing.tcl flow/tile_final_report.tcl $(SDC_FILES),$(FINISH_VARS) $(KIT_VARS) RCX_RULES)

$(STAMPS)/gds.hash: FORCE
	$(call stamp,flow/gds.py,TOP TECH_LEF CELL_LEFS CELL_GDS KLAYOUT_TECH)

$(STAMPS)/views.hash: FORCE
	$(call stamp,flow/load.tcl flow/views.tcl $(SDC_FILES),TOP $(KIT_VARS) LIBS_TT)

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

TIME     := /usr/bin/time -f '%e s elapsed, %M kB peak'
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

# Layout pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

# $(call openroad,SCRIPT,LOG)
define openroad
	@mkdir -p $(LOGS) $(REPORTS)
	$(TIME) -o $(LOGS)/$(2).time $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log > /dev/null
	@echo "$(2): $$(cat $(LOGS)/$(2).time)"
endef

.PHONY: synth floorplan scan global_place place cts route eco finish gds views ci

synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	TMPDIR=/tmp $(TIME) -o $(LOGS)/1_synth.time yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null
	@echo "1_synth: $$(cat $(LOGS)/1_synth.time)"

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/floorplan.hash
	$(call openroad,flow/floorplan.tcl,2_floorplan)

scan: $(BUILD_DIR)/3_scan.odb
$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/scan.hash
	$(call openroad,flow/scan_swap.tcl,3_scan)

global_place: $(BUILD_DIR)/4_1_global_place.odb
$(BUILD_DIR)/4_1_global_place.odb: $(BUILD_DIR)/3_scan.odb $(STAMPS)/global_place.hash
	$(call openroad,flow/global_place.tcl,4_1_global_place)

place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_1_global_place.odb $(STAMPS)/place.hash
	$(call openroad,flow/place.tcl,4_place)

cts: $(BUILD_DIR)/5_1_cts.odb
$(BUILD_DIR)/5_1_cts.odb: $(BUILD_DIR)/4_place.odb $(STAMPS)/cts.hash
	$(call openroad,flow/cts.tcl,5_1_cts)

# Global route, its repair and its judgement, then detailed route
route: $(BUILD_DIR)/5_3_route.odb
$(BUILD_DIR)/5_3_route.odb: $(BUILD_DIR)/5_1_cts.odb $(STAMPS)/route.hash
	$(call openroad,flow/route.tcl,5_2_route)

# Repairs on the routed database, a copy when nothing is left to repair
eco: $(BUILD_DIR)/5_4_eco.odb
$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_3_route.odb $(STAMPS)/eco.hash
	$(call openroad,flow/eco_extract.tcl,5_4_eco_extract)
	$(call openroad,flow/eco.tcl,5_4_eco)

finish: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_4_eco.odb $(STAMPS)/finish.hash
	$(call openroad,flow/finish.tcl,6_final)
	$(call openroad,flow/final_timing.tcl,6_final_timing)
	$(call openroad,flow/tile_final_report.tcl,6_final_report)

gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(STAMPS)/gds.hash
	@mkdir -p $(LOGS)
	$(TIME) -o $(LOGS)/6_gds.time klayout -zz -r flow/gds.py \
	  -rd top=$(TOP) -rd in_def=$(BUILD_DIR)/6_final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" 2>&1 | tee $(LOGS)/6_gds.log > /dev/null
	@echo "6_gds: $$(cat $(LOGS)/6_gds.time)"

# Abstract and one timing view for each corner, each from a session of its
# own. The cluster reads them under these names.
VIEWS_DIR := $(BUILD_DIR)/views

views: $(VIEWS_DIR)/manifest.txt
$(VIEWS_DIR)/manifest.txt: $(BUILD_DIR)/6_final.odb $(STAMPS)/views.hash
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@for view in lef ss ff tt; do \
	  VIEW=$$view $(TIME) -o $(LOGS)/views_$$view.time $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$view.log > /dev/null; \
	  echo "views_$$view: $$(cat $(LOGS)/views_$$view.time)"; \
	done
	cd $(VIEWS_DIR) && sha256sum $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_tt.lib > manifest.txt

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad

CHECK_DB ?= $(BUILD_DIR)/4_place.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

ci: $(BUILD_DIR)/4_1_global_place.odb
	CHECK_DB=$< CHECK_SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# Two known-bad inputs: a database with one activation pin moved to the
# east edge, and settings that let signals route on M6. The check must
# reject both, so this target fails if either one passes.
BAD_DIR := $(BUILD_DIR)/bad

check-floorplan-bad: $(BUILD_DIR)/4_1_global_place.odb
	@mkdir -p $(BAD_DIR)
	BAD_DB=$(BAD_DIR)/pin_moved.odb $(OPENROAD) scripts/make_bad_floorplan.tcl > $(BAD_DIR)/make.log
	sed 's/^MAX_ROUTING_LAYER *:=.*/MAX_ROUTING_LAYER := M6/' $(SETTINGS) > $(BAD_DIR)/route_m6.mk
	@if CHECK_DB=$(BAD_DIR)/pin_moved.odb CHECK_SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BAD_DIR)/pin_moved.log 2>&1; then echo "moved pin passed the check"; exit 1; fi
	@grep FAIL $(BAD_DIR)/pin_moved.log
	@if CHECK_DB=$< CHECK_SETTINGS=$(BAD_DIR)/route_m6.mk $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BAD_DIR)/route_m6.log 2>&1; then echo "M6 settings passed the check"; exit 1; fi
	@grep FAIL $(BAD_DIR)/route_m6.log
	@echo "both bad inputs were rejected"

.PHONY: clean-level
clean-level:
	rm -rf $(BUILD_DIR)

include flow/cluster.mk
include flow/checks.mk

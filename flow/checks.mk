# ---------------------------------------------------------------
# checks.mk : own checks beside sign-off, with their bad inputs
# ---------------------------------------------------------------

# Included at the end of the root Makefile, whose kit lists and tile
# sources these rules share. Each check-NAME-bad target runs its check on
# a known-bad copy in build/own_checks/bad and fails unless the check
# reports a miss (exit code 1).

OWN_CHECKS := build/own_checks
OWN_BAD    := $(OWN_CHECKS)/bad
STA        := sta -no_init -no_splash -threads $(NUM_THREADS) -exit

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

# The latest routed, clock-tree or placed database of each level
CHECK_TILE_DB    ?= $(TILE_SOURCE)
CHECK_CLUSTER_DB ?= $(or $(wildcard build/mxu_cluster/6_final.odb), \
                         $(lastword $(sort $(wildcard build/mxu_cluster/5_*.odb))), \
                         build/mxu_cluster/4_place.odb)

# The tile netlist as it enters placement, for the starting utilization
CHECK_TILE_START ?= build/mxu_tile/3_scan.odb

# Sign-off outputs
SIGNOFF_TILE    := build/signoff/mxu_tile
SIGNOFF_CLUSTER := build/signoff/mxu_cluster

# The final netlist once sign-off has written it, else the database
CHECK_TILE_NETLIST    ?= $(or $(wildcard $(SIGNOFF_TILE)/layout/final.v), $(CHECK_TILE_DB))
CHECK_CLUSTER_NETLIST ?= $(or $(wildcard $(SIGNOFF_CLUSTER)/layout/final.v), $(CHECK_CLUSTER_DB))

# RTL for the reset check, package first
XRESET_SOURCES := $(RTL_FILES) $(filter-out $(RTL_FILES),$(CLUSTER_RTL)) tb/cells/ICGx2_ASAP7_75t_L.v

# $(call expect_miss,COMMAND,LOG)
define expect_miss
	@status=0; $(1) > $(strip $(2)) 2>&1 || status=$$?; \
	grep -E '^ *(FAIL|[0-9]+ .*FAIL)' $(strip $(2)) | head -n 12; \
	if [ $$status -ne 1 ]; then echo "bad input gave exit code $$status, not a miss (1): see $(strip $(2))"; exit 1; fi; \
	echo "bad input rejected: see $(strip $(2))"
endef

.PHONY: check-own check-own-bad
check-own: check-scan-tile check-scan-cluster check-xreset check-flat check-vt check-gated \
           check-cluster-floorplan check-handshake check-status
check-own-bad: check-scan-bad check-xreset-bad check-flat-bad check-vt-bad check-gated-bad \
               check-cluster-floorplan-bad check-handshake-bad check-status-bad

$(OWN_BAD):
	mkdir -p $@

# The tile netlist that three of the bad inputs start from
$(OWN_BAD)/mxu_tile.v: FORCE | $(OWN_BAD)
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECK_TILE_DB) $@ > $(OWN_BAD)/export_tile.tcl
	$(OPENROAD) $(OWN_BAD)/export_tile.tcl > $(OWN_BAD)/export_tile.log

# ---------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------

.PHONY: check-scan-tile check-scan-cluster check-scan-bad

check-scan-tile:
	scripts/scan_shift_sim --top mxu_tile --netlist $(CHECK_TILE_DB) --liberty "$(LIBS_SS)" \
	  --work $(OWN_CHECKS)/scan_tile

# The tiles are simulated as their own netlist, sixteen times
check-scan-cluster:
	scripts/scan_shift_sim --top mxu_cluster --netlist $(CHECK_CLUSTER_DB) --block $(CHECK_TILE_DB) \
	  --liberty "$(LIBS_SS)" --work $(OWN_CHECKS)/scan_cluster --timeout 7200

# The tile netlist with the scan input of its 3000th flip-flop tied low
check-scan-bad: $(OWN_BAD)/mxu_tile.v
	awk '/^ SDFH/ { flops++ } flops == 3000 && !cut && sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") { cut = 1 } { print }' \
	  $(OWN_BAD)/mxu_tile.v > $(OWN_BAD)/mxu_tile_cut_chain.v
	$(call expect_miss,scripts/scan_shift_sim --top mxu_tile --netlist $(OWN_BAD)/mxu_tile_cut_chain.v \
	  --liberty "$(LIBS_SS)" --work $(OWN_BAD)/scan_tile,$(OWN_BAD)/scan.log)

# ---------------------------------------------------------------
# Unknown outputs after reset
# ---------------------------------------------------------------

.PHONY: check-xreset check-xreset-bad

check-xreset:
	scripts/xcheck_reset --sources "$(XRESET_SOURCES)" --work $(OWN_CHECKS)/xreset

# The result drain with m_res_tlast left out of its reset
check-xreset-bad: | $(OWN_BAD)
	rm -rf $(OWN_BAD)/rtl
	mkdir -p $(OWN_BAD)/rtl
	cp $(filter rtl/%,$(XRESET_SOURCES)) $(OWN_BAD)/rtl
	sed -i '/m_res_tlast *<= 1.b0;/d' $(OWN_BAD)/rtl/mxu_cluster_result_drain.sv
	! cmp -s rtl/mxu_cluster_result_drain.sv $(OWN_BAD)/rtl/mxu_cluster_result_drain.sv
	$(call expect_miss,scripts/xcheck_reset --sources "$(patsubst rtl/%,$(OWN_BAD)/rtl/%,$(XRESET_SOURCES))" \
	  --work $(OWN_BAD)/xreset,$(OWN_BAD)/xreset.log)

# ---------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------

.PHONY: check-flat check-flat-flow check-flat-placed check-flat-bad

FLAT_CORNERS := SS FF
FLAT_MODES   := func shift

# $(call flat_sessions,SOURCE,TOP NETLIST,TOP SPEF,TILE NETLIST,TILE SPEF,REPORTS)
# A SPEF path may hold CORNER, which each session replaces by its corner.
define flat_sessions
	@failed=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SOURCE="$(strip $(1))" \
	  FLAT_TOP_NETLIST=$(strip $(2)) FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(strip $(3))) \
	  FLAT_BLOCK_NETLIST=$(strip $(4)) FLAT_BLOCK_SPEF=$(subst CORNER,$$corner,$(strip $(5))) \
	  FLAT_REPORTS=$(strip $(6)) $(STA) scripts/flat_timing.tcl > $(strip $(6))/$${corner}_$${mode}.log 2>&1 \
	  || failed=1; \
	  grep -E '^(PASS|FAIL|note:|SS|FF) ' $(strip $(6))/$${corner}_$${mode}.log || true; \
	done; done; \
	exit $$failed
endef

check-flat:
	@mkdir -p $(OWN_CHECKS)/flat
	$(call flat_sessions,sign-off netlists and extracted parasitics,$(SIGNOFF_CLUSTER)/layout/final.v, \
	  $(SIGNOFF_CLUSTER)/parasitics/CORNER.spef,$(SIGNOFF_TILE)/layout/final.v, \
	  $(SIGNOFF_TILE)/parasitics/CORNER.spef,$(OWN_CHECKS)/flat)

# From the flow's own final netlists and extraction, ahead of sign-off
check-flat-flow:
	@mkdir -p $(OWN_CHECKS)/flat_flow
	$(call flat_sessions,flow netlists and extracted parasitics (6_final) ahead of sign-off, \
	  build/mxu_cluster/6_final.v,build/mxu_cluster/6_final.spef,build/mxu_tile/6_final.v, \
	  build/mxu_tile/6_final.spef,$(OWN_CHECKS)/flat_flow)

# Before sign-off: each level's latest database with placement parasitics
FLAT_PLACED := $(OWN_CHECKS)/flat_placed

# $(call flat_export,DATABASE,NAME,DIRECTORY)
define flat_export
	FLAT_EXPORT_DB=$(1) FLAT_EXPORT_NETLIST=$(3)/$(2).v FLAT_EXPORT_SPEF=$(3)/$(2).spef \
	  $(OPENROAD) scripts/flat_timing.tcl > $(3)/$(2)_export.log 2>&1 \
	  || { tail -n 1 $(3)/$(2)_export.log; exit 2; }
endef

check-flat-placed:
	@mkdir -p $(FLAT_PLACED)
	$(call flat_export,$(CHECK_TILE_DB),mxu_tile,$(FLAT_PLACED))
	$(call flat_export,$(CHECK_CLUSTER_DB),mxu_cluster,$(FLAT_PLACED))
	$(call flat_sessions,ESTIMATE from the placed databases $(CHECK_CLUSTER_DB) and $(CHECK_TILE_DB) \
	  with placement parasitics; the sign-off figures come from check-flat, \
	  $(FLAT_PLACED)/mxu_cluster.v,$(FLAT_PLACED)/mxu_cluster.spef,$(FLAT_PLACED)/mxu_tile.v, \
	  $(FLAT_PLACED)/mxu_tile.spef,$(FLAT_PLACED))

# The placed tile's parasitics without the net of plane-file entry 3's
# gated clock, for one session
check-flat-bad: | $(OWN_BAD)
	@mkdir -p $(OWN_BAD)/flat
	$(call flat_export,$(CHECK_TILE_DB),mxu_tile,$(OWN_BAD)/flat)
	$(call flat_export,$(CHECK_CLUSTER_DB),mxu_cluster,$(OWN_BAD)/flat)
	awk '/^\*D_NET / { skip = ($$2 == "u_plane_file.g_entry\\[3\\].clk_entry") } !skip { print }' \
	  $(OWN_BAD)/flat/mxu_tile.spef > $(OWN_BAD)/flat/mxu_tile_missing_net.spef
	! cmp -s $(OWN_BAD)/flat/mxu_tile.spef $(OWN_BAD)/flat/mxu_tile_missing_net.spef
	$(call expect_miss,FLAT_CORNER=SS FLAT_MODE=func FLAT_SOURCE="placed databases with a tile net left out" \
	  FLAT_TOP_NETLIST=$(OWN_BAD)/flat/mxu_cluster.v FLAT_TOP_SPEF=$(OWN_BAD)/flat/mxu_cluster.spef \
	  FLAT_BLOCK_NETLIST=$(OWN_BAD)/flat/mxu_tile.v FLAT_BLOCK_SPEF=$(OWN_BAD)/flat/mxu_tile_missing_net.spef \
	  FLAT_REPORTS=$(OWN_BAD)/flat $(STA) scripts/flat_timing.tcl,$(OWN_BAD)/flat.log)

# ---------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------

.PHONY: check-vt check-vt-bad

check-vt:
	VT_INPUT=$(CHECK_TILE_DB) $(OPENROAD) scripts/vt_share.tcl
	VT_INPUT=$(CHECK_CLUSTER_DB) $(OPENROAD) scripts/vt_share.tcl

# The tile netlist with its inverters and two-input gates swapped to SLVT
check-vt-bad: $(OWN_BAD)/mxu_tile.v
	sed -E 's/^ (INVx1|XNOR2x2|AND2x2|NAND2x1)_ASAP7_75t_L / \1_ASAP7_75t_SL /' \
	  $(OWN_BAD)/mxu_tile.v > $(OWN_BAD)/mxu_tile_slvt.v
	$(call expect_miss,VT_INPUT=$(OWN_BAD)/mxu_tile_slvt.v $(OPENROAD) scripts/vt_share.tcl,$(OWN_BAD)/vt.log)

# ---------------------------------------------------------------
# Clock-gated share
# ---------------------------------------------------------------

.PHONY: check-gated check-gated-bad

check-gated:
	GATED_INPUT=$(CHECK_TILE_NETLIST) $(OPENROAD) scripts/gated_share.tcl

# The tile netlist with plane-file entry 3 clocked straight from clk: its
# flip-flops hang on the gate's output or on the leaves of its tree
# (clknet_leaf_N_u_plane_file.g_entry[3].clk_entry since run T4)
check-gated-bad: $(OWN_BAD)/mxu_tile.v
	sed -E 's/\.CLK\(\\(clknet_leaf_[0-9]+_)?u_plane_file\.g_entry\[3\]\.clk_entry \)/.CLK(clk)/' \
	  $(OWN_BAD)/mxu_tile.v > $(OWN_BAD)/mxu_tile_ungated.v
	! cmp -s $(OWN_BAD)/mxu_tile.v $(OWN_BAD)/mxu_tile_ungated.v
	$(call expect_miss,GATED_INPUT=$(OWN_BAD)/mxu_tile_ungated.v $(OPENROAD) scripts/gated_share.tcl,$(OWN_BAD)/gated.log)

# ---------------------------------------------------------------
# Cluster floorplan
# ---------------------------------------------------------------

.PHONY: check-cluster-floorplan check-cluster-floorplan-bad

check-cluster-floorplan:
	CLUSTER_DB=$(CHECK_CLUSTER_DB) TILE_DB=$(CHECK_TILE_START) $(OPENROAD) scripts/cluster_floorplan_check.tcl

define MOVED_TILE_TCL
read_db $(CHECK_CLUSTER_DB)
set tile [[ord::get_db_block] findInst u_tile_r1_c2]
lassign [$$tile getLocation] x y
$$tile setPlacementStatus PLACED
$$tile setLocation [expr {$$x + [ord::microns_to_dbu 5.0]}] $$y
$$tile setPlacementStatus FIRM
write_db $(OWN_BAD)/moved_tile.odb
endef

$(OWN_BAD)/moved_tile.tcl: FORCE | $(OWN_BAD)
	$(file > $@,$(MOVED_TILE_TCL))

# The cluster with tile r1c2 moved 5 um east
check-cluster-floorplan-bad: $(OWN_BAD)/moved_tile.tcl
	$(OPENROAD) $(OWN_BAD)/moved_tile.tcl > $(OWN_BAD)/moved_tile.log
	$(call expect_miss,CLUSTER_DB=$(OWN_BAD)/moved_tile.odb TILE_DB=$(CHECK_TILE_START) \
	  $(OPENROAD) scripts/cluster_floorplan_check.tcl,$(OWN_BAD)/cluster_floorplan.log)

# ---------------------------------------------------------------
# Status handshake across compute resets
# ---------------------------------------------------------------

.PHONY: check-status check-status-bad

STATUS_SOURCES := rtl/mxu_pkg.sv rtl/mxu_sync.sv rtl/mxu_cluster_reset.sv rtl/mxu_cluster_sequencer.sv \
                  rtl/mxu_cluster_ring_node.sv

check-status:
	mkdir -p $(OWN_CHECKS)/status
	iverilog -g2012 -s mxu_cluster_status_tb -o $(OWN_CHECKS)/status/status.vvp $(STATUS_SOURCES) \
	  tb/mxu_cluster_status_tb.sv
	vvp -n $(OWN_CHECKS)/status/status.vvp | tee $(OWN_CHECKS)/status/status.log | grep -v '^INFO'
	tail -n 2 $(OWN_CHECKS)/status/status.log | grep -q '^BENCH PASS'

# The sequencer copying its image in reset and clearing the acknowledge
# there, as the status path of release 1.0 did
check-status-bad: | $(OWN_BAD)
	rm -rf $(OWN_BAD)/status
	mkdir -p $(OWN_BAD)/status
	cp $(STATUS_SOURCES) $(OWN_BAD)/status
	sed -i -e 's/status_copy   = status_enable \&\& /status_copy   = /' \
	  -e 's/status_acknowledge <= \(.*\);/status_acknowledge <= !reset \&\& (\1);/' \
	  $(OWN_BAD)/status/mxu_cluster_sequencer.sv
	! cmp -s rtl/mxu_cluster_sequencer.sv $(OWN_BAD)/status/mxu_cluster_sequencer.sv
	iverilog -g2012 -s mxu_cluster_status_tb -o $(OWN_BAD)/status/status.vvp \
	  $(patsubst rtl/%,$(OWN_BAD)/status/%,$(STATUS_SOURCES)) tb/mxu_cluster_status_tb.sv
	$(call expect_miss,vvp -n $(OWN_BAD)/status/status.vvp,$(OWN_BAD)/status/status.log)

# ---------------------------------------------------------------
# Handshake registers
# ---------------------------------------------------------------

.PHONY: check-handshake check-handshake-bad

check-handshake:
	HANDSHAKE_INPUT=$(CHECK_CLUSTER_NETLIST) TILE_LEF=$(TILE_LEF) $(OPENROAD) scripts/handshake_registers.tcl

define HANDSHAKE_BAD_TCL
read_db $(CHECK_CLUSTER_DB)
set block [ord::get_db_block]

# The ECO stage leaves nets held (dont_touch), which stops the edit
# (ODB-0375, run MS1)
foreach net [$$block getNets] {
  $$net setDoNotTouch 0
}

set port [$$block findBTerm s_act0_tready]
set register_net [$$port getNet]
$$port disconnect
set gated_net [odb::dbNet_create $$block bad_s_act0_tready]
$$port connect $$gated_net
set gate [odb::dbInst_create $$block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] bad_tready_gate]
[$$gate findITerm A] connect $$register_net
[$$gate findITerm B] connect [[$$block findBTerm s_act0_tvalid] getNet]
[$$gate findITerm Y] connect $$gated_net

set data [[$$block findInst {g_wgt\[1\].u_wgt_ingress.s_tready_reg}] findITerm D]
set data_net [$$data getNet]
$$data disconnect
set mixed_net [odb::dbNet_create $$block bad_tready_next]
set mix [odb::dbInst_create $$block [[ord::get_db] findMaster OR2x2_ASAP7_75t_L] bad_tready_mix]
[$$mix findITerm A] connect $$data_net
[$$mix findITerm B] connect [[[$$block findInst u_ring_node.ring_out_valid_reg] findITerm QN] getNet]
[$$mix findITerm Y] connect $$mixed_net
$$data connect $$mixed_net

write_db $(OWN_BAD)/handshake.odb
endef

$(OWN_BAD)/handshake.tcl: FORCE | $(OWN_BAD)
	$(file > $@,$(HANDSHAKE_BAD_TCL))

# s_act0_tready through an AND gate with s_act0_tvalid, and a ring_clk
# register added to the input cone of the s_wgt1_tready register
check-handshake-bad: $(OWN_BAD)/handshake.tcl
	$(OPENROAD) $(OWN_BAD)/handshake.tcl > $(OWN_BAD)/handshake_make.log
	$(call expect_miss,HANDSHAKE_INPUT=$(OWN_BAD)/handshake.odb $(OPENROAD) scripts/handshake_registers.tcl, \
	  $(OWN_BAD)/handshake.log)

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------

.PHONY: handoff-sdc check-handoff check-handoff-bad

# Runs whose databases the views come from, named in each SDC's head:
# the release build of 1.0.1
HANDOFF_RUN_TILE    ?= MS9
HANDOFF_RUN_CLUSTER ?= MS9

# Stand-alone SDC of each level, mode and corner beside the views, each
# timed against the project's own constraints
handoff-sdc:
	HANDOFF_RUN_TILE="$(HANDOFF_RUN_TILE)" HANDOFF_RUN_CLUSTER="$(HANDOFF_RUN_CLUSTER)" \
	  HANDOFF_OUT=$(OWN_CHECKS)/handoff/sdc scripts/handoff_sdc.sh

# The port tables of the integration guide, from the hand-off SDC sessions
.PHONY: integration-figures
integration-figures:
	python3 scripts/integration_figures.py $(HANDOFF_RUN_CLUSTER) $(OWN_CHECKS)/handoff/sdc \
	  $(CLUSTER_VIEWS) doc/integration_figures.rst

# Abstracts and netlists in a fresh session, and the cluster timed with
# the tile's Liberty against flat timing
check-handoff:
	HANDOFF_OUT=$(OWN_CHECKS)/handoff scripts/handoff_check.sh

# The cluster abstract with m_res_tvalid taken out
check-handoff-bad: | $(OWN_BAD)
	awk '/^  PIN m_res_tvalid$$/ { skip = 1 } !skip { print } /^  END m_res_tvalid$$/ { skip = 0 }' \
	  $(CLUSTER_VIEWS)/mxu_cluster.lef > $(OWN_BAD)/mxu_cluster_pin_removed.lef
	! cmp -s $(CLUSTER_VIEWS)/mxu_cluster.lef $(OWN_BAD)/mxu_cluster_pin_removed.lef
	$(call expect_miss,CLUSTER_LEF=$(OWN_BAD)/mxu_cluster_pin_removed.lef HANDOFF_STEPS=views \
	  HANDOFF_OUT=$(OWN_BAD)/handoff scripts/handoff_check.sh,$(OWN_BAD)/handoff.log)

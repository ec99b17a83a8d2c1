# ---------------------------------------------------------------
# cluster.mk : cluster top stages and the tile views it reads
# ---------------------------------------------------------------

# Included at the end of the root Makefile, whose kit lists, stamp and
# timing macros these rules share. The tile is a macro here.

# ---------------------------------------------------------------
# Tile views
# ---------------------------------------------------------------

TILE_DIR    := build/mxu_tile
TILE_VIEWS  := $(TILE_DIR)/views
TILE_LEF    := $(TILE_VIEWS)/mxu_tile.lef
# The abstract that the cluster flow reads, with M5 kept only this far
# (um) from the tile's north and south edges and blocked at the top
TILE_ROUTE_LEF := $(TILE_VIEWS)/mxu_tile_route.lef
ROUTE_LEF_BAND := 0.3
ROUTE_LEF_WINDOW := 1.0
TILE_LIB_SS := $(TILE_VIEWS)/mxu_tile_ss.lib
TILE_LIB_FF := $(TILE_VIEWS)/mxu_tile_ff.lib
TILE_LIB_TT := $(TILE_VIEWS)/mxu_tile_tt.lib
# The FF view's early derate fragment, which the cluster's ECO passes read
# (flow/cluster_views.tcl)
TILE_EARLY_SDC := $(TILE_VIEWS)/mxu_tile_ff_early.sdc
TILE_SDC    := constraints/mxu_tile.func.sdc

# The latest routed, clock-tree or placed tile database
TILE_SOURCE ?= $(or $(wildcard $(TILE_DIR)/6_final.odb), \
                    $(lastword $(sort $(wildcard $(TILE_DIR)/5_*.odb))), \
                    $(TILE_DIR)/4_place.odb)

# ---------------------------------------------------------------
# Cluster settings
# ---------------------------------------------------------------

CLUSTER_DIR     := build/mxu_cluster
CLUSTER_STAMPS  := $(CLUSTER_DIR)/stamps
CLUSTER_LOGS    := $(CLUSTER_DIR)/logs
CLUSTER_REPORTS := $(CLUSTER_DIR)/reports

CLUSTER_RTL := rtl/mxu_pkg.sv \
               rtl/mxu_sync.sv \
               rtl/mxu_clock_gate.sv \
               rtl/mxu_cluster_act_ingress.sv \
               rtl/mxu_cluster_wgt_ingress.sv \
               rtl/mxu_cluster_sequencer.sv \
               rtl/mxu_cluster_result_drain.sv \
               rtl/mxu_cluster_ring_node.sv \
               rtl/mxu_cluster_reset.sv \
               rtl/mxu_cluster.sv

# Synthesis
CLUSTER_PERIOD   := 943
CLUSTER_KEEP     := mxu_cluster_*
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* \
                    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1*

# Floorplan
CLUSTER_SITE        := asap7sc7p5t
CLUSTER_TAP_CELL    := TAPCELL_ASAP7_75t_L
CLUSTER_TAP_SPACING := 25
CLUSTER_CHANNEL     := 10
CLUSTER_CHANNEL_MAX := 12
# The margins are sized from the synthesized logic at this fill. Port
# buffers and about two hold cells for each input come on top (run C3),
# so the margins start at 45%.
CLUSTER_MARGIN_FILL := 45
# The result drain's region in the south strip, whose height stays that
# of the frozen outline
CLUSTER_DRAIN_FILL  := 30
# Free sites on each side of every cell of these regions ("ports": every
# cell on a port's net), at every legalization from placement on: in C7
# the drain's cells packed to 50 to 65% at one end of its region and the
# input buffers stood in one column at the west edge, and 94% of the
# router's last markers lay there beside the grid's via stacks. Run C8
# tried two sites: the cells spread within their rows only, the columns
# beside the stacks stayed as full, the router had 731 markers after
# eight passes (C7: 754) and setup lost 30 ps at global route, so the
# padding is off (0 sites) and the keep-outs below take its place
CLUSTER_PAD_REGIONS := drain ports
CLUSTER_PAD_SITES   := 0
# The regions named here leave out the columns of the grid's M7 straps
# and this many um on each side (their via stacks reach the rails there);
# 0 for none. Run C9 tried placement blockages after global placement,
# which the legalizer could not meet (DPL-0004, 1,037 cells); the global
# placer counts blockages against every region's area (GPL-0305 in a
# first try of C10), so the columns are gaps between the region's boxes.
CLUSTER_KEEPOUT_REGIONS := drain
CLUSTER_KEEPOUT         := 0.5
CLUSTER_SCAN_AREA   := 0.073

# Scan
CLUSTER_SCAN_FLOP   := SDFHx1_ASAP7_75t_L
CLUSTER_SCAN_ENABLE := scan_en
CLUSTER_SCAN_LIMIT  := 1000

# Placement and clock spine
CLUSTER_SDC_FUNC    := constraints/mxu_cluster.func.sdc
CLUSTER_SDC_FILES   := $(CLUSTER_SDC_FUNC) constraints/mxu_cluster.shift.sdc constraints/mxu_cluster.scan.sdc
CLUSTER_DENSITY     := 0.60
CLUSTER_MIN_LAYER   := M2
CLUSTER_MAX_LAYER   := M7
# Each spine stage costs 40 to 45 ps of cell delay at SS. At a span of
# 100 um the spine took 8 stages and 352 to 411 ps to the tile clock pins
# (run R1), so the span is doubled and the strongest buffer used.
# The spine's cells are SLVT, since clock cells are well under 2% of the
# cells against the SLVT limit, and its wire on M6 and M7 is 0.16 um wide,
# the kit's first width above the minimum that the deck allows.
CLUSTER_SPINE_CELL  := BUFx24_ASAP7_75t_SL
CLUSTER_LEAF_CELL   := BUFx24_ASAP7_75t_SL
CLUSTER_TILE_CELL   := BUFx16f_ASAP7_75t_SL
CLUSTER_SPINE_SPAN  := 200
CLUSTER_SPINE_WIDTH := 0.16

# Clock tree under the margin taps. The tap delay buffers go in one at a
# time, each worth about the step (ps) at SS, up to the limit per tap.
CLUSTER_CLOCK_MIN_LAYER   := M4

# The spine's wire as routed (kohm/um and fF/um). Its non-default rule
# widens M6 and M7 to 0.16 um, but with clock nets allowed from M4 up the
# router lays the spine on M4 and M5 at their minimum width, and the
# extraction of run MS1 reads 3,580 ohm and 21.2 fF on the 193.5 um of
# clock_trunk_0_net. The wire's resistance was once taken as a fifth of
# the kit's M6 and M7 average (0.0024, 0.226): the taps were then balanced
# to a tile mean 28 ps earlier than the routed one, and the top's
# registers came out ahead of the tiles (run F3).
CLUSTER_SPINE_RC          := 0.0185 0.109
CLUSTER_CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_SL
CLUSTER_CTS_BUFFERS       := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLUSTER_CLOCK_GATE_SWAP   := ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL
# A tap-tree leaf whose registers read above this slew (ps) at SS on the
# placement estimate is split
CLUSTER_CTS_LEAF_SLEW     := 40
# Rounds of halving for such leaves (flow/cluster_cts.tcl)
CLUSTER_CTS_LEAF_ROUNDS   := 6
CLUSTER_CTS_CLUSTER_SIZE  := 30
CLUSTER_CTS_DIAMETER      := 60
CLUSTER_DELAY_CELL        := BUFx8_ASAP7_75t_L
CLUSTER_DELAY_STEP        := 15
CLUSTER_DELAY_LIMIT       := 12
# Delay buffers at the clock pin of an early clock gate, at most
# CLUSTER_GATE_BALANCE_LIMIT a gate, as the tile's tree stage does
CLUSTER_GATE_BALANCE_CELL  := BUFx2_ASAP7_75t_SL
CLUSTER_GATE_BALANCE_LIMIT := 6

# Repair after the tree. Every input behind the ports needs 40 to 60 ps
# of hold at FF (run R1), because its minimum delay of zero counts from
# the early arrival of the mean register and the capture from the late
# arrival of its own, with 5% derates on over 300 ps of tree on each
# side. That is one or two of the kit's hold cells an input, so they are
# allowed for hold repair and the buffer limit is raised to a third of
# the cells.
CLUSTER_SETUP_MARGIN      := 20
CLUSTER_SLEW_MARGIN       := 20
# Hold cells placed on the global routes came out up to 17.7 ps short on
# the extracted wires of run SC1 with a margin of 5 ps
CLUSTER_HOLD_MARGIN       := 10
CLUSTER_HOLD_BUFFERS      := 35
CLUSTER_HOLD_CELLS        := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Global route, and the limits for going on to detailed route (ps).
# With the tiles' routing abstract the router sees every M6 track over
# the tiles that the detailed router has, and the congestion iterations
# stop once the route is clean.
CLUSTER_GRT_ADJUSTMENT    := 0.25
CLUSTER_GRT_LAYERS        := M7 0.15
CLUSTER_GRT_ITERATIONS    := 10
# The setup limit allows for the global route's estimate of the long
# nets from the far end of the top's scan chains to their ports in the
# south-east corner: MS1 read -22.2 ps there at global route and +30.0 ps
# on the extracted wires before the ECO stage. With the spine timed on
# its routed wire the same paths read -54.9 ps at global route (run
# C12-GR), where -47 had stopped the run. The clock gates' balance delays
# the weight ingresses' slot registers, where chains end, by up to
# 18.6 ps: on the tile's clock-tree views the same path, from
# g_wgt[0].u_wgt_ingress.g_slot[3].beat[71]_reg to scan_out[115], read
# -61.1 ps (run C13-GR, launched at 498.3 ps).
CLUSTER_GRT_SETUP_LIMIT   := -75
CLUSTER_GRT_HOLD_LIMIT    := -25
CLUSTER_GRT_OVERFLOW_LIMIT := 0
# Passes of the detailed router before it stops, empty for no limit (the
# router's own schedule ends after 64 passes or at no markers)
CLUSTER_DRT_END_ITER :=
# The detailed router can run in rounds of CLUSTER_DRT_ROUND passes, each
# saving the database, with CLUSTER_DRT_MAX_ROUNDS at most; a stopped
# route goes on from the last one with CLUSTER_DRT_RESUME=1. A new round
# starts the router's schedule again on the routes the last one left,
# and in run C8 each round put markers back: 731 after the first eight
# passes, 1,305 after sixteen and 1,778 after twenty-four, where C7's
# single call had 403 after twelve. So the default is one call of the
# router's own schedule (empty CLUSTER_DRT_ROUND).
CLUSTER_DRT_ROUND      :=
CLUSTER_DRT_MAX_ROUNDS := 1
CLUSTER_DRT_RESUME     := 0
# Markers that the detailed route may leave for the ECO's function pass,
# which routes every signal net but the spine's again from the guides
# (ECO_FULL_REROUTE). MS4's route of the router's own schedule ended
# with one M3 spacing marker beside VSS at (4.39, 107.70) um after 54
# passes, and the stage's error then deleted its database. An ECO pass
# whose route from the guides and second route of the marked nets leave
# at most this many markers goes on, the markers listed in its summary,
# for sign-off's DRC and routing check to judge (flow/cluster_eco.tcl).
CLUSTER_DRT_MARKER_LIMIT := 20

# The ECO's hold margin on the extracted wires of the routed cluster. At
# 5 ps, MS2's function pass put 486 hold buffers in, 299 of them after
# every endpoint had reached 0 ps, nearly all at the 277 data registers
# of weight ingress 0 in the north-west corner, where its route then
# failed; at 2 ps (run V2) flat timing of the routed pass read -2.7 ps of
# hold at FF from a tile's chain_out register into a drain head bank,
# where the pass's own estimate with the tiles' views had +1.4 ps (run
# F4). The weight ingresses' slot gates are now balanced at the tree, so
# the margin is 5 ps again, above the 4.1 ps between the two.
CLUSTER_ECO_HOLD_MARGIN   := 5
# The hold that a later pass (check, shift) accepts on the new wires
# without repair: the 1.6 ps by which the flow's extraction read hold
# better than sign-off's in MS1 (first 2 ps, rounded up; MS4's shift pass
# read +1.74 ps at m_res_tlast_reg and its incremental route then went
# the way of the check pass's, so the measured figure stands; sign-off
# judges the result)
CLUSTER_ECO_ACCEPT_HOLD   := 1.6
# Setup margin of the sizing pass after the ECO's hold repair: the ECO's
# estimate read +18.2 ps where its extracted route read -2.8 ps (C10-E2)
CLUSTER_ECO_SETUP_MARGIN  := 30
# Buffer and repeaters put in at an input port that both modes hold
# constant: repeaters at most HOP um apart along PATH (x y pairs in um),
# which runs west along the south strip, north up the west margin and
# east along the north margin, where that port's loads lie
CLUSTER_ECO_PORT_BUFFER   := BUFx4_ASAP7_75t_L
CLUSTER_ECO_REPEATER_PATH := 380 13 5 13 5 412 370 412
CLUSTER_ECO_REPEATER_HOP  := 80
# ECO passes whose detailed route starts from the guides with every wire
# but the spine's taken up. A pass routed incrementally finds pin access
# among the wires that it keeps: the function pass of MS2, the check pass
# of MS4 and that of a clean rebuild of 1.0 on a second machine stopped
# at a flip-flop pin in a weight ingress without an access point
# (DRT-1231), and V3's check pass left 2,859 markers around its new
# cells. The function passes of V2, MS4 and MS5 routed from the guides as
# the first route of their sessions, and each ended with no marker, so
# every pass that changes a cell routes so. A pass that takes its input
# as it is does not route.
CLUSTER_ECO_FULL_REROUTE  := func check shift
# Slew and load are repaired on each pass's own global route as well,
# with this margin (per cent) for what its detailed route adds: in MS8 a
# net that the global route took round the south strip kept 358 ps of
# slew at SS from the function pass to sign-off (flow/cluster_eco.tcl)
CLUSTER_ECO_GRT_SLEW_MARGIN := 10
# The shift pass's hold repair leaves alone each net on its hold paths
# whose function-mode setup slack at SS lies under this guard (ps): the
# 108.7 ps that an HB4xp67 took on s_act1_tvalid in E10-F, and the ECO's
# setup margin of 30 ps, rounded up (flow/cluster_eco.tcl). Paths to an
# endpoint that the guard looks at, at each corner:
CLUSTER_ECO_SHIFT_FUNC_GUARD := 150
CLUSTER_ECO_SHIFT_GUARD_PATHS := 10

# Finish: setup misses left on the extracted wires are mended by SLVT
# twins of their LVT cells up to this slack, each cell keeping the hold
# slack given on its pins (C10-E4: five cells took -4.6 ps to +18.7 ps)
CLUSTER_FINISH_SETUP_TARGET := 2
CLUSTER_FINISH_HOLD_KEEP    := 10

# Finish and stream
CLUSTER_FILL_CELLS        := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
TILE_GDS                  := $(TILE_DIR)/6_final.gds

# The scripts read their settings from the environment. These override
# the tile's, which the root Makefile exports.
CLUSTER_ENV = TOP=mxu_cluster BUILD_DIR=$(CLUSTER_DIR) LOGS=$(CLUSTER_LOGS) REPORTS=$(CLUSTER_REPORTS) \
  RTL_FILES="$(CLUSTER_RTL)" CLOCK_PERIOD=$(CLUSTER_PERIOD) SYNTH_KEEP="$(CLUSTER_KEEP)" \
  DONT_USE="$(CLUSTER_DONT_USE)" SYNTH_LIBS="$(SYNTH_LIBS) $(TILE_LIB_SS)" \
  CELL_LEFS="$(CELL_LEFS) $(TILE_ROUTE_LEF)" ROUTE_LEF_BAND=$(ROUTE_LEF_BAND) ROUTE_LEF_WINDOW=$(ROUTE_LEF_WINDOW) LIBS_SS="$(LIBS_SS) $(TILE_LIB_SS)" LIBS_FF="$(LIBS_FF) $(TILE_LIB_FF)" \
  SITE=$(CLUSTER_SITE) TAP_CELL=$(CLUSTER_TAP_CELL) TAP_DISTANCE=$(CLUSTER_TAP_SPACING) \
  CHANNEL=$(CLUSTER_CHANNEL) CHANNEL_MAX=$(CLUSTER_CHANNEL_MAX) MARGIN_UTILIZATION=$(CLUSTER_MARGIN_FILL) \
  DRAIN_UTILIZATION=$(CLUSTER_DRAIN_FILL) PAD_REGIONS="$(CLUSTER_PAD_REGIONS)" PAD_SITES=$(CLUSTER_PAD_SITES) \
  KEEPOUT_REGIONS="$(CLUSTER_KEEPOUT_REGIONS)" KEEPOUT=$(CLUSTER_KEEPOUT) \
  SCAN_FLOP_AREA=$(CLUSTER_SCAN_AREA) TILE_MASTER=mxu_tile PDN_TCL=flow/pdn_cluster.tcl \
  SCAN_FLOP=$(CLUSTER_SCAN_FLOP) SCAN_ENABLE=$(CLUSTER_SCAN_ENABLE) SCAN_CHAIN_LIMIT=$(CLUSTER_SCAN_LIMIT) \
  SDC_FUNC=$(CLUSTER_SDC_FUNC) PLACE_DENSITY=$(CLUSTER_DENSITY) TIE_PORTS="$(CLUSTER_TIE_PORTS)" \
  MIN_ROUTING_LAYER=$(CLUSTER_MIN_LAYER) MAX_ROUTING_LAYER=$(CLUSTER_MAX_LAYER) \
  CLOCK_SPINE_CELL=$(CLUSTER_SPINE_CELL) CLOCK_LEAF_CELL=$(CLUSTER_LEAF_CELL) CLOCK_TILE_CELL=$(CLUSTER_TILE_CELL) CLOCK_MAX_SPAN=$(CLUSTER_SPINE_SPAN) \
  CLOCK_SPINE_WIDTH=$(CLUSTER_SPINE_WIDTH) SDC_SHIFT=constraints/mxu_cluster.shift.sdc

CLUSTER_LAYOUT_ENV = $(CLUSTER_ENV) CLOCK_MIN_LAYER=$(CLUSTER_CLOCK_MIN_LAYER) \
  CTS_ROOT_BUFFER=$(CLUSTER_CTS_ROOT_BUFFER) CTS_BUFFERS="$(CLUSTER_CTS_BUFFERS)" \
  CTS_CLUSTER_SIZE=$(CLUSTER_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CLUSTER_CTS_DIAMETER) \
  SPINE_WIRE_RC="$(CLUSTER_SPINE_RC)" CLOCK_DELAY_CELL=$(CLUSTER_DELAY_CELL) CLOCK_DELAY_STEP=$(CLUSTER_DELAY_STEP) CLOCK_DELAY_LIMIT=$(CLUSTER_DELAY_LIMIT) \
  GATE_BALANCE_CELL=$(CLUSTER_GATE_BALANCE_CELL) GATE_BALANCE_LIMIT=$(CLUSTER_GATE_BALANCE_LIMIT) \
  CLOCK_GATE_SWAP="$(CLUSTER_CLOCK_GATE_SWAP)" CTS_LEAF_SLEW=$(CLUSTER_CTS_LEAF_SLEW) CTS_LEAF_ROUNDS=$(CLUSTER_CTS_LEAF_ROUNDS) SLEW_MARGIN=$(CLUSTER_SLEW_MARGIN) \
  SETUP_MARGIN=$(CLUSTER_SETUP_MARGIN) HOLD_MARGIN=$(CLUSTER_HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(CLUSTER_HOLD_BUFFERS) \
  HOLD_CELLS="$(CLUSTER_HOLD_CELLS)" \
  GRT_ADJUSTMENT=$(CLUSTER_GRT_ADJUSTMENT) GRT_LAYER_ADJUSTMENTS="$(CLUSTER_GRT_LAYERS)" \
  GRT_ITERATIONS=$(CLUSTER_GRT_ITERATIONS) \
  GRT_SETUP_LIMIT=$(CLUSTER_GRT_SETUP_LIMIT) GRT_HOLD_LIMIT=$(CLUSTER_GRT_HOLD_LIMIT) \
  GRT_OVERFLOW_LIMIT=$(CLUSTER_GRT_OVERFLOW_LIMIT) DRT_END_ITER="$(CLUSTER_DRT_END_ITER)" \
  DRT_ROUND=$(CLUSTER_DRT_ROUND) DRT_MAX_ROUNDS=$(CLUSTER_DRT_MAX_ROUNDS) DRT_RESUME=$(CLUSTER_DRT_RESUME) \
  DRT_MARKER_LIMIT=$(CLUSTER_DRT_MARKER_LIMIT) \
  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_ACCEPT_HOLD=$(CLUSTER_ECO_ACCEPT_HOLD) ECO_SETUP_MARGIN=$(CLUSTER_ECO_SETUP_MARGIN) \
  ECO_PORT_BUFFER=$(CLUSTER_ECO_PORT_BUFFER) ECO_REPEATER_PATH="$(CLUSTER_ECO_REPEATER_PATH)" \
  ECO_REPEATER_HOP=$(CLUSTER_ECO_REPEATER_HOP) ECO_FULL_REROUTE="$(CLUSTER_ECO_FULL_REROUTE)" \
  ECO_GRT_SLEW_MARGIN=$(CLUSTER_ECO_GRT_SLEW_MARGIN) ECO_SHIFT_FUNC_GUARD=$(CLUSTER_ECO_SHIFT_FUNC_GUARD) \
  ECO_SHIFT_GUARD_PATHS=$(CLUSTER_ECO_SHIFT_GUARD_PATHS) \
  FILL_CELLS="$(CLUSTER_FILL_CELLS)" FINISH_SETUP_TARGET=$(CLUSTER_FINISH_SETUP_TARGET) \
  FINISH_HOLD_KEEP=$(CLUSTER_FINISH_HOLD_KEEP) TILE_EARLY_SDC=$(TILE_EARLY_SDC)

# Tie cells whose fan-out placement splits, one cell a tied pin
CLUSTER_TIE_PORTS := TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H

# The kit's limit (default_max_transition) for the loads inside the tile,
# written on every signal input of the tile's timing views (ps)
TILE_PIN_MAX_TRANSITION := 320

# Sign-off times every corner, so the tile also gets a typical view
TILE_LIBS_TT := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

VIEW_ENV = TOP=mxu_tile BUILD_DIR=$(TILE_DIR) REPORTS=$(TILE_VIEWS) TILE_SOURCE=$(TILE_SOURCE) TILE_SDC=$(TILE_SDC) \
  LIBS_TT="$(TILE_LIBS_TT)" TILE_PIN_MAX_TRANSITION=$(TILE_PIN_MAX_TRANSITION) VIEW_DERATE="$(VIEW_DERATE)"

# $(call cluster_openroad,ENVIRONMENT,SCRIPT,LOG DIRECTORY,LOG)
define cluster_openroad
	@mkdir -p $(3) $(CLUSTER_REPORTS) $(TILE_VIEWS)
	$(1) $(TIME) -o $(3)/$(4).time $(OPENROAD) $(2) 2>&1 | tee $(3)/$(4).log > /dev/null
	@echo "$(4): $$(cat $(3)/$(4).time)"
endef

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

CLUSTER_SYNTH_VARS     := CLUSTER_RTL CLUSTER_PERIOD CLUSTER_KEEP CLUSTER_DONT_USE SYNTH_LIBS
CLUSTER_FLOORPLAN_VARS := CLUSTER_SITE CLUSTER_TAP_CELL CLUSTER_TAP_SPACING CLUSTER_CHANNEL \
                          CLUSTER_CHANNEL_MAX CLUSTER_MARGIN_FILL CLUSTER_DRAIN_FILL CLUSTER_SCAN_AREA \
                          CLUSTER_KEEPOUT_REGIONS CLUSTER_KEEPOUT
CLUSTER_SCAN_VARS      := CLUSTER_SCAN_FLOP CLUSTER_SCAN_ENABLE
CLUSTER_PLACE_VARS     := CLUSTER_TIE_PORTS CLUSTER_PAD_REGIONS CLUSTER_PAD_SITES CLUSTER_DONT_USE CLUSTER_SDC_FUNC CLUSTER_SCAN_LIMIT CLUSTER_DENSITY \
                          CLUSTER_MIN_LAYER CLUSTER_MAX_LAYER CLUSTER_SPINE_CELL CLUSTER_LEAF_CELL \
                          CLUSTER_TILE_CELL CLUSTER_SPINE_SPAN CLUSTER_SPINE_WIDTH

CLUSTER_CTS_VARS    := CLUSTER_PAD_REGIONS CLUSTER_PAD_SITES CLUSTER_DONT_USE CLUSTER_SDC_FUNC CLUSTER_MIN_LAYER CLUSTER_MAX_LAYER \
                       CLUSTER_CLOCK_MIN_LAYER CLUSTER_CTS_ROOT_BUFFER CLUSTER_CTS_BUFFERS CLUSTER_CTS_CLUSTER_SIZE \
                       CLUSTER_CTS_DIAMETER CLUSTER_SPINE_RC CLUSTER_DELAY_CELL CLUSTER_DELAY_STEP CLUSTER_DELAY_LIMIT \
                       CLUSTER_SETUP_MARGIN CLUSTER_HOLD_MARGIN CLUSTER_HOLD_BUFFERS CLUSTER_HOLD_CELLS \
                       CLUSTER_CLOCK_GATE_SWAP CLUSTER_CTS_LEAF_SLEW CLUSTER_CTS_LEAF_ROUNDS CLUSTER_SLEW_MARGIN \
                       CLUSTER_GATE_BALANCE_CELL CLUSTER_GATE_BALANCE_LIMIT
CLUSTER_ROUTE_VARS  := CLUSTER_PAD_REGIONS CLUSTER_PAD_SITES CLUSTER_DONT_USE CLUSTER_SDC_FUNC CLUSTER_MIN_LAYER CLUSTER_MAX_LAYER \
                       CLUSTER_CLOCK_MIN_LAYER CLUSTER_GRT_ADJUSTMENT CLUSTER_GRT_LAYERS CLUSTER_GRT_ITERATIONS \
                       CLUSTER_GRT_SETUP_LIMIT CLUSTER_GRT_HOLD_LIMIT CLUSTER_GRT_OVERFLOW_LIMIT CLUSTER_HOLD_BUFFERS CLUSTER_HOLD_CELLS \
                       CLUSTER_HOLD_MARGIN CLUSTER_SLEW_MARGIN
CLUSTER_DRT_VARS    := CLUSTER_DRT_END_ITER CLUSTER_DRT_ROUND CLUSTER_DRT_MAX_ROUNDS CLUSTER_DRT_MARKER_LIMIT
CLUSTER_ECO_VARS    := CLUSTER_PAD_REGIONS CLUSTER_PAD_SITES CLUSTER_DONT_USE CLUSTER_SDC_FUNC CLUSTER_MIN_LAYER CLUSTER_MAX_LAYER \
                       CLUSTER_CLOCK_MIN_LAYER CLUSTER_GRT_ADJUSTMENT CLUSTER_GRT_LAYERS CLUSTER_GRT_ITERATIONS \
                       CLUSTER_HOLD_BUFFERS CLUSTER_HOLD_CELLS CLUSTER_SLEW_MARGIN CLUSTER_ECO_HOLD_MARGIN CLUSTER_ECO_ACCEPT_HOLD \
                       CLUSTER_ECO_SETUP_MARGIN CLUSTER_ECO_PORT_BUFFER \
                       CLUSTER_ECO_REPEATER_PATH CLUSTER_ECO_REPEATER_HOP CLUSTER_ECO_FULL_REROUTE CLUSTER_ECO_GRT_SLEW_MARGIN \
                       CLUSTER_ECO_SHIFT_FUNC_GUARD CLUSTER_ECO_SHIFT_GUARD_PATHS CLUSTER_DRT_MARKER_LIMIT RCX_RULES
CLUSTER_FINISH_VARS := CLUSTER_SDC_FUNC CLUSTER_FILL_CELLS RCX_RULES CLUSTER_FINISH_SETUP_TARGET CLUSTER_FINISH_HOLD_KEEP

$(CLUSTER_STAMPS)/views.hash: FORCE
	$(call stamp,flow/load.tcl flow/cluster_views.tcl flow/view_derate.tcl $(TILE_SDC) constraints/mxu_tile.common.sdc constraints/mxu_tile.scan.sdc,TILE_SOURCE ROUTE_LEF_BAND ROUTE_LEF_WINDOW TILE_PIN_MAX_TRANSITION VIEW_DERATE $(KIT_VARS))

$(CLUSTER_STAMPS)/synth.hash: FORCE $(TILE_LIB_SS)
	$(call stamp,flow/synth.tcl $(CLUSTER_RTL) $(TILE_LIB_SS),$(CLUSTER_SYNTH_VARS))

$(CLUSTER_STAMPS)/floorplan.hash: FORCE $(TILE_ROUTE_LEF)
	$(call stamp,flow/load.tcl flow/cluster_floorplan.tcl flow/pdn_cluster.tcl $(TILE_ROUTE_LEF),$(CLUSTER_FLOORPLAN_VARS) ROUTE_LEF_BAND ROUTE_LEF_WINDOW $(KIT_VARS))

$(CLUSTER_STAMPS)/scan.hash: FORCE
	$(call stamp,flow/load.tcl flow/scan_swap.tcl,$(CLUSTER_SCAN_VARS) $(KIT_VARS))

$(CLUSTER_STAMPS)/place.hash: FORCE $(TILE_LIB_SS)
	$(call stamp,flow/load.tcl flow/cluster_regions.tcl flow/cluster_place.tcl flow/cluster_scan_stitch.tcl flow/cluster_clock.tcl \
	  $(CLUSTER_SDC_FILES) $(TILE_LIB_SS),$(CLUSTER_PLACE_VARS) $(KIT_VARS))

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-scan cluster-place

cluster-views: $(TILE_LEF) $(TILE_ROUTE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_LIB_TT)

$(TILE_LEF): $(TILE_SOURCE) $(CLUSTER_STAMPS)/views.hash
	$(call cluster_openroad,$(VIEW_ENV) VIEW=lef VIEW_FILE=$@ ROUTE_VIEW_FILE=$(TILE_ROUTE_LEF) ROUTE_LEF_BAND=$(ROUTE_LEF_BAND) ROUTE_LEF_WINDOW=$(ROUTE_LEF_WINDOW),flow/cluster_views.tcl,$(TILE_VIEWS),lef)
# Written in the same session as the abstract
$(TILE_ROUTE_LEF): $(TILE_LEF)
	@test -f $@

$(TILE_LIB_SS): $(TILE_SOURCE) $(CLUSTER_STAMPS)/views.hash
	$(call cluster_openroad,$(VIEW_ENV) VIEW=ss VIEW_FILE=$@,flow/cluster_views.tcl,$(TILE_VIEWS),lib_ss)

$(TILE_LIB_FF): $(TILE_SOURCE) $(CLUSTER_STAMPS)/views.hash
	$(call cluster_openroad,$(VIEW_ENV) VIEW=ff VIEW_FILE=$@,flow/cluster_views.tcl,$(TILE_VIEWS),lib_ff)

$(TILE_LIB_TT): $(TILE_SOURCE) $(CLUSTER_STAMPS)/views.hash
	$(call cluster_openroad,$(VIEW_ENV) VIEW=tt VIEW_FILE=$@,flow/cluster_views.tcl,$(TILE_VIEWS),lib_tt)

cluster-synth: $(CLUSTER_DIR)/1_synth.v
$(CLUSTER_DIR)/1_synth.v: $(CLUSTER_STAMPS)/synth.hash
	@mkdir -p $(CLUSTER_LOGS) $(CLUSTER_REPORTS)
	$(CLUSTER_ENV) TMPDIR=/tmp $(TIME) -o $(CLUSTER_LOGS)/1_synth.time \
	  yosys -q -l $(CLUSTER_LOGS)/1_synth.log -c flow/synth.tcl > /dev/null
	@echo "1_synth: $$(cat $(CLUSTER_LOGS)/1_synth.time)"

cluster-floorplan: $(CLUSTER_DIR)/2_floorplan.odb
$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_DIR)/1_synth.v $(TILE_ROUTE_LEF) $(CLUSTER_STAMPS)/floorplan.hash
	$(call cluster_openroad,$(CLUSTER_ENV),flow/cluster_floorplan.tcl,$(CLUSTER_LOGS),2_floorplan)

cluster-scan: $(CLUSTER_DIR)/3_scan.odb
$(CLUSTER_DIR)/3_scan.odb: $(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_STAMPS)/scan.hash
	$(call cluster_openroad,$(CLUSTER_ENV),flow/scan_swap.tcl,$(CLUSTER_LOGS),3_scan)

cluster-place: $(CLUSTER_DIR)/4_place.odb
$(CLUSTER_DIR)/4_place.odb: $(CLUSTER_DIR)/3_scan.odb $(CLUSTER_STAMPS)/place.hash
	$(call cluster_openroad,$(CLUSTER_ENV),flow/cluster_place.tcl,$(CLUSTER_LOGS),4_place)

$(CLUSTER_STAMPS)/cts.hash: FORCE $(TILE_LIB_SS) $(TILE_LIB_FF)
	$(call stamp,flow/load.tcl flow/cluster_regions.tcl flow/cluster_cts.tcl flow/clock_leaves.tcl flow/cluster_shift_hold.tcl $(CLUSTER_SDC_FILES) $(TILE_LIB_SS) $(TILE_LIB_FF),$(CLUSTER_CTS_VARS) $(KIT_VARS))

$(CLUSTER_STAMPS)/route.hash: FORCE
	$(call stamp,flow/load.tcl flow/cluster_regions.tcl flow/cluster_route.tcl flow/cluster_spine_rc.tcl $(CLUSTER_SDC_FILES),$(CLUSTER_ROUTE_VARS) $(KIT_VARS))

$(CLUSTER_STAMPS)/drt.hash: FORCE
	$(call stamp,flow/load.tcl flow/cluster_drt.tcl,$(CLUSTER_DRT_VARS) $(KIT_VARS))

$(CLUSTER_STAMPS)/eco.hash: FORCE
	$(call stamp,flow/load.tcl flow/cluster_regions.tcl flow/cluster_spine_rc.tcl flow/cluster_extract.tcl flow/cluster_eco.tcl flow/cluster_func_guard.tcl flow/cluster_wide_wires.tcl flow/split_pin_wires.tcl flow/split_pin_wires.py $(CLUSTER_SDC_FILES) $(TILE_EARLY_SDC),$(CLUSTER_ECO_VARS) $(KIT_VARS))

$(CLUSTER_STAMPS)/finish.hash: FORCE
	$(call stamp,flow/load.tcl flow/cluster_finish.tcl flow/final_timing.tcl flow/cluster_final_report.tcl $(CLUSTER_SDC_FILES) $(TILE_EARLY_SDC),$(CLUSTER_FINISH_VARS) $(KIT_VARS))

$(CLUSTER_STAMPS)/gds.hash: FORCE
	$(call stamp,flow/gds.py $(TILE_LEF),TECH_LEF CELL_LEFS CELL_GDS KLAYOUT_TECH TILE_GDS)

# The supply points that the floorplan writes are kept in signoff/, where
# the sign-off configuration includes them
.PHONY: cluster-supply
cluster-supply: $(CLUSTER_DIR)/2_floorplan.odb
	{ printf '%s\n' '# ------------------------------------------------------------------' \
	    '# mxu_cluster_supply.toml : supply points on M9 under the bump pads' \
	    '# ------------------------------------------------------------------' '' \
	    '# Generated from build/mxu_cluster/supply_points.toml, which' \
	    '# flow/pdn_cluster.tcl writes, by make cluster-supply' ''; \
	  grep -v '^#' $(CLUSTER_DIR)/supply_points.toml; } > signoff/mxu_cluster_supply.toml

.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-finish cluster-gds

cluster-cts: $(CLUSTER_DIR)/5_1_cts.odb
$(CLUSTER_DIR)/5_1_cts.odb: $(CLUSTER_DIR)/4_place.odb $(CLUSTER_STAMPS)/cts.hash
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV),flow/cluster_cts.tcl,$(CLUSTER_LOGS),5_1_cts)
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV) SHIFT_HOLD_DB=5_1_cts.odb,flow/cluster_shift_hold.tcl,$(CLUSTER_LOGS),5_1_cts_shift)

# Global route and its judgement, then detailed route from the saved
# global route
cluster-grt: $(CLUSTER_DIR)/5_2_grt.odb
$(CLUSTER_DIR)/5_2_grt.odb: $(CLUSTER_DIR)/5_1_cts.odb $(CLUSTER_STAMPS)/route.hash
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV),flow/cluster_route.tcl,$(CLUSTER_LOGS),5_2_route)

cluster-route: $(CLUSTER_DIR)/5_3_route.odb
$(CLUSTER_DIR)/5_3_route.odb: $(CLUSTER_DIR)/5_2_grt.odb $(CLUSTER_STAMPS)/drt.hash
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV),flow/cluster_drt.tcl,$(CLUSTER_LOGS),5_3_drt)

# Repairs on the extracted wires of the routed cluster, the function
# mode's first, then the function mode again on the wires of that
# pass's route, then the shift mode's on the result. Each pass is a
# target of its own, so that a pass that stops keeps the ones before it.
cluster-eco: $(CLUSTER_DIR)/5_4_eco.odb
$(CLUSTER_DIR)/5_4_eco_func.odb: $(CLUSTER_DIR)/5_3_route.odb $(CLUSTER_STAMPS)/eco.hash
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV) EXTRACT_DB=5_3_route.odb,flow/cluster_extract.tcl,$(CLUSTER_LOGS),5_4_extract_route)
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV) ECO_PASS=func ECO_IN=5_3_route.odb ECO_OUT=5_4_eco_func.odb,flow/cluster_eco.tcl,$(CLUSTER_LOGS),5_4_eco_func)
$(CLUSTER_DIR)/5_4_eco_check.odb: $(CLUSTER_DIR)/5_4_eco_func.odb $(CLUSTER_STAMPS)/eco.hash
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV) EXTRACT_DB=5_4_eco_func.odb,flow/cluster_extract.tcl,$(CLUSTER_LOGS),5_4_extract_func)
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV) ECO_PASS=check ECO_IN=5_4_eco_func.odb ECO_OUT=5_4_eco_check.odb,flow/cluster_eco.tcl,$(CLUSTER_LOGS),5_4_eco_check)
$(CLUSTER_DIR)/5_4_eco.odb: $(CLUSTER_DIR)/5_4_eco_check.odb $(CLUSTER_STAMPS)/eco.hash
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV) EXTRACT_DB=5_4_eco_check.odb,flow/cluster_extract.tcl,$(CLUSTER_LOGS),5_4_extract_check)
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV) ECO_PASS=shift ECO_IN=5_4_eco_check.odb ECO_OUT=5_4_eco.odb,flow/cluster_eco.tcl,$(CLUSTER_LOGS),5_4_eco_shift)

cluster-finish: $(CLUSTER_DIR)/6_final.odb
$(CLUSTER_DIR)/6_final.odb: $(CLUSTER_DIR)/5_4_eco.odb $(CLUSTER_STAMPS)/finish.hash
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV),flow/cluster_finish.tcl,$(CLUSTER_LOGS),6_final)
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV),flow/final_timing.tcl,$(CLUSTER_LOGS),6_final_timing)
	$(call cluster_openroad,$(CLUSTER_LAYOUT_ENV),flow/cluster_final_report.tcl,$(CLUSTER_LOGS),6_final_report)

# Hand-off views of the cluster: abstract, and a timing view of each
# corner from a session of its own
CLUSTER_VIEWS := $(CLUSTER_DIR)/views

# The tile's hand-off timing views: as the flow's, with setup and hold as
# tables over the input slew (flow/tile_handoff_view.tcl). The cluster's
# own views are written with them.
TILE_HANDOFF     := $(TILE_DIR)/handoff
TILE_VIEW_SLEWS  := 10 25 50 100 175 250 320
# The constraints' early and late derates, which write_timing_model leaves
# out of the views' checks (flow/view_derate.tcl)
VIEW_DERATE      := 0.95 1.05

.PHONY: tile-handoff-views
tile-handoff-views: $(TILE_HANDOFF)/manifest.txt
$(TILE_HANDOFF)/manifest.txt: $(TILE_SOURCE) flow/tile_handoff_view.tcl flow/liberty_slew_tables.py flow/view_derate.tcl \
                              flow/tile_clock_slew.tcl $(CLUSTER_DIR)/6_final.odb
	@mkdir -p $(TILE_HANDOFF)
	@set -e; for corner in ss ff tt; do \
	  $(CLUSTER_LAYOUT_ENV) VIEW=$$corner CLOCK_SLEW_FILE=$(TILE_HANDOFF)/clock_slew_$$corner.txt \
	    $(OPENROAD) flow/tile_clock_slew.tcl \
	    > $(TILE_HANDOFF)/clock_slew_$$corner.log 2>&1 || { tail -n 5 $(TILE_HANDOFF)/clock_slew_$$corner.log; exit 1; }; \
	  tail -n 1 $(TILE_HANDOFF)/clock_slew_$$corner.log; \
	  $(VIEW_ENV) VIEW=$$corner VIEW_FILE=$(TILE_HANDOFF)/mxu_tile_$$corner.lib VIEW_SLEWS="$(TILE_VIEW_SLEWS)" \
	    VIEW_DERATE="$(VIEW_DERATE)" VIEW_CLOCK_SLEW_FILE=$(TILE_HANDOFF)/clock_slew_$$corner.txt \
	    $(OPENROAD) flow/tile_handoff_view.tcl \
	    > $(TILE_HANDOFF)/view_$$corner.log 2>&1 || { tail -n 5 $(TILE_HANDOFF)/view_$$corner.log; exit 1; }; \
	  grep '^early factor' $(TILE_HANDOFF)/view_$$corner.log; tail -n 1 $(TILE_HANDOFF)/view_$$corner.log; \
	done
	cd $(TILE_HANDOFF) && sha256sum mxu_tile_ss.lib mxu_tile_ff.lib mxu_tile_tt.lib \
	  mxu_tile_ss_early.sdc mxu_tile_ff_early.sdc mxu_tile_tt_early.sdc > manifest.txt

.PHONY: cluster-handoff
cluster-handoff: $(CLUSTER_VIEWS)/manifest.txt
$(CLUSTER_VIEWS)/manifest.txt: $(CLUSTER_DIR)/6_final.odb flow/cluster_handoff.tcl flow/liberty_slew_tables.py flow/view_derate.tcl \
                               $(TILE_HANDOFF)/manifest.txt
	@mkdir -p $(CLUSTER_VIEWS)
	@for view in lef ss ff tt; do \
	  $(CLUSTER_LAYOUT_ENV) LIBS_SS="$(LIBS_SS) $(TILE_HANDOFF)/mxu_tile_ss.lib" \
	    LIBS_FF="$(LIBS_FF) $(TILE_HANDOFF)/mxu_tile_ff.lib" \
	    LIBS_TT="$(LIBS_TT) $(TILE_HANDOFF)/mxu_tile_tt.lib" VIEW=$$view TILE_EARLY_SDC=$(TILE_HANDOFF)/mxu_tile_$${view}_early.sdc \
	    VIEW_SLEWS="$(TILE_VIEW_SLEWS)" PIN_MAX_TRANSITION=$(TILE_PIN_MAX_TRANSITION) VIEW_DERATE="$(VIEW_DERATE)" \
	    $(TIME) -o $(CLUSTER_LOGS)/handoff_$$view.time $(OPENROAD) flow/cluster_handoff.tcl \
	    2>&1 | tee $(CLUSTER_LOGS)/handoff_$$view.log > /dev/null; \
	  echo "handoff_$$view: $$(cat $(CLUSTER_LOGS)/handoff_$$view.time)"; \
	done
	cd $(CLUSTER_VIEWS) && sha256sum mxu_cluster.lef mxu_cluster_ss.lib mxu_cluster_ff.lib mxu_cluster_tt.lib \
	  mxu_cluster_ss_early.sdc mxu_cluster_ff_early.sdc mxu_cluster_tt_early.sdc > manifest.txt

# The tile's stream is read, never built from here, since its stages
# belong to the tile flow
cluster-gds: $(CLUSTER_DIR)/6_final.gds
$(CLUSTER_DIR)/6_final.gds: $(CLUSTER_DIR)/6_final.odb $(CLUSTER_STAMPS)/gds.hash
	@test -f $(TILE_GDS) || { echo "$(TILE_GDS) is missing: stream the tile first"; exit 1; }
	$(TIME) -o $(CLUSTER_LOGS)/6_gds.time klayout -zz -r flow/gds.py \
	  -rd top=mxu_cluster -rd in_def=$(CLUSTER_DIR)/6_final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TILE_LEF)" -rd cells="$(CELL_GDS) $(TILE_GDS)" \
	  2>&1 | tee $(CLUSTER_LOGS)/6_gds.log > /dev/null
	@echo "6_gds: $$(cat $(CLUSTER_LOGS)/6_gds.time)"

# ---------------------------------------------------------------
# mxu_tile.mk : flow settings of the hardened tile
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

TOP          := mxu_tile
RTL_FILES    := rtl/mxu_pkg.sv \
                rtl/mxu_sync.sv \
                rtl/mxu_clock_gate.sv \
                rtl/mxu_tile_plane_file.sv \
                rtl/mxu_tile_weight_buffer.sv \
                rtl/mxu_tile_dot_array.sv \
                rtl/mxu_tile_scale_accumulate.sv \
                rtl/mxu_tile_control.sv \
                rtl/mxu_tile.sv
CLOCK_PERIOD := 943

# Cells that no stage may use. The x1p and xp sizes are the kit's weak
# cells. Flip-flops map to DFFHQNx1 only, because SDFHx1 is its scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* \
                DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1*

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

# Units mapped on their own and flattened afterwards
SYNTH_KEEP   := mxu_tile_*

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

CORE_UTILIZATION  := 58
SCAN_FLOP_AREA    := 0.073
CORE_MARGIN       := 1.08
SITE              := asap7sc7p5t
TAP_CELL          := TAPCELL_ASAP7_75t_L
TAP_DISTANCE      := 25
PIN_TCL           := flow/pins_tile.tcl
REGION_TCL        := flow/regions_tile.tcl
PDN_TCL           := flow/pdn_tile.tcl
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M5

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

SCAN_FLOP        := SDFHx1_ASAP7_75t_L
SCAN_ENABLE      := scan_en
SCAN_CHAIN_LIMIT := 1000

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

SDC_FUNC      := constraints/mxu_tile.func.sdc
SDC_FILES     := $(SDC_FUNC) constraints/mxu_tile.common.sdc constraints/mxu_tile.scan.sdc
PLACE_DENSITY := 0.65
SLVT_LIMIT    := 32

# Repair aims this far above zero slack (ps), because the global route of
# a first placement read 40 ps worse than the placement estimate
SETUP_MARGIN  := 50

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The tree is built from SLVT buffers, and the clock gates take their
# SLVT twin. In a study on the placement of P1, this took the latest
# register from 261.7 to 210.8 ps at SS and the skew from 71.5 to 50.2 ps
# on the global routes, with buffers at most 40 um apart on the tree's
# upper levels.
CTS_ROOT_BUFFER           := BUFx16f_ASAP7_75t_SL
CTS_BUFFERS               := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_BUFFER_DISTANCE       := 40
CLOCK_GATE_SWAP           := ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL
CTS_CLUSTER_SIZE          := 30
CTS_CLUSTER_DIAMETER      := 60
CTS_GATE_CLUSTER_SIZE     := 8
CTS_GATE_CLUSTER_DIAMETER := 40

# The early clock gates get delay buffers at their clock pin until their
# registers' mean reaches the latest gate's, at most this many a gate
CLOCK_BALANCE_CELL  := BUFx2_ASAP7_75t_SL
CLOCK_BALANCE_LIMIT := 6

# A leaf whose register clock pins read above this slew (ps) at SS on the
# global routes is split in two. Sign-off bounds them at 60 ps at TT; in
# run T2 the routed slew at SS was 4 to 14% above TT, and one leaf went
# from within this on the global routes to 82 ps routed.
CTS_LEAF_SLEW := 45

# repair_design aims this far (%) inside the slew and load limits. In
# run ST3 detailed routing took 74 data pins to 382 ps against 320 ps.
SLEW_MARGIN := 25

# Hold repair aims this far above zero (ps), because the tile's registers
# read 4 to 6 ps worse in flat timing of the cluster, and the routed tile
# of run T2 kept only 1.0 ps of the 5 ps aimed at. Each further ps
# costs about 150 buffers on the scan paths alone.
HOLD_MARGIN         := 8
HOLD_BUFFER_PERCENT := 20
HOLD_CELLS          := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

CLOCK_MIN_LAYER := M4
GRT_ADJUSTMENT  := 0.25

# Detailed routing starts only from a global route within these (ps).
# Hold at global route read within 3 ps of the extracted layout.
GRT_SETUP_LIMIT := -20
GRT_HOLD_LIMIT  := -3

# The ECO splits a clock leaf whose registers see more than this slew
# (ps) on the worst corner, against 60 ps at TT in sign-off. With repair
# off the routed tile goes on unchanged. ECO_REROUTE is near (the nets
# around each changed cell) or all (every signal wire).
ECO_CLOCK_SLEW := 55
ECO_REPAIR     := 0
ECO_REROUTE    := all

# ---------------------------------------------------------------
# Finish
# ---------------------------------------------------------------

# One pair for each threshold voltage, since a gap takes the implant of
# the cells beside it
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Setup misses left on the extracted wires are mended by SLVT twins of
# their LVT cells up to this slack (ps), each cell keeping this much hold
# slack on its pins. The tile's detailed route differs between machines
# of one kind at one thread count: MS5's routed tile met setup at +1.3 ps,
# and a rebuild of the same commit on another machine read -4.1 ps on
# the plane file's read path into an array.
FINISH_SETUP_TARGET := 2
FINISH_HOLD_KEEP    := 10

# ---------------------------------------------------------------
# Inputs of each stage
# ---------------------------------------------------------------

SYNTH_VARS      := TOP RTL_FILES CLOCK_PERIOD DONT_USE SYNTH_KEEP
FLOORPLAN_FILES := $(PIN_TCL) $(REGION_TCL) $(PDN_TCL)
FLOORPLAN_VARS  := TOP CORE_UTILIZATION SCAN_FLOP_AREA CORE_MARGIN SITE TAP_CELL TAP_DISTANCE \
                   PIN_TCL REGION_TCL PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_VARS       := SCAN_FLOP SCAN_ENABLE
PLACE_VARS      := DONT_USE SDC_FUNC SDC_FILES PLACE_DENSITY SLVT_LIMIT SETUP_MARGIN SCAN_CHAIN_LIMIT SCAN_ENABLE \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_VARS        := DONT_USE SDC_FUNC SDC_FILES SLVT_LIMIT SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_CELLS \
                   CTS_BUFFER_DISTANCE CLOCK_GATE_SWAP CTS_LEAF_SLEW SLEW_MARGIN CLOCK_BALANCE_CELL CLOCK_BALANCE_LIMIT \
                   CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE \
                   CTS_GATE_CLUSTER_DIAMETER MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_LAYER GRT_ADJUSTMENT
ROUTE_VARS      := DONT_USE SDC_FUNC SDC_FILES SETUP_MARGIN SLEW_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_CELLS \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_LAYER GRT_ADJUSTMENT GRT_SETUP_LIMIT GRT_HOLD_LIMIT
ECO_VARS        := $(ROUTE_VARS) ECO_CLOCK_SLEW ECO_REPAIR ECO_REROUTE
FINISH_VARS     := SDC_FUNC SDC_FILES FILL_CELLS SLVT_LIMIT FINISH_SETUP_TARGET FINISH_HOLD_KEEP

SETTINGS_EXPORT := TOP RTL_FILES CLOCK_PERIOD DONT_USE SYNTH_KEEP \
                   CORE_UTILIZATION SCAN_FLOP_AREA CORE_MARGIN SITE TAP_CELL TAP_DISTANCE \
                   PIN_TCL REGION_TCL PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   SCAN_FLOP SCAN_ENABLE SCAN_CHAIN_LIMIT SDC_FUNC PLACE_DENSITY SLVT_LIMIT SETUP_MARGIN \
                   CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE \
                   CTS_GATE_CLUSTER_DIAMETER HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_CELLS \
                   CTS_BUFFER_DISTANCE CLOCK_GATE_SWAP CTS_LEAF_SLEW SLEW_MARGIN CLOCK_BALANCE_CELL CLOCK_BALANCE_LIMIT \
                   CLOCK_MIN_LAYER GRT_ADJUSTMENT GRT_SETUP_LIMIT GRT_HOLD_LIMIT ECO_CLOCK_SLEW ECO_REPAIR ECO_REROUTE FILL_CELLS \
                   FINISH_SETUP_TARGET FINISH_HOLD_KEEP

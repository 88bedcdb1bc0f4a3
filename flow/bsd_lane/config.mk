# ============================================================================
# config.mk  ORFS settings of the probe lane
# ============================================================================

LANE_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(LANE_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = bsd_lane
export DESIGN_NICKNAME = bsd_lane

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/bsd_lane.json'))['files']))"))
export SDC_FILE      = $(LANE_DIR)/flow.sdc

export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT gives the flops and clock buffers, SLVT serves critical paths up to
# the cap applied after placement repair, RVT serves recovery and the
# clock-mux wrappers, which instantiate RVT cells.
export ASAP7_USE_VT = LVT SLVT RVT

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DONT_USE_CELLS comes on make's command line from the project Makefile,
# because the platform sets it with '='.

# ============================================================================
# Synthesis
# ============================================================================

# Every module keeps its hierarchy, the wrappers too, so cells carry their
# module's name. The slang front end gives each instance a module of its
# own, so modules are kept by size rather than by name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adder trees are mapped from gates by the final delay-driven ABC run,
# without the full-adder cells and without the early generic ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ABC target, the clk_wide period less 5% late derate and 25 ps uncertainty
export ABC_CLOCK_PERIOD_IN_PS = 822

# ============================================================================
# Floorplan
# ============================================================================

# The hook below derives the outline from the synthesized netlist and passes
# it on as DIE_AREA and CORE_AREA. The core is frozen at lane-r8's size
# since the RTL freeze.
export LANE_UTILIZATION = 52
export LANE_ASPECT      = 0.7
export LANE_MARGIN      = 1.08
export LANE_CORE_UM     = 87.21 124.74

# Room below the utilization that the floorplan check allows, kept in the
# frozen outline for the lane's next change of logic
export LANE_UTILIZATION_ROOM = 3

export PRE_FLOORPLAN_TCL  = $(LANE_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(LANE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/post_floorplan.tcl

# Asynchronous inputs, whose first register stays off the scan chains
export SCAN_ASYNC_PORTS = rst_n clk_sel

export PDN_TCL = $(LANE_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62

export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

export SLVT_CAP_PERCENT = 35

# ============================================================================
# Clock tree and repair
# ============================================================================

# The tree is sized for M5 wires and built from large buffers, because
# its insertion delay counts into the block's 600 ps from the corner. The
# hook roots the trees behind the clock mux and its gates.
# The top's trunks take about 336 ps of the 600, so the lane's own tree must
# stay near 220 ps. Its buffers are SLVT, against the LVT of the Vt plan,
# because SLVT takes about 15% off each stage. The hook gives the mux's cells
# and the gates behind it the same Vt.
export PRE_CTS_TCL  = $(LANE_DIR)/cts.tcl
export CTS_BUF_LIST     = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 24

# Repair waits until the SDC is read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export PROJECT_SDC            = $(LANE_DIR)/flow.sdc

export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 10

# The sequencer flops get their clock-pin buffers before global routing, so
# that they are routed with the rest. Added after routing (lane-r9), the
# detailed router stopped on untouched pins (DRT-1231) in every retry.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/clock_port_buffers.tcl

# lane-r6 left 34 packer pins at 338 ps of slew at the fast corner against
# the 320 ps limit, so repair aims 20% below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ============================================================================
# Run
# ============================================================================

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

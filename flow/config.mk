# Kivu-DOA layout settings for the ORFS make flow

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = kivu_doa
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Repair sees the slow corner for setup and the fast one for hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/kivu_doa.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/kivu_doa_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# The platform assigns this list after reading the design's settings, and
# its list bars every scan flop from resizing. Override it so that the
# resizer may size scan flops, while new clock gates stay barred.
# SLVT cells are barred from every layout step too. Synthesis leaves about
# 24% of the cells in SLVT, and repair that may use them took the routed
# layout to 27 to 31%, over the 25% limit.
LAYOUT_DONT_USE ?= *_ASAP7_75t_SL
LIBRARY_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*
override export DONT_USE_CELLS = $(LIBRARY_DONT_USE) $(LAYOUT_DONT_USE)

# floorplan
# The width is a whole number of 1.728 um units (32 sites, 27 M7 tracks), and
# the height is 1.4 times the width. A 2.16 um margin puts rows, sites and M4
# tracks on one grid with the die's lower left corner. The outline is frozen
# with the RTL: the routed layout holds about 18,300 um2 of cells, taps and
# macros, which wants a core of 29,500 um2 for 62% utilisation. 86 units
# (148.608 by 208.051 um, core 29,374 um2) give 62.4%, and 85 units gave
# 63.9% in a trial.
DIE_UNITS ?= 86
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", $(DIE_UNITS) * 1.728 }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(DIE_UNITS) * 1.728 * 1.4 }')
CORE_RIGHT := $(shell awk 'BEGIN { printf "%.3f", $(DIE_WIDTH) - 2.16 }')
CORE_TOP := $(shell awk 'BEGIN { printf "%.3f", 2.16 + int(($(DIE_HEIGHT) - 4.32) / 0.27) * 0.27 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 2.16 2.16 $(CORE_RIGHT) $(CORE_TOP)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros and taps
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SRAM_GRID_HALO ?= 2.0
export POST_PDN_TCL = $(FLOW_DIR)/reserve_m7.tcl
export M7_TRACK_PITCH = 0.064
export M7_TRACK_OFFSET = 0.016

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
# Signals stay on M6 and below. The SoC may run switching wires on the
# reserved M7 tracks, and each of the block's M7 tracks lies beside one, so
# a signal there couples to the SoC's bus along its whole length. Trials that
# filled the reserved tracks showed setup 60 ps short at SS with the coupling
# doubled for switching, while M2 to M6 routed clean and 6 ps faster.
export MAX_ROUTING_LAYER = M6

# port registers
# The flop of each bus bit is placed and fixed before global placement, in
# a strip along its edge, in pin order (see the specification's floorplan
# section for the sizes). West flops start 3 um inside the core edge and
# east flops end 1.5 um inside it, which leaves room for the port buffers
# and the west inputs' hold buffers between pin and flop. Flops keep
# 0.4 um apart in a row, room for an upsize in place, and no flop's origin
# lies more than 10 um from its pin.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_strips.tcl
export PORT_STRIP_GAP_WEST = 3.0
export PORT_STRIP_GAP_EAST = 1.5
export PORT_STRIP_SPACE = 0.4
export PORT_STRIP_REACH = 10
# Each bus output is driven by the cell that the constraints assume drives
# each bus input, kept from repair.
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PORT_OUTPUT_BUFFER = BUFx4_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_CFG_CHAIN = 15
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# scan enable tree after the timing repair of placement
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
# The tree is built from LVT buffers on M4 and above, with wire estimated at
# M5's resistance, to stay inside the 380 ps insertion limit without SLVT.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export KIVU_FUNC_SDC = $(SDC_FILE)

# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# repair margins
# Hold is repaired 12 ps past zero at both corners. Flat timing of two
# abutted copies can read hold a few ps worse than the block alone, and the
# SoC's wires on the reserved M7 tracks, switching beside the shielding
# straps, took 1.7 ps from the worst hold path at FF (run freeze-l2). A
# margin of 15 left sign-off's worst hold at +6.1 ps, on a scan input, and
# cost about 1,400 more hold buffers (110 um2) than 10 did, which the 63%
# utilisation of the frozen outline can't carry.
export HOLD_SLACK_MARGIN = 12
# Setup is repaired 20 ps past zero at SS. The SoC's switching wires on the
# reserved M7 tracks cost up to 18 ps on paths whose clock or data nets cross
# them, which the block's own extraction, with the tracks empty, can't see.
export SETUP_SLACK_MARGIN = 20

# repair of the routed layout
# Repair on the extracted layout reaches the flow's margins only with SLVT
# cells: without them a trial gained 0.2 ps of setup. It changes about a
# thousand cells, so the SLVT share stays well inside its 25% limit.
export ECO_DONT_USE_CELLS = $(LIBRARY_DONT_USE)

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

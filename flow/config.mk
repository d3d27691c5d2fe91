export DESIGN_NAME     = loddon_itr
export DESIGN_NICKNAME = loddon_itr
export PLATFORM        = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_FLOW = $(PROJECT_DIR)/flow

# SYNTHESIS
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_FLOW)/flow.sdc

# Mapping at the slow corner, without the kit's adder map and with one ABC
# pass. SLVT is kept out of mapping (flow.mk) and left to timing repair.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(PROJECT_FLOW)/parasitics.tcl

# FLOORPLAN
# From 'floorplan.py size' on the LANES = 1 netlist: 6,269 um2 of cells and
# 7,629 um2 of macros would fill 45% of a 194 um wide core, but the south
# band (four 64x256 macros, two 22 um channels, halos and 14 um of rows
# between the pairs) needs 195.5 um, so the core starts at 44%. The die
# width is 0.192 n + 0.032 um (n = 1030), so the reserved M7 tracks line up
# with the top level's in either orientation.
export DIE_AREA  = 0 0 197.792 164.700
export CORE_AREA = 1.080 2.160 196.668 162.540

export POST_FLOORPLAN_TCL  = $(PROJECT_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(PROJECT_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_FLOW)/pins.tcl

# PLACEMENT
# The placer packs up to its target density where the netlist pulls cells
# together. At 0.60 the bands above the left channel and the middle gap held
# the loader's message register and the hash lane at 2 to 2.4 times the
# core's mean cell area, and the router's last violations stayed there. At
# 0.50 the cells fill 31.8% of the free area as before.
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/global_place_post.tcl
export SCAN_CHAINS           = 16

# CLOCK TREE
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_FLOW)/cts_post.tcl
export SRAM_CLOCK_LEVELS      = 3
# The input port registers' branch leads the core_clk mean by about this
# much at the fast corner (cts_post.tcl), and by less than the bound below
# at the slow one.
export INPUT_BRANCH_LEAD_PS     = 20
export INPUT_BRANCH_SLOW_MAX_PS = 50
export SRAM_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15

# The key register's clock is set between its sources' and the lanes'
# (cts_post.tcl). The derivative's first pass left 0.7 ps of hold at FF on
# the key register's copy into lane 0's state, and the base's run of 5661d86
# 0.6 ps on the same copy.
export KEY_CLOCK_MIDPOINT = 1

# Registers that the tree builder hangs on a trunk net move to the nearest
# buffer's output (cts_post.tcl). The input port register key_valid_q sat on
# the input branch's trunk in the derivative's closing run of 3cc9ad9, 62.4
# ps before the mean at SS (limit 58.8) with 103.3 ps of clock slew at TT
# (limit 60), and in the base's run of 5661d86, 84.6 ps before the mean.
export TRUNK_REGISTERS = 1

# REPAIR MARGINS
# Repair before routing works on estimated wires; the router's longer wires
# put 100 pins of route1 up to 41 ps over the 320 ps slew limit, so slew and
# capacitance are repaired with 20% to spare.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/global_route_pre.tcl

# ECO after detailed routing, before fill: same-footprint swaps only
# (flow/eco.tcl), so the routed wires stand.
export PRE_FILLCELL_TCL = $(PROJECT_FLOW)/eco.tcl


# TWO-LANE DERIVATIVE
# The same RTL with LANES = 2 (the design description's define), on an
# outline of its own.
ifeq ($(FLOW_VARIANT),2lane)
export VERILOG_DEFINES = -D ITR_LANES=2

# From 'floorplan.py size' on the LANES = 2 netlist: 8,726 um2 of cells and
# 7,629 um2 of macros fill 45% of a core 210.4 um wide at 1.2:1, which is
# wider than the south band (195.5 um). n = 1107.
export DIE_AREA  = 0 0 212.576 177.120
export CORE_AREA = 1.080 2.160 211.464 174.960

# Lane regions in um, lane 0 then lane 1, side by side above the loader and
# a band for the message, with a strip at the west edge for the key entry
# and the fence tracker and one at the east for the assembler
# (lane_regions.tcl). The fence tracker gets a region in that strip, beside
# its pins at y = 159 to 167 um.
export LANE_REGIONS = 20.0 72.0 90.0 162.0 92.0 72.0 162.0 162.0
export FENCE_REGION = 2.0 142.0 20.0 172.0

# The tree builder's padding, sized for the key register's branch before
# that branch moves to the entry, is trimmed after the tree (cts_post.tcl).
# In pass2 it held the main tree behind five delay buffers and the lanes'
# gates behind five and six, for a mean arrival of 411 ps at SS.
export TREE_DELAY_TRIM = 1

# In pass2 the routed slew of the pins over 250 ps ran a median 24% above
# the global route's estimate at FF, where pin loads are highest, and 31% on
# the worst net, a 40-load select net in lane 1 on a BUFx10 (251 ps at
# global route, 329 ps routed). Slew is repaired with 30% to spare.
export SLEW_MARGIN = 30

# cfg_clk's balance ends with a finer step than one BUFx4, aiming 5 ps behind
# core_clk at FF, where that run ended (cts_post.tcl).
export CFG_CLK_FINE_BALANCE = 1
export CFG_CLK_FINE_TARGET_PS = 5
endif

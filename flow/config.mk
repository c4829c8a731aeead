export DESIGN_NAME = salida_vdsp
export DESIGN_NICKNAME = salida_vdsp
export PLATFORM = sky130hd

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
VIEWS_DIR = $(WORK_HOME)/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/salida_vdsp_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export PLATFORM_TCL = $(FLOW_DIR)/session.tcl

# MACROS
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# Module boundaries above 500 gate equivalents survive until ABC, which then maps each slice
# and crossbar stage on its own. One ABC pass with the delay mapping script, and no adder
# map, keeps the multipliers and accumulators off ripple chains.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
# ABC maps with the typical library, which is about twice as fast as the slow corner.
export ABC_CLOCK_PERIOD_IN_PS = 6800
# Enable flops would need the slower sedfxtp scan cells.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# FLOORPLAN
-include $(WORK_HOME)/outline/$(FLOW_VARIANT).mk
export MACRO_CHANNEL_UM = 20
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# PLACEMENT
# At 0.40 the placer's routability mode ended at a congestion of 1.16 with the logic in a
# 1.8 mm2 block, and global routing overflowed there once met1 was derated as the detailed
# router needs. At 0.25 the logic spreads over most of the band (run P2 trials).
export PLACE_DENSITY = 0.25
# Left to itself buffer_ports picks a delay cell.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
# Macro strip fences, before the repair after global placement.
export PRE_RESIZE_TCL = $(FLOW_DIR)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# CLOCK TREE AND ROUTING
# The stock metrics reports cost minutes a stage at this size; the project's own reports replace them.
export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
# A clkbuf_16 at the root and clock buffers only in the tree. The tree's default non-default
# rule stops later repair (ODB-0445), so none is applied.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Wire of a non-leaf clock net below met3 counts as pin access only within this distance of one
# of the net's own pin shapes (scripts/check_floorplan.py). These nets reach li1 pins of clock
# buffers, delay cells and gates (dlclkp CLK also on met1), entered by an mcon, via and via2
# stack at an access point, and the SRAM's clk0 on met3, which needs none. The clock rounds of
# the ECO stages still count with their own 6.9 um reach (clock_route_reach_um).
# Where via2 cannot land on a met3 track there, a met2 stub runs to one of the two tracks beside
# the point, at most one pitch (0.68 um), and via2's met2 pad (0.20 um cut, 0.085 um end
# enclosure) reaches 0.185 um past its end: 0.865 um. A met1 stub to the next met2 track reaches
# less (0.46 um pitch and a 0.16 um pad).
export CLOCK_PIN_ACCESS_UM = 0.865
# The repair after global routing took 20 minutes at this size and left setup at -1.05 ns
# from -1.48 ns after the tree; it is skipped, and the remaining setup misses are listed.
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair runs once, with a margin, in the hook after global routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_repair.tcl
# Detailed routing stops after 20 passes, and one antenna round follows it, to bound the run time.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# Metal fill is left out, because its met3 shapes could land on the reserved tracks.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl

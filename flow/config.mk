# Karri-CMP flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = karri_cmp
export PLATFORM = ihp-sg13g2

# Design sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export KARRI_SDC = $(SDC_FILE)

# SRAM views, read in place from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners: repair at slow and fast; synthesis maps against slow
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES ?= lane merger rate_control stream_fifo ring_node config_regs
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143

# Floorplan: outline from flow/outline.tcl at 52% starting utilization
export DIE_AREA ?= 0 0 2207.52 1379.70
export CORE_AREA ?= 11.52 11.34 2196.00 1368.36
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export PRE_PDN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_after.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Wire parasitics by corner, scaled as sign-off extracts them
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.60
# Repair slew to 65% and capacitance to 70% of their limits, so that routed wires stay inside
# them: on the v6 layout sign-off's extracted slew read 1.29 to 1.41 times the global route's
# estimate at all 19 pins over the limit (make slew-compare, runs/closure.rst), and the worst
# capacitance (a bank output, repaired to 80%) read 62.2 of 64 fF.
export SLEW_MARGIN = 35
export CAP_MARGIN = 30

# Clock tree: flow/clock_tree.tcl builds the core clock's tree before the stock step
# (flow/clock_build.tcl) and hands the stock builder the ring clock's nets alone, through
# -clk_nets. CTS_ARGS replaces the stock flags, so the cluster size and buffer distance are
# repeated there. IHP's fanout limit of 8 binds the leaves. The tree gets no non-default
# rule: a widened clock net that crosses a macro on TopMetal1 took 300 times a gcell's
# capacity there, and global routing then pushed data nets 1.5 mm around it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# Tree buffers start at the smallest size and grow to their loads (flow/clock_sizing.tcl)
export CLOCK_BUFFER_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Clock loads farther than this from their driver get a repeater when their
# slew is over the target (flow/clock_slew.tcl)
export CLOCK_SLEW_REACH_UM = 200
# Clock path slew target on the global routes. On the v13 database, sign-off's
# extracted slew at the clock pins read 0.95 times the global routes' estimate
# at the median and up to 1.41 times where the antenna repair then added
# diodes and jumpers to the net (runs/clock_slew.rst): 0.16 x 1.41 = 0.226,
# under the SDC's clock path limit of 0.23 ns.
export CLOCK_SLEW_ROUTED_NS = 0.16
# Register branches that arrive early are delayed up to the arrival below which
# this share of the core registers lie (flow/clock_balance.tcl)
export CLOCK_BALANCE_SHARE = 0.9
# Functional port registers that arrive more than CLOCK_PORT_EARLY_NS before the
# registers' mean at the slow corner are delayed toward CLOCK_PORT_AIM_NS before
# it, after every change of the tree (flow/clock_balance.tcl). On the v14
# database, sign-off's offset from the mean of the 211 port registers read
# 0.039 ns earlier than the global routes' estimate on average, and at most
# 0.230 ns earlier (runs/port_skew.rst): 0.2 + 0.23 stays under sign-off's
# 0.5 ns.
export CLOCK_PORT_EARLY_NS = 0.2
export CLOCK_PORT_AIM_NS = 0.1
# Margins from the correlation of the global routes' estimate with sign-off's
# extraction (runs/rc_correlation.rst): with the fitted layer values, 95% of
# the worst 160 paths read at most 0.15 ns better in the estimate
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.15

# Global route: the layer adjustments are read again. The stock repair after
# global routing is skipped, because flow/antenna.tcl first reads the
# constraints again and then repairs slew, setup and hold, then antennas.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antenna.tcl

# Decap before detailed routing, where the worse rail drops most. The target is
# ten times the standard cells' switched capacitance per cycle at full load,
# 42.18 mW / (1.2 V^2 x 120 MHz) = 244 pF, so that one cycle's switching charge
# drawn from the decap alone droops the supply by under 10% (doc/floorplan.rst).
export DECAP_TARGET_FF = 2440000
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl

# Fill what the decap leaves with plain fill cells. The kit's decap cells go
# in before detailed routing instead, because the fill stage places them
# after it and they then break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final report: each corner's timing on its own extracted parasitics
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl

export DESIGN_NAME = vpf_top
export DESIGN_NICKNAME = vpf_top
export PLATFORM = asap7

# sources: all but the bank, which is taken as its placed abstract
export VERILOG_FILES = $(RTL_DIR)/vpf_pkg.sv $(filter-out $(RTL_DIR)/vpf_pkg.sv $(RTL_DIR)/vpf_bank% $(RTL_DIR)/vpf_sram_64x256.sv $(RTL_DIR)/vpf_regfile_128x64.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/flow/vpf_top.sdc

# macros
BANK_VIEWS = $(BANK_WORK)/results/asap7/vpf_bank/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(BANK_VIEWS)/vpf_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(BANK_VIEWS)/vpf_bank_slow.lib
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_ROOT)/flow/common.mk
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(BANK_VIEWS)/vpf_bank_fast.lib
# the typical corner serves only the top's views for its hand-off
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(BANK_VIEWS)/vpf_bank_typical.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/vpf_top.outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/vpf_top.floorplan.tcl
export BANK_CHANNEL = 6.0
export PORT_STRIP = 4.0
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/vpf_top.pdn.tcl

# scan: the spine's clk registers on 15 chains and its pclk registers on one, from scan_in to scan_out[32] to [47],
# swapped after the floorplan and stitched by location after a first placement; the banks' own chains reach
# scan_out[0] to [31] straight from their scan outputs. The ports are at the south edge, so each chain takes a
# column of the spine, north up one half and back down the other, and both its ends lie at that edge.
SPINE_CHAINS = 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = 16
export SCAN_ORDER = columns
export SCAN_IN_PORTS = $(foreach i,$(SPINE_CHAINS) 47,scan_in[$(i)])
export SCAN_OUT_PORTS = $(foreach i,$(SPINE_CHAINS) 47,scan_out[$(i)])
export SCAN_CLOCKS = $(foreach i,$(SPINE_CHAINS),clk) pclk
export SCAN_NOT_LAST = */stage1*
export SCAN_PASS_THROUGH = $(shell for b in 0 1 2 3 4 5 6 7; do for i in 0 1 2 3; do echo "u_bank$$b/scan_out[$$i] scan_out[$$((4 * b + i))]"; done; done)
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl

# The stock report after each stage takes minutes at this size (report_power above all): report_place.tcl
# gives the placed figures instead.
export SKIP_REPORT_METRICS = 1

# clock tree: an own trunk to the banks' pins and the spine's branches, the tree below the branches, then the
# branches padded to the banks' registers and the port budgets read again before repair
export PRE_CTS_TCL = $(PROJECT_ROOT)/scripts/top_clock.tcl
# the tree below the branches is built as the bank's is: SLVT BUFx24, leaf clusters of at most 16 sinks within
# 20 um and a buffer every 30 um (scripts/top_clock.tcl passes them to the tree builder)
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export CTS_BUF_DISTANCE = 30
export POST_CTS_TCL = $(PROJECT_ROOT)/scripts/top_clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repair works on the worst quarter of the failing endpoints: a full pass over every one took most of an hour a
# stage at this size.
export TNS_END_PERCENT = 25
# Repair keeps 40 ps on setup from the tree on, as the bank's flow does: T24's worst path after global routing,
# u_port1/port_data[31] to u_bank7/dmd_addr[18], had +11.7 ps on the flow's estimate and -96.8 ps on the routed
# extraction, its chain of placement buffers driving 20% to 37% more wire capacitance than estimated.
export SETUP_SLACK_MARGIN = 40
# and 20% on the slew limit, as the bank's flow does: T24's global route repaired the 87 slew violations that its
# estimate showed, and its sign-off run found 289 pins over the limit at SS after extraction (worst 478.5 ps
# against 320 ps, u_engine/u_router/_07256_/Y).
export SLEW_MARGIN = 20
export TOP_SDC = $(PROJECT_ROOT)/flow/vpf_top.sdc
# T13's hold repair at the tree stopped at the resizer's 20% (RSZ-0060 after 21,739 buffers) with the hold TNS
# down from -200.0 to -2.9 ns; 4,113 of its 6,383 endpoints were bank inputs from the top's ports, 64 ps short at
# the fast corner only (runs/top-route.rst)
export TOP_HOLD_BUFFER_PERCENT = 30
# mean insertion of the bank's own tree at the slow corner, which make bank-views measures on the database that
# the views come from
export BANK_TREE_LATENCY = $(BANK_VIEWS)/vpf_bank_tree_latency.txt

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/top_route.tcl
# In the flow's session the router takes the spine's leaf clock nets as clock nets and puts most of them on M2 and
# M3 (39,221 of 63,367 um of clock guides on T22's database). The resistance-aware mode, as in the bank, left
# setup -14.8 ps on 1 endpoint against -25.4 ps on 5 after the same repair (runs/top-route.rst, T22ra).
export ENABLE_RESISTANCE_AWARE = 1
# The detailed router runs until its route is clean, with no pass limit: T19c, with the rebuilt trunk, ended clean
# after eight passes (runs/top-route.rst, T19c routed).

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/vpf_top.layer_rc.tcl

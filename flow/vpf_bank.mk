export DESIGN_NAME = vpf_bank
export DESIGN_NICKNAME = vpf_bank
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(RTL_DIR)/vpf_pkg.sv \
	$(sort $(wildcard $(RTL_DIR)/vpf_bank*.sv)) \
	$(RTL_DIR)/vpf_sram_64x256.sv \
	$(RTL_DIR)/vpf_regfile_128x64.sv \
	$(RTL_DIR)/vpf_clock_gate.sv \
	$(RTL_DIR)/vpf_sync.sv \
	$(RTL_DIR)/vpf_reset_sync.sv
export SDC_FILE = $(PROJECT_ROOT)/flow/vpf_bank.sdc

# macros
MACRO_NAMES = fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_ROOT)/flow/common.mk
# the typical corner serves only the views for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# scan: four chains of clk, from scan_in[i] to scan_out[i], flip-flops swapped after the floorplan and
# stitched by location after a first placement
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = 4
export SCAN_IN_PORTS = $(foreach i,0 1 2 3,scan_in[$(i)])
export SCAN_OUT_PORTS = $(foreach i,0 1 2 3,scan_out[$(i)])
export SCAN_CLOCKS = clk clk clk clk

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/vpf_bank.outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_replace.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/vpf_bank.pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/vpf_bank.macros.tcl
export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT = 1.2
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/vpf_bank.pdn.tcl
# covers over the macros' rail ends that pdngen leaves bare, laid before placement (scripts/macro_rail_cover.tcl)
export POST_PDN_TCL = $(PROJECT_ROOT)/scripts/macro_rail_cover.tcl

# placement
# At the shared density of 0.55 the placer packed the control strip west of the macros to 60 to 80% and left
# the bands north and south of the macro columns empty, and global routing overflowed there. A lower target
# spreads the logic over those bands. At 0.45 (B16) it still packed the in-flight table's west half to 45 to 55%
# and left the rows east of x = 100 um at 9 to 17%, and the detailed router did not finish over the table; the
# rows outside the macros hold 34.5% of standard cells at placement, and 0.38 spreads the table over all of them
# (runs/bank-floorplan.rst, B18 and B20).
export PLACE_DENSITY = 0.38
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
# the in-flight table's cells padded in every detailed placement (placement, tree, repair at global route)
export TABLE_PADDING_TCL = $(PROJECT_ROOT)/flow/vpf_bank.padding.tcl
export PRE_DETAIL_PLACE_TCL = $(TABLE_PADDING_TCL)
# The placement improver after legalization does not keep the table's padding: from a clean build it left one
# padding and one edge spacing violation in u_table (DPL-0033), where the legalizer alone had none, so the bank
# keeps the legalized placement.
export ENABLE_DPO = 0

# clock tree, then timing repair against the port budgets that follow it
# SLVT tree buffers and clock gates, and leaf clusters of at most 16 sinks within 20 um, keep the slowest sink
# near the bank's 300 ps at the slow corner. The smaller clusters also halved the hold buffers on shift paths.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# Without buffers along the tree's upper nets, single BUFx24 stages drove nets of 80 to 110 um across the table,
# whose wire delay (100.4 ps at the fast corner, 108.5 ps at the slow one, for one stage of the fill intake tree)
# does not scale with the corner, so the fast view's hold arcs came out longer than the slow view's. A buffer
# every 30 um took the flip-flops' insertion spread at global route from 286.9 to 85.4 ps at the slow corner
# and from 271.2 to 70.5 ps at the fast one (B13 against B15).
export CTS_BUF_DISTANCE = 30
# The tree builder moves branch points that fall on a macro to the macro's edge when it avoids obstructions, and
# the branch's leaf buffers stay where their sinks are: B20's worst clock nets ran from branch points at the edge
# x = 84 um to leaf buffers 85 to 105 um away (clknet_4_5__leaf_clk_regs, 178.2 ps at TT). Without it the branch
# buffer is put at the branch point and the detailed placement moves it off the macro (at most 18.5 um); letting a
# branch take up to 80% of its region's sinks (from an even split) keeps leaf buffers on the nearer branch. On
# B21's placement, the placement estimate (clock wires as M5) of the worst net driving tree buffers fell from 168.5
# to 85.5 ps and the nets over 60 ps from 20 to 9 (runs/bank-floorplan.rst, B22).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-buf_list $(CTS_BUF_LIST) -no_obstruction_aware -clustering_unbalance_ratio 0.8
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/vpf_bank.cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/vpf_bank.post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = $(PROJECT_ROOT)/flow/vpf_bank.sdc
# After the tree, clock nets whose load slew the placement estimate puts over 45 ps are mended
# (vpf_bank.clock_split.tcl, sourced by vpf_bank.post_cts.tcl): leaf buffers move to the centre of their
# flip-flops, and nets that drive the tree are split by their loads, far groups fed by repeaters. B20's route held
# 86 clock pins over the specification's 60 ps at TT, on 17 nets (runs/bank-floorplan.rst, B20's sign-off run).
# On B21's placement, 45 ps left the same nets over 60 ps as 40 ps did (one) with 19 repeaters instead of 32 and
# the latest flip-flop at 323.4 ps instead of 334.9 ps (runs/bank-floorplan.rst, B22).
export CTS_SPLIT_SLEW_PS = 45
# Repair keeps 40 ps on setup and 20% on the slew limit, from the tree on: B20's global route ended with setup
# +0.2 ps and no slew over on the flow's estimates, and its sign-off run found setup -37.4 ps and data slews up
# to 370.8 ps against 320 ps after extraction.
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 20
# Hold keeps 5 ps: B21's sign-off run found hold -1.2 ps at the fast corner on two SRAM data inputs (wd_in[26] of
# g_data[0]), whose input hold is 50 ps, after repair had closed them on the flow's estimate.
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/vpf_bank.grt.tcl
# Detailed routing runs with no pass limit until its route is clean. With the table spread over the free rows (B20)
# it ended clean after sixteen passes (35,726 violations after the first, 1,266 after the fourth, 232 after the
# tenth), in 3 hours 29 minutes on 14 threads (runs/bank-floorplan.rst, B20).
# Global routing hands any edge still over after ten congestion iterations to the detailed router instead of
# stopping.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# Routed as clock nets, the table entries' leaf nets went mostly to M2 and M3 below the clock layers (37,384 of
# 69,204 um of clock guides on B23's database); the resistance-aware router keeps 11,648 um there, with nothing
# over and the same repair (runs/bank-floorplan.rst, B23).
export ENABLE_RESISTANCE_AWARE = 1
# ASAP7 has no antenna rules and no diode cell. The repair at global route found nothing and left no routes for
# the parasitics that follow it (EST-0005); the antenna check after detailed routing stays.
export SKIP_ANTENNA_REPAIR = 1

# ECO stage (make bank-eco, scripts/eco_route.tcl) on the routed bank: clock nets over 50 ps on the extraction are
# split (vpf_bank.clock_split.tcl) before the logic repair, which keeps 10% on the slew limit and 10 ps on setup.
# On B20 its detailed route crashed (runs/bank-floorplan.rst, B20e), so make bank-final does not run it.
export ECO_CLOCK_TCL = $(PROJECT_ROOT)/flow/vpf_bank.clock_split.tcl
export ECO_CLOCK_SLEW_PS = 50
export ECO_CLOCK_SPAN_UM = 40
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 10

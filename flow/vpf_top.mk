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
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_ROOT)/flow/common.mk
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(BANK_VIEWS)/vpf_bank_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/vpf_top.outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/vpf_top.floorplan.tcl
export BANK_CHANNEL = 6.0
export PORT_STRIP = 4.0
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/vpf_top.pdn.tcl

# The stock report after each stage takes minutes at this size (report_power above all): report_place.tcl
# gives the placed figures instead.
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/vpf_top.layer_rc.tcl

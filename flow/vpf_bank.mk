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

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/vpf_bank.outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/vpf_bank.pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/vpf_bank.macros.tcl
export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT = 1.2
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/vpf_bank.pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

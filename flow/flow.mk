# Physical design of vpf_bank and vpf_top with OpenROAD-flow-scripts, included by the project's Makefile.
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
FLOW_RTL ?= rtl
NUM_CORES ?= 4
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(abspath $(FLOW_BUILD))

# The platform sets its own list, so the flow's is given on make's command line. DFFHQx4 has no scan twin, and the
# clock gate wrapper maps onto ICGx4, so only the smaller gates stay barred.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* ICGx1_* ICGx2_* ICGx2p67DC_* ICGx3_* ICG*DC_*

flow_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1).mk \
	WORK_HOME=$(FLOW_WORK)/$(1) \
	PROJECT_ROOT=$(FLOW_ROOT) \
	RTL_DIR=$(abspath $(FLOW_RTL)) \
	BANK_WORK=$(FLOW_WORK)/vpf_bank \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(2)
flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base

flow_run = $(call flow_orfs,$(1),run RUN_SCRIPT=$(FLOW_ROOT)/scripts/$(2) RUN_LOG_NAME_STEM=$(3) $(4))

.PHONY: pictures bank-picture top-picture flow-place bank-synth bank-floorplan bank-place bank-final bank-views bank-views-placed bank-views-cts bank-views-grt bank-eco top-eco bank-abstract bank-handoff handoff-case top-views top-abstract-swap top-synth top-floorplan top-place top-final top-handoff place-report ci-place check-floorplan

bank-synth:
	$(call flow_orfs,vpf_bank,synth)

bank-floorplan:
	$(call flow_orfs,vpf_bank,floorplan)

bank-place:
	$(call flow_orfs,vpf_bank,place)

# a level's views, one session a corner: Liberty, SPEF and LEF from the routed database, or, for the bank,
# Liberty and LEF alone from global placement (ABSTRACT_ODB=3_3_place_gp.odb, for CI's top synthesis)
define flow_views
	$(call flow_run,$(1),write_abstract.tcl,abstract_slow,ABSTRACT_CORNER=slow $(2))
	$(call flow_run,$(1),write_abstract.tcl,abstract_fast,ABSTRACT_CORNER=fast $(2))
	$(call flow_run,$(1),write_abstract.tcl,abstract_typical,ABSTRACT_CORNER=typical $(2))
endef

# the bank's views come with its tree latency from the same database, for the top's clock balance; views of the
# placement have no tree, so they remove it
define flow_bank_views
	$(call flow_views,vpf_bank,$(1))
	$(call flow_run,vpf_bank,bank_tree_latency.tcl,tree_latency_slow,ABSTRACT_CORNER=slow $(1))
endef

# routed, reported and streamed; the ECO stage (make bank-eco, make top-eco) is not part of it, since its detailed
# route crashed on B20 (runs/bank-floorplan.rst, B20e)
define flow_final
	$(call flow_orfs,$(1),route)
	$(call flow_orfs,$(1),finish)
endef

# the grid stage covers the macros' M4 rail ends that its trimmed straps leave bare (scripts/macro_rail_cover.tcl as
# POST_PDN_TCL); the script runs again on the final database, where it covers what the grid stage left bare and
# takes out any cover that a routed wire stands too close to, then checks that in a session of its own, and the
# GDS is streamed again from that database
bank-final:
	$(call flow_final,vpf_bank)
	$(call flow_run,vpf_bank,macro_rail_cover.tcl,rail_cover)
	$(call flow_run,vpf_bank,macro_rail_cover.tcl,rail_cover_check,RAIL_COVER_CHECK=1)
	$(call flow_orfs,vpf_bank,do-gds)

bank-views: bank-final
	$(call flow_bank_views)

bank-abstract: bank-views

bank-views-placed:
	$(call flow_orfs,vpf_bank,$(call flow_results,vpf_bank)/3_3_place_gp.odb)
	$(call flow_views,vpf_bank,ABSTRACT_ODB=3_3_place_gp.odb)
	rm -f $(call flow_results,vpf_bank)/vpf_bank_tree_latency.txt

# views from the bank's database after its tree, with the tree's latency in their arcs, so that the top can be
# placed and its tree built while the bank routes; the top's first run on them (T10) stopped in hold repair at
# its tree, with 8,646 hold misses not yet diagnosed, so make signoff builds the top on the routed views
bank-views-cts:
	$(call flow_bank_views,ABSTRACT_ODB=4_cts.odb)

# views from the bank's database after global routing and the repair there (setup and hold met on its estimates),
# for a top placed and given its tree while the bank's detailed route runs
bank-views-grt:
	$(call flow_orfs,vpf_bank,$(call flow_results,vpf_bank)/5_1_grt.odb)
	$(call flow_bank_views,ABSTRACT_ODB=5_1_grt.odb)

# ECO on a routed level: scripts/eco_route.tcl repairs timing on extracted parasitics and routes what it changed,
# from 5_route.odb to 6_1_fill.odb in place of the flow's fill step; the flow's final report and GDS follow
define flow_eco
	$(call flow_run,$(1),eco_route.tcl,6_1_eco)
	$(call flow_orfs,$(1),do-6_final.sdc do-6_report do-gds)
endef

bank-eco:
	$(call flow_eco,vpf_bank)

top-eco:
	$(call flow_eco,vpf_top)

top-synth: bank-views-placed
	$(call flow_orfs,vpf_top,synth)

top-floorplan:
	$(call flow_orfs,vpf_top,floorplan)

top-place:
	$(call flow_orfs,vpf_top,place)

# the top from synthesis to its GDS, on the bank's routed views, with the same ECO stage
top-final:
	$(call flow_final,vpf_top)

# the top's views in the flow's results, one corner a session as the bank's are
top-views:
	$(call flow_views,vpf_top)

# A top routed on an earlier bank abstract, with scripts/top_grt_reuse.tcl's blockages over the strips where the
# abstract grew, takes the bank's current abstract before sign-off: scripts/top_abstract_swap.tcl checks that
# every added strip was blocked and writes the database's DEF, and scripts/top_abstract_rebuild.tcl reads it again
# on the current LEF into SWAP_OUT. A top built from synthesis on the routed views (make top-final) needs neither.
SWAP_IN ?= 6_final.odb
SWAP_OUT ?= 6_final_abs.odb
swap_files = SWAP_DEF=$(call flow_results,vpf_top)/$(basename $(SWAP_OUT)).def \
	SWAP_COUNTS=$(call flow_results,vpf_top)/$(basename $(SWAP_OUT)).counts BANK_LEF=$(call flow_results,vpf_bank)/vpf_bank.lef
top-abstract-swap:
	$(call flow_run,vpf_top,top_abstract_swap.tcl,abstract_swap,SWAP_IN=$(call flow_results,vpf_top)/$(SWAP_IN) $(swap_files))
	$(call flow_run,vpf_top,top_abstract_rebuild.tcl,abstract_rebuild,SWAP_OUT=$(call flow_results,vpf_top)/$(SWAP_OUT) $(swap_files))

# Hand-off: each level's views from the final database of its release run, the FLOW_VARIANT whose 6_final.odb
# sign-off judged (BANK_VARIANT and TOP_VARIANT when the levels differ), never by running the flow again. Liberty
# and SPEF are written one corner a session, the SDC of each mode in a session of its own, and the GDS and the
# netlist are copied from the flow's final step, which wrote them from that database.
FLOW_VARIANT ?= base
BANK_VARIANT ?= $(FLOW_VARIANT)
TOP_VARIANT ?= $(FLOW_VARIANT)
HANDOFF_DIR ?= $(FLOW_WORK)/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
release_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(2)
handoff_files = $(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# level, variant, script, log name, variables
handoff_run = $(call flow_run,$(1),handoff_$(3).tcl,handoff_$(4),FLOW_VARIANT=$(2) \
	HANDOFF_ODB=$(call release_results,$(1),$(2))/6_final.odb HANDOFF_SDC=$(FLOW_ROOT)/flow/$(1).sdc \
	HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(5))

# a file of the flow's final step, refused when it is older than the database
handoff_copy = test -e $(call release_results,$(1),$(2))/$(3) && test ! $(call release_results,$(1),$(2))/$(3) -ot \
	$(call release_results,$(1),$(2))/6_final.odb || { echo "$(3) of $(2) is missing or older than its 6_final.odb"; exit 1; }; \
	cp $(call release_results,$(1),$(2))/$(3) $(HANDOFF_DIR)/$(1)/$(4)

handoff_check = HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(2) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_MODES='$(HANDOFF_MODES)' \
	tclsh $(FLOW_ROOT)/scripts/handoff_check.tcl

# level, variant, variables
define flow_handoff
	mkdir -p $(HANDOFF_DIR)/$(1)
	rm -f $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_files,$(1)))
	$(call handoff_run,$(1),$(2),views,slow,HANDOFF_CORNER=slow $(3))
	$(call handoff_run,$(1),$(2),views,fast,HANDOFF_CORNER=fast $(3))
	$(call handoff_run,$(1),$(2),views,typical,HANDOFF_CORNER=typical $(3))
	$(call handoff_run,$(1),$(2),sdc,func,HANDOFF_MODE=func $(3))
	$(call handoff_run,$(1),$(2),sdc,shift,HANDOFF_MODE=shift $(3))
	$(call handoff_copy,$(1),$(2),6_final.gds,$(1).gds)
	$(call handoff_copy,$(1),$(2),6_final.v,$(1).v)
	$(call handoff_check,$(1),$(HANDOFF_DIR)/$(1))
endef

bank-handoff:
	$(call flow_handoff,vpf_bank,$(BANK_VARIANT))

# the top reads the bank's models from the bank's hand-off, so within make handoff it waits for it
top-handoff: | $(if $(filter handoff,$(MAKECMDGOALS)),bank-handoff)
	$(call flow_handoff,vpf_top,$(TOP_VARIANT),HANDOFF_BANK_DIR=$(HANDOFF_DIR)/vpf_bank)

# the checker on a hand-off with a missing GDS, an empty SPEF and a fast Liberty that holds the slow library
handoff-case:
	$(call expect_failure,$(call handoff_check,vpf_bank,tests/cases/handoff_broken/vpf_bank),handoff_broken,tests/cases/handoff_broken/expect)

# both levels through placement, the top on the placed bank's views, with their reports
flow-place: bank-abstract
	$(call flow_orfs,vpf_top,place)
	$(call flow_run,vpf_bank,count_units.tcl,count_units)
	$(call flow_run,vpf_bank,report_place.tcl,report_place)
	$(call flow_run,vpf_top,count_units.tcl,count_units)
	$(call flow_run,vpf_top,report_place.tcl,report_place)

# cells per unit at synthesis, placed timing, utilization and a picture of each level
place-report:
	$(call flow_run,vpf_bank,count_units.tcl,count_units)
	$(call flow_run,vpf_bank,report_place.tcl,report_place)
	$(call flow_run,vpf_top,count_units.tcl,count_units)
	$(call flow_run,vpf_top,report_place.tcl,report_place)

# a small picture of one database of each level (PICTURE_ODB, 6_final.odb unless given)
PICTURE_ODB ?= 6_final.odb
pictures: bank-picture top-picture

bank-picture:
	$(call flow_run,vpf_bank,layout_picture.tcl,picture,PICTURE_ODB=$(PICTURE_ODB))

top-picture:
	$(call flow_run,vpf_top,layout_picture.tcl,picture,PICTURE_ODB=$(PICTURE_ODB))

# CI: the bank through global placement, then its constraints, macros and supplies, then the floorplan targets
ci-place:
	$(call flow_orfs,vpf_bank,$(call flow_results,vpf_bank)/3_3_place_gp.odb)
	$(call flow_run,vpf_bank,check_place.tcl,check_place,CHECK_ODB=3_3_place_gp.odb)
	$(call flow_run,vpf_bank,check_floorplan.tcl,check_floorplan,CHECK_ODB=3_3_place_gp.odb)

check-floorplan:
	$(call flow_run,vpf_bank,check_floorplan.tcl,check_floorplan,CHECK_ODB=$(or $(CHECK_ODB),3_3_place_gp.odb) CHECK_CASE=$(CHECK_CASE))

# any stock target of one level, for instance vpf_bank-clean_floorplan or vpf_top-gui_place
vpf_bank-% vpf_top-%:
	$(call flow_orfs,$(firstword $(subst -, ,$@)),$(patsubst $(firstword $(subst -, ,$@))-%,%,$@))

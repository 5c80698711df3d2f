CHECKS_DIR ?= $(FLOW_WORK)/checks
SIGNOFF_OUT ?= $(FLOW_WORK)/signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_CASE ?=

# final netlists and extracted parasitics of both levels, as a full signoff run leaves them; BANK_SPEF and
# TOP_SPEF, when given, serve every corner
BANK_NETLIST ?= $(SIGNOFF_OUT)/vpf_bank/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_OUT)/vpf_top/layout/final.v
BANK_SPEF ?=
TOP_SPEF ?=
bank_spef = $(or $(BANK_SPEF),$(SIGNOFF_OUT)/vpf_bank/parasitics/$(1).spef)
top_spef = $(or $(TOP_SPEF),$(SIGNOFF_OUT)/vpf_top/parasitics/$(1).spef)
FLAT_CLOCKS ?= propagated

# limits of the specification
INSERTION_LIMIT_PS = 595
SPREAD_LIMIT_PS = 100
VT_LIMIT_PCT = 25
UTILIZATION_TARGET_PCT = 53
UTILIZATION_TOLERANCE_PCT = 1.5
ASPECT_TARGET = 1.2
ASPECT_TOLERANCE = 0.05
LATENCY_LIMIT = 7

FLAT_MODES = func shift
FLAT_CORNERS = SS FF

flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) PLATFORM_DIR=$(PLATFORM_DIR) \
	BANK_NETLIST=$(BANK_NETLIST) TOP_NETLIST=$(TOP_NETLIST) BANK_SPEF=$(call bank_spef,$(2)) TOP_SPEF=$(call top_spef,$(2)) \
	TOP_SDC=$(FLOW_ROOT)/flow/vpf_top.sdc CHECKS_DIR=$(CHECKS_DIR) CHECK_CASE=$(CHECK_CASE)

# runs a script with its log kept beside its reports, and fails with it
check_run = mkdir -p $(CHECKS_DIR) && set -o pipefail && $(1) 2>&1 | tee $(CHECKS_DIR)/$(2).log

.PHONY: checks check-flat-timing check-clock-insertion check-vt-share check-bank-outline check-latency-table bench-latency \
	check-scan-ports check-scan-ports-bank check-scan-ports-top check-scan-enable check-scan-cases

checks: check-flat-timing check-clock-insertion check-vt-share check-bank-outline check-latency-table check-scan-ports \
	check-scan-enable

# flat timing of both levels, one session a mode and corner (make -j2 runs two at once)
check-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-timing-$(mode)-$(corner)))

check-flat-timing-%:
	$(call check_run,$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) sta -no_splash -exit $(FLOW_ROOT)/scripts/flat_timing.tcl,flat_timing_$(subst -,_,$*))

# insertion and spread to every flip-flop and SRAM clock pin, reported at the fast corner and judged at the slow
check-clock-insertion:
	$(call check_run,$(call flat_env,func,FF) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SPREAD_LIMIT_PS=$(SPREAD_LIMIT_PS) sta -no_splash -exit $(FLOW_ROOT)/scripts/clock_insertion.tcl,clock_insertion_FF)
	$(call check_run,$(call flat_env,func,SS) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SPREAD_LIMIT_PS=$(SPREAD_LIMIT_PS) sta -no_splash -exit $(FLOW_ROOT)/scripts/clock_insertion.tcl,clock_insertion_SS)

# SLVT share of each level's final database and of the whole design
BANK_ODB ?= $(call flow_results,vpf_bank)/6_final.odb
TOP_ODB ?= $(call flow_results,vpf_top)/6_final.odb

check-vt-share:
	$(call check_run,VT_LIMIT_PCT=$(VT_LIMIT_PCT) BANK_ODB=$(BANK_ODB) TOP_ODB=$(TOP_ODB) CHECK_CASE=$(CHECK_CASE) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/vt_share.tcl,vt_share)

# the bank's starting floorplan
FLOORPLAN_ODB ?= $(call flow_results,vpf_bank)/2_1_floorplan.odb

check-bank-outline:
	$(call check_run,FLOORPLAN_ODB=$(FLOORPLAN_ODB) UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE=$(ASPECT_TOLERANCE) CHECK_CASE=$(CHECK_CASE) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/bank_outline.tcl,bank_outline)

# testbench hit latency of each bank beside the flat slack of its routes, from the func sessions of
# check-flat-timing and a bench run
BENCH_OUT ?= $(CHECKS_DIR)/bench

bench-latency:
	signoff run signoff/vpf_top.toml --only bench --out $(BENCH_OUT)

# within make checks the table waits for the flat timing sessions that write its slacks
check-latency-table: | $(if $(filter checks,$(MAKECMDGOALS)),check-flat-timing)
	$(call check_run,LATENCY_LIMIT=$(LATENCY_LIMIT) BENCH_OUT=$(BENCH_OUT) ROUTES_SETUP=$(CHECKS_DIR)/routes_func_SS.tsv ROUTES_HOLD=$(CHECKS_DIR)/routes_func_FF.tsv tclsh $(FLOW_ROOT)/scripts/latency_table.tcl,latency_table)

# The top's setup false paths on the banks' scan ports outside shift mode rest on the netlists: with scan_en low
# a bank scan input loads no register, and a bank scan output reaches only the top's scan outputs. The top takes
# the bank's pins from its view.
BANK_LIB ?= $(call flow_results,vpf_bank)/vpf_bank_slow.lib
scan_ports = SCAN_LEVEL=$(1) NETLIST=$(2) PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit $(FLOW_ROOT)/scripts/check_scan_ports.tcl

check-scan-ports: check-scan-ports-bank check-scan-ports-top

check-scan-ports-bank:
	$(call check_run,CHECK_CASE=$(CHECK_CASE) $(call scan_ports,vpf_bank,$(BANK_NETLIST)),scan_ports_bank)

check-scan-ports-top:
	$(call check_run,CHECK_CASE=$(CHECK_CASE) BANK_LIB=$(BANK_LIB) $(call scan_ports,vpf_top,$(TOP_NETLIST)),scan_ports_top)

# The flow's setup false path from scan_en to the pclk registers leaves that delay to this bound, eleven cycles
# of clk at the slow corner.
scan_enable = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(call top_spef,SS) BANK_LIB=$(BANK_LIB) \
	TOP_SDC=$(FLOW_ROOT)/flow/vpf_top.sdc sta -no_splash -exit $(FLOW_ROOT)/scripts/check_scan_enable.tcl

check-scan-enable:
	$(call check_run,CHECK_CASE=$(CHECK_CASE) $(scan_enable),scan_enable)

# Each case must fail with the faults of its expect lines and no others. A netlist case stands in for its level's
# netlist, and a Tcl case alters the real input of its check.
SCAN_CHECK_CASES = tests/cases/scan_ports_bank.v:vpf_bank tests/cases/scan_ports_top.v:vpf_top \
	tests/cases/scan_ports_enable_tied.tcl:vpf_bank tests/cases/scan_enable_slow_buffer.tcl:enable

check-scan-cases:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for item in $(SCAN_CHECK_CASES); do \
	  case=$${item%:*}; level=$${item#*:}; name=$$(basename $${case%.*}); log=$(CHECKS_DIR)/$$name.log; \
	  if [ $$level = enable ]; then run="CHECK_CASE=$$case $(scan_enable)"; \
	  elif [ "$${case##*.}" = tcl ]; then run="CHECK_CASE=$$case $(call scan_ports,$$level,$(BANK_NETLIST))"; \
	  else run="$(call scan_ports,$$level,$$case)"; fi; \
	  if eval "$$run" > $$log 2>&1; then echo "$$name: passed, but must fail"; status=1; continue; fi; \
	  expected=$$(grep -c '^\(//\|#\) expect CHECK FAIL' $$case); found=$$(grep -c '^CHECK FAIL' $$log); \
	  verdict="failed as expected"; \
	  [ $$expected -eq $$found ] || verdict="failed with $$found faults, not $$expected"; \
	  while read -r text; do \
	    grep -F -q -- "$$text" $$log || verdict="failed without '$$text'"; \
	  done < <(sed -n 's;^\(//\|#\) expect ;;p' $$case); \
	  [ "$$verdict" = "failed as expected" ] || status=1; \
	  echo "$$name: $$verdict"; grep '^CHECK FAIL' $$log; \
	done; \
	exit $$status

.PHONY: check-liberty liberty-case budget-doc latency-doc check-budget budget-cases

# A check run on a bad input passes only when it fails, every line of the case's expect file is part of one of its
# CHECK FAIL lines, and every CHECK FAIL line holds a line of the expect file (command, log name, expect file).
define expect_failure
	mkdir -p $(CHECKS_DIR)
	if $(1) > $(CHECKS_DIR)/$(2).log 2>&1; then echo "$(2): passed, but must fail"; exit 1; fi; \
	grep '^CHECK FAIL' $(CHECKS_DIR)/$(2).log > $(CHECKS_DIR)/$(2).faults; verdict="failed as expected"; \
	while read -r text; do grep -F -q -- "$$text" $(CHECKS_DIR)/$(2).faults || verdict="failed without '$$text'"; \
	done < $(3); \
	if grep -v -F -f $(3) $(CHECKS_DIR)/$(2).faults; then verdict="failed with the faults above besides the expected"; fi; \
	echo "$(2): $$verdict"; [ "$$verdict" = "failed as expected" ]
endef

# Worst slack through each port group of every bank copy, flat or through the bank's timing model at the top, one
# session a mode and corner; the flat session also gives each copy's clock pin arrival and insertion.
BANK_LIBERTY_DIR ?= $(HANDOFF_DIR)/vpf_bank
liberty_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

boundary-flat-%:
	$(call check_run,$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) LIBERTY_SIDE=flat sta -no_splash -exit $(FLOW_ROOT)/scripts/liberty_paths.tcl,boundary_flat_$(subst -,_,$*))

boundary-model-%:
	$(call check_run,$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) LIBERTY_SIDE=model BANK_LIB=$(BANK_LIBERTY_DIR)/vpf_bank_$(call liberty_corner,$(word 2,$(subst -, ,$*))).lib sta -no_splash -exit $(FLOW_ROOT)/scripts/liberty_paths.tcl,boundary_model_$(subst -,_,$*))

# Each Liberty view of the bank against flat timing in func, on named paths across the inner edge. A faithful view
# still differs from flat timing by up to the 5% derate of the bank's own share of a path, since the top derates the
# view's arcs, and its setup and hold arcs not at all, in place of the bank's cells. That share is 300 to 370 ps at
# SS (B16: 235 ps of mean insertion from the clock pin, and about 80 to 135 ps of cells between a pin and its
# register), so 15 to 19 ps, and 20 ps is allowed.
LIBERTY_TOLERANCE_PS = 20
LIBERTY_CORNERS = SS FF TT
liberty_compare = LIBERTY_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) LIBERTY_FLAT=$(1) LIBERTY_MODEL=$(2) \
	tclsh $(FLOW_ROOT)/scripts/liberty_compare.tcl

check-liberty: $(foreach corner,$(LIBERTY_CORNERS),check-liberty-$(corner))

check-liberty-%: boundary-flat-func-% boundary-model-func-%
	$(call check_run,$(call liberty_compare,$(CHECKS_DIR)/boundary_flat_func_$*.tsv,$(CHECKS_DIR)/boundary_model_func_$*.tsv),liberty_$*)

# the comparison on a model session whose return hold is 35 ps off flat timing and which lacks the cfg_* paths
liberty-case:
	$(call expect_failure,$(call liberty_compare,tests/cases/liberty_shifted/boundary_flat_func_SS.tsv,tests/cases/liberty_shifted/boundary_model_func_SS.tsv),liberty_shifted,tests/cases/liberty_shifted/expect)

# The hand-off's documents of the release run, which RELEASE_RUN and RELEASE_COMMIT name: the bank's port budgets,
# from the hand-off's SDC of each mode and the flat port group slacks (make boundary-flat-MODE-CORNER, func and
# shift at SS and FF, and the clock at both), and the per-bank latency table, from the bench logs of BENCH_OUT, which
# RELEASE_BENCH names, and the route slacks of make check-flat-timing.
RELEASE_RUN ?=
RELEASE_COMMIT ?=
RELEASE_BENCH ?= the testbench of make bench-latency
BUDGET_CSV ?= doc/budget_vpf_bank.csv
BUDGET_RST ?= doc/budget_vpf_bank.rst
LATENCY_RST ?= doc/latency_table.rst
budget_table = $(PYTHON) $(FLOW_ROOT)/scripts/budget_table.py

budget-doc:
	$(budget_table) write --sdc $(HANDOFF_DIR)/vpf_bank --checks $(CHECKS_DIR) --csv $(BUDGET_CSV) --rst $(BUDGET_RST) \
	  --tree-latency $(call flow_results,vpf_bank)/vpf_bank_tree_latency.txt --run "$(RELEASE_RUN)" --commit "$(RELEASE_COMMIT)"

latency-doc:
	LATENCY_LIMIT=$(LATENCY_LIMIT) BENCH_OUT=$(BENCH_OUT) ROUTES_DIR=$(CHECKS_DIR) LATENCY_MODES='$(FLAT_MODES)' \
	  LATENCY_WORKLOAD=test=workload LATENCY_RUN="$(RELEASE_RUN)" LATENCY_COMMIT="$(RELEASE_COMMIT)" LATENCY_BENCH="$(RELEASE_BENCH)" \
	  LATENCY_DOC=$(LATENCY_RST) tclsh $(FLOW_ROOT)/scripts/latency_table.tcl

# the budgets signed off in signoff/vpf_bank.toml against the hand-off's SDC of each mode and the budget file
check-budget:
	$(call check_run,$(budget_table) check --sdc $(HANDOFF_DIR)/vpf_bank --csv $(BUDGET_CSV),budget)

# the check on a configuration that gives the demand inputs 55% of the period against the constraints' 60%, and the
# generator on a flat report with a short line
budget-cases:
	$(call expect_failure,$(budget_table) check --configuration tests/cases/budget_widened/vpf_bank.toml \
	  --sdc tests/cases/budget_widened --csv tests/cases/budget_widened/budget_vpf_bank.csv,budget_widened,tests/cases/budget_widened/expect)
	$(call expect_failure,$(budget_table) write --sdc $(HANDOFF_DIR)/vpf_bank --checks tests/cases/budget_unparsed \
	  --csv $(CHECKS_DIR)/budget_unparsed.csv --rst $(CHECKS_DIR)/budget_unparsed.rst --run case --commit case,budget_unparsed,tests/cases/budget_unparsed/expect)

# The clock trunk from the clk port to the eight bank clock pins, one session a corner: every segment's driver,
# wire and delays, each bank pin's arrival, and the plan's bounds on the latest pin and the spread at SS. It reads a
# level's database with parasitics from a SPEF (TRUNK_PARASITICS=spef, the final database and sign-off's SPEF by
# default) or estimated from its placement or global route (placement, global_routing), and the bank's Liberty
# views from TRUNK_BANK_VIEWS.
TRUNK_LATENCY_LIMIT_PS = 270
TRUNK_SPREAD_LIMIT_PS = 20
TRUNK_ODB ?= $(TOP_ODB)
TRUNK_PARASITICS ?= spef
TRUNK_BANK_VIEWS ?= $(or $(BANK_VIEWS),$(call flow_results,vpf_bank))
TRUNK_WIRE_LAYER ?= M7
trunk_report = TRUNK_ODB=$(TRUNK_ODB) TRUNK_CORNER=$(1) TRUNK_PARASITICS=$(TRUNK_PARASITICS) \
	TRUNK_SPEF=$(call top_spef,$(1)) TRUNK_BANK_VIEWS=$(TRUNK_BANK_VIEWS) TRUNK_WIRE_LAYER=$(TRUNK_WIRE_LAYER) \
	TRUNK_LATENCY_LIMIT_PS=$(TRUNK_LATENCY_LIMIT_PS) TRUNK_SPREAD_LIMIT_PS=$(TRUNK_SPREAD_LIMIT_PS) \
	TOP_SDC=$(FLOW_ROOT)/flow/vpf_top.sdc PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CASE=$(2) \
	openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/trunk_report.tcl

.PHONY: check-trunk check-trunk-cases

# reported at the fast corner and judged at the slow
check-trunk:
	$(call check_run,$(call trunk_report,FF,$(CHECK_CASE)),trunk_FF)
	$(call check_run,$(call trunk_report,SS,$(CHECK_CASE)),trunk_SS)

# Each case must fail at SS with the faults of its expect lines and no others. They alter a global-route database
# (TRUNK_ODB with TRUNK_PARASITICS=global_routing), and one of them needs its global route.
TRUNK_CASES = tests/cases/trunk_no_database.tcl tests/cases/trunk_bank_unclocked.tcl tests/cases/trunk_slow_tap.tcl \
	tests/cases/trunk_tight_limits.tcl tests/cases/trunk_unparsed_length.tcl

check-trunk-cases:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for case in $(TRUNK_CASES); do \
	  name=$$(basename $${case%.*}); log=$(CHECKS_DIR)/$$name.log; \
	  if $(call trunk_report,SS,$$case) > $$log 2>&1; then echo "$$name: passed, but must fail"; status=1; continue; fi; \
	  expected=$$(grep -c '^# expect CHECK FAIL' $$case); found=$$(grep -c '^CHECK FAIL' $$log); \
	  verdict="failed as expected"; \
	  [ $$expected -eq $$found ] || verdict="failed with $$found faults, not $$expected"; \
	  while read -r text; do \
	    grep -F -q -- "$$text" $$log || verdict="failed without '$$text'"; \
	  done < <(sed -n 's;^# expect ;;p' $$case); \
	  [ "$$verdict" = "failed as expected" ] || status=1; \
	  echo "$$name: $$verdict"; grep '^CHECK FAIL' $$log; \
	done; \
	exit $$status

# the top's DRC markers split between the banks' layouts and the top's own shapes, from the two full signoff runs
TOP_DRC ?= $(SIGNOFF_OUT)/vpf_top/drc/violations.txt
BANK_DRC ?= $(SIGNOFF_OUT)/vpf_bank/drc/violations.txt
TOP_DEF ?= $(call flow_results,vpf_top)/6_final.def
BANK_LEF ?= $(call flow_results,vpf_bank)/vpf_bank.lef
DRC_CASES = tests/cases/drc_attribution

check-drc-attribution:
	$(call check_run,$(PYTHON) $(FLOW_ROOT)/scripts/drc_attribution.py $(TOP_DRC) $(TOP_DEF) $(BANK_LEF) $(BANK_DRC),drc_attribution)

# a mirrored and a plain bank against known markers, then a truncated marker line that must fail
check-drc-attribution-cases:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/drc_attribution.py $(DRC_CASES)/top_markers.txt $(DRC_CASES)/top.def $(DRC_CASES)/bank.lef \
	  $(DRC_CASES)/bank_markers.txt > $(CHECKS_DIR)/drc_attribution_case.txt
	diff $(DRC_CASES)/expected.txt $(CHECKS_DIR)/drc_attribution_case.txt
	if $(PYTHON) scripts/drc_attribution.py $(DRC_CASES)/bad_markers.txt $(DRC_CASES)/top.def $(DRC_CASES)/bank.lef; then \
	  echo "bad_markers: passed, but must fail"; exit 1; fi

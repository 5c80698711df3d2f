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

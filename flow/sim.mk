SIM_WORK ?= build/sim
SIM_PLATFORM ?= /opt/orfs/flow/platforms/asap7
sim_results = build/$(1)/results/asap7/$(1)/base

.PHONY: four-state scan-shift scan-shift-cases sim-cells

# The kit's cell models time their flip-flops through delayed_* nets that only $setuphold drives, so the specify
# blocks go and the nets take their pins. The scan flip-flops declare their inverted inputs after the gates that
# drive them, which Icarus refuses, so those declarations go too and the gates declare the nets. Flip-flop and
# latch outputs get 10 ps, so that data launched at an edge never races the gated clocks of the same edge in a
# zero-delay simulation.
SIM_CELLS = $(SIM_WORK)/cells
sim-cells:
	mkdir -p $(SIM_CELLS)
	for f in $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	  n=$(SIM_CELLS)/$$(basename $$f .v); \
	  sed -e '/^\s*wire delayed_/d' -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
	      -e '/Additional timing wires/,/^endmodule/{/^\s*wire /d}' \
	      -e 's/^\(\s*buf\) (\(QN\?\),/\1 #(0.01) (\2,/' $$f > $$n.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$n.v > $$n.L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$n.v > $$n.SL.v; \
	done

# four-state simulation of the synthesized netlists
FOUR_STATE_TOP ?= $(call sim_results,vpf_top)/1_2_yosys.v
FOUR_STATE_BANK ?= $(call sim_results,vpf_bank)/1_2_yosys.v
FOUR_STATE_CASE ?=
four-state: sim-cells
	awk '/^module vpf_clock_gate_icg/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
	  $(FOUR_STATE_BANK) > $(SIM_WORK)/four_state_bank.v
	iverilog -g2012 -o $(SIM_WORK)/four_state.vvp -s vpf_four_state_tb $(SIM_CELLS)/*.v models/*.sv \
	  $(FOUR_STATE_TOP) $(SIM_WORK)/four_state_bank.v tb/vpf_four_state_tb.sv 2>&1 | { grep -v 'constant selects' || true; }
	vvp -n $(SIM_WORK)/four_state.vvp $(if $(FOUR_STATE_CASE),+case=$(FOUR_STATE_CASE)) | tee $(SIM_WORK)/four_state.log
	grep -q '^FOUR-STATE PASS' $(SIM_WORK)/four_state.log

# scan shift through every chain, on a netlist written from the level's database or given as SCAN_NETLIST
SCAN_LEVEL ?= vpf_bank
SCAN_ODB ?= $(call sim_results,$(SCAN_LEVEL))/3_place.odb
SCAN_BANK_ODB ?= $(call sim_results,vpf_bank)/3_place.odb
SCAN_NETLIST ?= $(SIM_WORK)/scan_$(SCAN_LEVEL).v
SCAN_BANK_NETLIST ?= $(SIM_WORK)/scan_vpf_bank.v
SCAN_LOG ?= build/$(SCAN_LEVEL)/logs/asap7/$(SCAN_LEVEL)/base/3_1_place_gp_skip_io.log
SCAN_BANK_LOG ?= build/vpf_bank/logs/asap7/vpf_bank/base/3_1_place_gp_skip_io.log
SCAN_CASE ?=
SCAN_PLUSARGS ?=
SCAN_CELLS = $(SIM_WORK)/scan_cells
scan_top = $(filter vpf_top,$(SCAN_LEVEL))
scan_banks = $(if $(scan_top),$(SCAN_BANK_NETLIST))
scan_stitched = sed -n 's/.*scan chain [0-9]*: scan_in\[\([0-9]*\)\], \([0-9]*\) flip-flops.*/\1 \2/p'

$(SIM_WORK)/scan_vpf_bank.v: $(SCAN_BANK_ODB)
	mkdir -p $(SIM_WORK)
	IN_ODB=$(SCAN_BANK_ODB) OUT_V=$@ openroad -no_init -exit tb/vpf_write_netlist.tcl

$(SIM_WORK)/scan_vpf_top.v: $(SCAN_ODB)
	mkdir -p $(SIM_WORK)
	IN_ODB=$(SCAN_ODB) OUT_V=$@ openroad -no_init -exit tb/vpf_write_netlist.tcl

scan-shift: $(SCAN_NETLIST) $(scan_banks)
	mkdir -p $(SCAN_CELLS)
	for f in $(addprefix $(SIM_PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v) tb/vpf_scan_cells.v; do \
	  n=$(SCAN_CELLS)/$$(basename $$f .v); \
	  sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*primitive/,/^\s*endprimitive/d' $$f > $$n.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$n.v > $$n.L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$n.v > $$n.SL.v; \
	done
	cp $(SCAN_NETLIST) $(SIM_WORK)/scan_dut.v
	$(if $(SCAN_CASE),python3 tb/vpf_scan_case.py $(SCAN_CASE) $(SIM_WORK)/scan_dut.v)
	# the chain lengths that the stitch reported, the banks' four repeated at each bank's ports on the top
	$(scan_stitched) $(SCAN_LOG) | tail -n $(if $(scan_top),16,4) > $(SIM_WORK)/scan_lengths.txt
	if [ -n "$(scan_top)" ]; then for b in 0 1 2 3 4 5 6 7; do $(scan_stitched) $(SCAN_BANK_LOG) | tail -n 4 | \
	  awk -v b=$$b '{print 4 * b + $$1, $$2}'; done >> $(SIM_WORK)/scan_lengths.txt; fi
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	  --top-module vpf_scan_shift_tb -DSCAN_DUT=$(SCAN_LEVEL) -DSCAN_CHAINS=$(if $(scan_top),48,4) \
	  $(if $(scan_top),-DSCAN_PCLK) --Mdir $(SIM_WORK)/scan_obj -o scan_shift \
	  $(SCAN_CELLS)/*.v models/*.sv $(SIM_WORK)/scan_dut.v $(scan_banks) tb/vpf_scan_shift_tb.sv \
	  > $(SIM_WORK)/scan_build.log 2>&1 || { tail -n 20 $(SIM_WORK)/scan_build.log; false; }
	top=$$(grep -cE '^\s*SDF[A-Za-z0-9]+_ASAP7' $(SIM_WORK)/scan_dut.v); \
	bank=$(if $(scan_top),$$(grep -cE '^\s*SDF[A-Za-z0-9]+_ASAP7' $(SCAN_BANK_NETLIST)),0); \
	echo $$((top + 8 * bank)) > $(SIM_WORK)/scan_flops.txt
	$(call scan_run,$(SCAN_PLUSARGS),scan_shift)
	grep -q '^SCAN-SHIFT PASS' $(SIM_WORK)/scan_shift.log

# The protocol cases break the stimulus timing that the constraints take from the tester, each with its own
# plusargs, and must fail with the breach that their expect lines name.
SCAN_PROTOCOL_CASES ?= $(sort $(wildcard tests/cases/scan_protocol_*.txt))
scan_run = $(SIM_WORK)/scan_obj/scan_shift +lengths=$(SIM_WORK)/scan_lengths.txt +flops=$$(cat $(SIM_WORK)/scan_flops.txt) \
	$(1) | tee $(SIM_WORK)/$(2).log

scan-shift-cases: scan-shift
	status=0; \
	for case in $(SCAN_PROTOCOL_CASES); do \
	  name=$$(basename $$case .txt); \
	  $(call scan_run,$$(grep '^+' $$case),$$name) > /dev/null; \
	  if grep -q '^SCAN-SHIFT PASS' $(SIM_WORK)/$$name.log; then echo "$$name: passed, but must fail"; status=1; continue; fi; \
	  verdict="failed as expected"; \
	  while read -r text; do \
	    grep -F -q "$$text" $(SIM_WORK)/$$name.log || { verdict="failed without a line with '$$text'"; status=1; }; \
	  done < <(sed -n 's/^expect //p' $$case); \
	  echo "$$name: $$verdict"; grep '^ERROR protocol' $(SIM_WORK)/$$name.log | head -n 3; \
	done; \
	exit $$status

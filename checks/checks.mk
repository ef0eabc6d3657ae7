# Project checks beyond sign-off

BUILD ?= build
PYTHON ?= python3
CHECKS := $(BUILD)/checks
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_SRAM_LIBS = $(CHECK_KIT)/lib/NLDM/fakeram_256x128.lib $(CHECK_KIT)/lib/NLDM/fakeregfile_128x64.lib \
  $(CHECK_KIT)/lib/NLDM/fakeregfile_64x64.lib
CHECK_ODB_PYTHON := openroad -python -no_splash -exit
CHECK_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: checks checks-fault check-xstate check-xstate-fault check-slvt check-slvt-fault check-scan check-scan-fault \
  check-flat-timing check-flat-timing-fault check-flat-timing-placed placed-views check-ir-instances check-ir-instances-fault
checks: check-xstate check-slvt check-scan check-flat-timing check-ir-instances check-floorplan-final check-netlist-latency check-ir-strap check-power-instances
checks-fault: check-xstate-fault check-slvt-fault check-scan-fault check-flat-timing-fault check-ir-instances-fault check-floorplan-top-fault check-netlist-latency-fault check-ir-strap-fault check-power-instances-fault

# four-state simulation of the top from reset
check-xstate:
	@$(PYTHON) checks/xstate.py --out $(CHECKS)/xstate

# The check must fail when an egress lane's valid flop loses its reset.
check-xstate-fault:
	@$(PYTHON) tests/cases/xstate/drop_valid_reset.py $(CHECKS)/xstate_fault/stq_egress_lane.sv
	@status=0; $(PYTHON) checks/xstate.py --out $(CHECKS)/xstate_fault \
	  --replace rtl/top/stq_egress_lane.sv=$(CHECKS)/xstate_fault/stq_egress_lane.sv > $(CHECKS)/xstate_fault/check.log || status=$$?; \
	tail -5 $(CHECKS)/xstate_fault/check.log; \
	if [ $$status -eq 0 ]; then echo "check_xstate: the unreset valid flop was NOT caught"; exit 1; \
	elif grep -q "desc0_valid has unknown bits" $(CHECKS)/xstate_fault/check.log; \
	then echo "check_xstate: the unreset valid flop was caught"; \
	else echo "check_xstate: the check failed, but not on the unreset valid flop"; exit 1; fi

# SLVT share of each level
SLVT_STAGE ?= final
SLVT_SLICE_DATABASE ?= $(BUILD)/stq_slice/$(SLVT_STAGE).odb
SLVT_TOP_DATABASE ?= $(BUILD)/stq_top/$(SLVT_STAGE).odb
check-slvt:
	@$(CHECK_ODB_PYTHON) checks/slvt.py --limit 0.32 stq_slice=$(SLVT_SLICE_DATABASE) stq_top=$(SLVT_TOP_DATABASE)

# The check must fail on a slice with 40% of its cells swapped to SLVT.
check-slvt-fault:
	@$(CHECK_ODB_PYTHON) tests/cases/slvt/swap_to_slvt.py $(SLVT_SLICE_DATABASE) $(CHECKS)/slvt_fault/stq_slice.odb 0.40
	@if $(CHECK_ODB_PYTHON) checks/slvt.py --limit 0.32 stq_slice=$(CHECKS)/slvt_fault/stq_slice.odb; \
	then echo "check_slvt: the SLVT-heavy slice was NOT caught"; exit 1; \
	else echo "check_slvt: the SLVT-heavy slice was caught"; fi

# flat timing of the top with every slice copy, one sta session for each mode and corner
FLAT_TOP_NETLIST ?= $(BUILD)/stq_top/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/stq_slice/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/stq_top/parasitics/{corner}.spef
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/stq_slice/parasitics/{corner}.spef
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func=constraints/stq_top_func.sdc scan=constraints/stq_top_scan.sdc
FLAT_TIMING = env LIBS_SS="$(LVT_SS_LIBS) $(SLVT_SS_LIBS) $(CHECK_SRAM_LIBS)" \
  LIBS_FF="$(LVT_FF_LIBS) $(SLVT_FF_LIBS) $(CHECK_SRAM_LIBS)" $(PYTHON) checks/flat_timing.py
check-flat-timing:
	@$(FLAT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --slice-spef $(FLAT_SLICE_SPEF) --clocks $(FLAT_CLOCKS) \
	  $(addprefix --mode ,$(FLAT_MODES)) --corner SS --corner FF --out $(CHECKS)/flat_timing

# Placed netlists with estimated parasitics, for a flat run before routing. They have
# no clock tree, so that run keeps its clocks ideal.
placed-views:
	@env KIT=$(CHECK_KIT) DATABASE=$(BUILD)/stq_slice/place.odb OUT_DIR=$(CHECKS)/placed_views/stq_slice \
	  LIBS="$(LVT_SS_LIBS) $(SLVT_SS_LIBS) $(CHECK_SRAM_LIBS)" $(CHECK_OPENROAD) checks/placed_views.tcl
	@env KIT=$(CHECK_KIT) DATABASE=$(BUILD)/stq_top/place.odb OUT_DIR=$(CHECKS)/placed_views/stq_top \
	  LIBS="$(LVT_SS_LIBS) $(SLVT_SS_LIBS) $(CHECK_SRAM_LIBS) $(BUILD)/stq_slice/stq_slice_ss.lib" \
	  $(CHECK_OPENROAD) checks/placed_views.tcl

check-flat-timing-placed: placed-views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing FLAT_CLOCKS=ideal \
	  FLAT_TOP_NETLIST=$(CHECKS)/placed_views/stq_top/final.v FLAT_SLICE_NETLIST=$(CHECKS)/placed_views/stq_slice/final.v \
	  FLAT_TOP_SPEF=$(CHECKS)/placed_views/stq_top/estimated.spef FLAT_SLICE_SPEF=$(CHECKS)/placed_views/stq_slice/estimated.spef

# The check must fail in the functional mode when the core clock runs at twice its rate.
check-flat-timing-fault:
	@$(PYTHON) tests/cases/flat_timing/half_period.py constraints/stq_top_func.sdc $(CHECKS)/flat_timing_fault/stq_top_func.sdc
	@status=0; $(FLAT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --slice-spef $(FLAT_SLICE_SPEF) --clocks $(FLAT_CLOCKS) \
	  --mode func=$(CHECKS)/flat_timing_fault/stq_top_func.sdc --corner SS --out $(CHECKS)/flat_timing_fault \
	  > $(CHECKS)/flat_timing_fault/check.log || status=$$?; \
	cat $(CHECKS)/flat_timing_fault/check.log; \
	if [ $$status -eq 0 ]; then echo "check_flat_timing: the halved core period was NOT caught"; exit 1; \
	elif grep -q "func SS: setup slack -" $(CHECKS)/flat_timing_fault/check.log; \
	then echo "check_flat_timing: the halved core period was caught"; \
	else echo "check_flat_timing: the check failed, but not on setup"; exit 1; fi

# scan shift through every chain of each level, both clocks at 10 ns
SCAN_SLICE_CHAINS ?= $(BUILD)/stq_slice/chains.json
SCAN_TOP_CHAINS ?= $(BUILD)/stq_top/chains.json
SCAN_SLICE_NETLIST ?= $(BUILD)/stq_slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/stq_top/final.v
SCAN_SHIFT = env LIBS="$(LVT_SS_LIBS) $(SLVT_SS_LIBS)" $(PYTHON) checks/scan_shift.py \
  --clock core_clk --clock ring_clk --period 10
check-scan:
	@$(SCAN_SHIFT) --level stq_slice --chains $(SCAN_SLICE_CHAINS) --netlist $(SCAN_SLICE_NETLIST) --out $(CHECKS)/scan/stq_slice
	@$(SCAN_SHIFT) --level stq_top --chains $(SCAN_TOP_CHAINS) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --out $(CHECKS)/scan/stq_top

# The check must fail on a slice chain file that leaves one flop out.
check-scan-fault:
	@$(PYTHON) tests/cases/scan/drop_flop.py $(SCAN_SLICE_CHAINS) $(CHECKS)/scan_fault/stq_slice.chains.json
	@status=0; $(SCAN_SHIFT) --level stq_slice --chains $(CHECKS)/scan_fault/stq_slice.chains.json \
	  --netlist $(SCAN_SLICE_NETLIST) --out $(CHECKS)/scan_fault > $(CHECKS)/scan_fault/check.log || status=$$?; \
	tail -3 $(CHECKS)/scan_fault/check.log; \
	if [ $$status -eq 0 ]; then echo "check_scan: the short chain file was NOT caught"; exit 1; \
	elif grep -q "did not shift its pattern" $(CHECKS)/scan_fault/check.log; \
	then echo "check_scan: the short chain file was caught"; \
	else echo "check_scan: the check failed, but not on the short chain"; exit 1; fi

# static IR drop per slice instance and for the top, at 1.25 times the workload's power
IR_STAGE ?= final
IR_TOP_DATABASE ?= $(BUILD)/stq_top/$(IR_STAGE).odb
IR_SLICE_DATABASE ?= $(BUILD)/stq_slice/$(IR_STAGE).odb
IR_BUMPS ?= $(BUILD)/stq_top/bumps.tsv
IR_TOP_POWER ?= $(BUILD)/signoff/stq_top/power/instances.tsv
IR_SLICE_POWER ?= $(BUILD)/signoff/stq_slice/power/instances.tsv
IR_SLICE_SOURCES ?= signoff/stq_slice.sources.toml
# feed square at each crossing, as wide as the slice's M6 supply pins
IR_SLICE_FEED_SIZE := 0.288
IR_INSTANCES = env KIT=$(CHECK_KIT) $(PYTHON) checks/ir_instances.py --top-database $(IR_TOP_DATABASE) \
  --slice-database $(IR_SLICE_DATABASE) --top-power $(IR_TOP_POWER) --slice-power $(IR_SLICE_POWER) \
  --scale 1.25 --supply 0.7 --limit-pct 3.0 --bump-size $(TOP_STRAP_WIDTH) --pad-width $(TOP_PAD_WIDTH) \
  --slice-sources $(IR_SLICE_SOURCES) --slice-feed-size $(IR_SLICE_FEED_SIZE) \
  --top-config signoff/stq_top.toml --slice-config signoff/stq_slice.toml
check-ir-instances:
	@$(IR_INSTANCES) --bumps $(IR_BUMPS) --out $(CHECKS)/ir_instances

.PHONY: ir-maps check-ir-strap check-ir-strap-fault

# maps of the last check-ir-instances run, with each region's worst drop against the limit
IR_RUN ?= ir_instances
IR_MAPS ?= $(CHECKS)/ir_maps
ir-maps:
	@$(PYTHON) checks/ir_map.py --results $(CHECKS)/ir_instances --out $(IR_MAPS) --run $(IR_RUN)

# The model must read a known strap's drop: inverters on an M1 rail pair fed at both ends.
IR_STRAP = env KIT=$(CHECK_KIT) $(PYTHON) tests/cases/ir/strap.py
check-ir-strap:
	@$(IR_STRAP) --feed both --out $(CHECKS)/ir_strap

# The strap test must fail when the rails are fed at their west end only.
check-ir-strap-fault:
	@status=0; $(IR_STRAP) --feed west --expect both --out $(CHECKS)/ir_strap_fault > $(CHECKS)/ir_strap_fault.log \
	  || status=$$?; cat $(CHECKS)/ir_strap_fault.log; \
	if [ $$status -eq 0 ]; then echo "check_ir_strap: the rails fed at one end were NOT caught"; exit 1; \
	elif grep -q "strap: VDD: .* differs" $(CHECKS)/ir_strap_fault.log; \
	then echo "check_ir_strap: the rails fed at one end were caught"; \
	else echo "check_ir_strap: the test failed, but not on the drop"; exit 1; fi

# The check must fail when VDD is fed from one bump only.
check-ir-instances-fault:
	@$(PYTHON) tests/cases/ir/one_bump.py $(IR_BUMPS) $(CHECKS)/ir_fault/bumps.tsv
	@status=0; $(IR_INSTANCES) --bumps $(CHECKS)/ir_fault/bumps.tsv --out $(CHECKS)/ir_fault > $(CHECKS)/ir_fault/check.log \
	  || status=$$?; \
	grep "ir_instances: [a-z_0-9]* *VDD " $(CHECKS)/ir_fault/check.log; tail -1 $(CHECKS)/ir_fault/check.log; \
	if [ $$status -eq 0 ]; then echo "check_ir_instances: the single VDD bump was NOT caught"; exit 1; \
	elif grep -q "top VDD: .* over" $(CHECKS)/ir_fault/check.log; \
	then echo "check_ir_instances: the single VDD bump was caught"; \
	else echo "check_ir_instances: the check failed, but not on the VDD drop"; exit 1; fi

# latency on the final netlists
include checks/latency.mk

# power per instance at the peak workload
include checks/power.mk

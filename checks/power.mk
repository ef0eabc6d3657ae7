# Power per instance at the peak workload

.PHONY: check-power-instances check-power-instances-fault

# gate simulation of the workload run on both final netlists, and power at the typical corner
POWER_TOP_NETLIST ?= $(BUILD)/stq_top/final.v
POWER_SLICE_NETLIST ?= $(BUILD)/stq_slice/final.v
POWER_TOP_SPEF ?= $(BUILD)/stq_top/final.spef
POWER_SLICE_SPEF ?= $(BUILD)/stq_slice/final.spef
POWER_RUN ?= power
POWER_OUT ?= $(CHECKS)/power_instances
POWER_INSTANCES = env LIBS="$(LVT_TT_LIBS) $(SLVT_TT_LIBS) $(CHECK_SRAM_LIBS)" $(PYTHON) checks/power_instances.py \
  --top-netlist $(POWER_TOP_NETLIST) --slice-netlist $(POWER_SLICE_NETLIST) --top-spef $(POWER_TOP_SPEF) \
  --slice-spef $(POWER_SLICE_SPEF) --sdc constraints/stq_top_func.sdc --test workload --seed 1 --period 1.111 \
  --sram fakeregfile_128x64=1.8 --sram fakeram_256x128=2.5 --sram fakeregfile_64x64=1.2 --scale 1.0 --scale 1.25 \
  --run $(POWER_RUN)
check-power-instances:
	@$(POWER_INSTANCES) --out $(POWER_OUT)

# The check must fail when the activity table has lost one slice's toggles.
POWER_FAULT_OUT ?= $(CHECKS)/power_fault
check-power-instances-fault:
	@test -f $(POWER_OUT)/activity.tsv || { echo "check_power_instances: run check-power-instances first"; exit 1; }
	@mkdir -p $(POWER_FAULT_OUT)
	@$(PYTHON) tests/cases/power/drop_slice.py $(POWER_OUT)/activity.tsv $(POWER_FAULT_OUT)/activity.tsv u_slice2
	@status=0; $(POWER_INSTANCES) --activity $(POWER_FAULT_OUT)/activity.tsv --out $(POWER_FAULT_OUT) \
	  > $(POWER_FAULT_OUT)/check.log || status=$$?; \
	tail -4 $(POWER_FAULT_OUT)/check.log; \
	if [ $$status -eq 0 ]; then echo "check_power_instances: the activity without u_slice2 was NOT caught"; exit 1; \
	elif grep -q "u_slice2: only .* have activity" $(POWER_FAULT_OUT)/check.log; \
	then echo "check_power_instances: the activity without u_slice2 was caught"; \
	else echo "check_power_instances: the check failed, but not on u_slice2's activity"; exit 1; fi

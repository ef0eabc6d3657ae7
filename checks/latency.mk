# Latency run on the final netlists

LATENCY_TOP_NETLIST ?= $(BUILD)/stq_top/final.v
LATENCY_SLICE_NETLIST ?= $(BUILD)/stq_slice/final.v
LATENCY_OUT ?= $(CHECKS)/netlist_latency
LATENCY_FAULT_OUT ?= $(CHECKS)/netlist_latency_fault
NETLIST_LATENCY = env LIBS="$(LVT_SS_LIBS) $(SLVT_SS_LIBS)" $(PYTHON) checks/netlist_latency.py

.PHONY: check-netlist-latency check-netlist-latency-fault

# bench latency test on the top's netlist with the slice's netlist in all four places
check-netlist-latency:
	@$(NETLIST_LATENCY) --top-netlist $(LATENCY_TOP_NETLIST) --slice-netlist $(LATENCY_SLICE_NETLIST) --out $(LATENCY_OUT)

# The check must fail when one flop of the slice's descriptor output has its D pin tied low.
check-netlist-latency-fault:
	@$(PYTHON) tests/cases/latency/tie_descriptor_bit.py $(LATENCY_SLICE_NETLIST) $(LATENCY_FAULT_OUT)/stq_slice.v 'desc_data[5]_reg'
	@$(NETLIST_LATENCY) --top-netlist $(LATENCY_TOP_NETLIST) --slice-netlist $(LATENCY_FAULT_OUT)/stq_slice.v \
	  --out $(LATENCY_FAULT_OUT) 2>&1 | tee $(LATENCY_FAULT_OUT)/check.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "check_netlist_latency: the tied descriptor flop was NOT caught"; exit 1; \
	elif grep -q "the bench reports .* failure lines" $(LATENCY_FAULT_OUT)/check.log; \
	then echo "check_netlist_latency: the tied descriptor flop was caught"; \
	else echo "check_netlist_latency: the check failed, but not on the bench's verdict"; exit 1; fi

# Protocol models

MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16
# A run that must pass searches on two threads. A run that expects a counterexample
# searches on one, since a parallel search can meet another of the plan's faults first
# (plan_as_written found the release queue overflow before the failed agreement).
RUMUR := rumur
model_threads = $(if $(filter pass,$($(1).expect)),2,1)

# runs: source model, constants to set, and the expected result
# (pass, or the property or assertion the counterexample must break)
MODEL_RUNS := messages slice_enable pipeline plan_as_written no_credit no_lost_forward \
  no_cancel no_f1 no_f2 cancel_input

messages.source := formal/stq_messages.m
messages.set :=
messages.expect := pass

slice_enable.source := formal/stq_messages.m
slice_enable.set := SLICE_CONTROL=1
slice_enable.expect := invariant "parked entry reachable" failed

pipeline.source := formal/stq_pipeline.m
pipeline.set :=
pipeline.expect := pass

plan_as_written.source := formal/stq_pipeline.m
plan_as_written.set := REINJECT_CREDIT=0 FORWARD_WRITE=0
plan_as_written.expect := invariant "agreement with the message model" failed

no_credit.source := formal/stq_pipeline.m
no_credit.set := REINJECT_CREDIT=0
no_credit.expect := release queue overflow

no_lost_forward.source := formal/stq_pipeline.m
no_lost_forward.set := FORWARD_WRITE=0
no_lost_forward.expect := invariant "agreement with the message model" failed

no_cancel.source := formal/stq_pipeline.m
no_cancel.set := FAULT=1
no_cancel.expect := invariant "agreement with the message model" failed

no_f1.source := formal/stq_pipeline.m
no_f1.set := FAULT=2
no_f1.expect := invariant "agreement with the message model" failed

no_f2.source := formal/stq_pipeline.m
no_f2.set := FAULT=3
no_f2.expect := invariant "agreement with the message model" failed

cancel_input.source := formal/stq_pipeline.m
cancel_input.set := FAULT=4
cancel_input.expect := invariant "agreement with the message model" failed

.PHONY: model model-always
.NOTPARALLEL: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).result)
	@echo "model: summary"
	@cat $^
	@! grep -q '^FAIL' $^

# Each run leaves PASS or FAIL in its result file, so that every run is
# reported before the target fails.
model-always:

$(MODEL_DIR)/%.result: model-always
	@mkdir -p $(MODEL_DIR)
	@echo "model: $* building"
	@rm -f $@ $(MODEL_DIR)/$*.m $(MODEL_DIR)/$*.log $(MODEL_DIR)/$*.trace
	@cp $($*.source) $(MODEL_DIR)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$*.m \
	    || { echo "FAIL $*: constant $$name not found" > $@; exit 0; }; \
	done
	@test -f $@ || $(RUMUR) --threads $(call model_threads,$*) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m \
	  || echo "FAIL $*: rumur failed" > $@
	@test -f $@ || $(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread \
	  || echo "FAIL $*: compile failed" > $@
	@echo "model: $* running (limit $(MODEL_TIMEOUT) s)"
	@test -f $@ || { \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$*.log | tail -1); \
	  sed -n '/error trace for/,/End of the error trace/p' $(MODEL_DIR)/$*.log \
	    | grep -E 'failed|fired' > $(MODEL_DIR)/$*.trace; \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $*: ran past $(MODEL_TIMEOUT) s" > $@; \
	  elif [ '$($*.expect)' = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	      echo "PASS $*: no error, $$states, $$seconds s" > $@; \
	    else \
	      echo "FAIL $*: $$(grep -m1 -E 'failed' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//'), $$states, $$seconds s" > $@; \
	    fi; \
	  elif [ $$status -eq 1 ] && grep -qF '$($*.expect)' $(MODEL_DIR)/$*.trace; then \
	    echo "PASS $*: counterexample as expected ($$(grep -c fired $(MODEL_DIR)/$*.trace) steps), $$states, $$seconds s" > $@; \
	  else \
	    echo "FAIL $*: expected '$($*.expect)', status $$status, $$states, $$seconds s" > $@; \
	  fi; }
	@cat $@

# Mollendo-STQ build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: slice-place top-place

# flow stages
include flow/flow.mk

# protocol models, outside CI
include formal/Makefile.mk

# project checks beyond sign-off
include checks/checks.mk

# floorplan and scan targets of the placed design
CHECK_FLOORPLAN = openroad -python -no_splash -exit flow/check_floorplan.py
.PHONY: check-floorplan check-floorplan-fault
check-floorplan: slice-place
	@env LEVEL=stq_slice DATABASE=build/stq_slice/place.odb PIN_ORDER=flow/stq_slice.pins MAX_LAYER=M6 HALO=2.0 \
	  UTILIZATION=0.53 CHAIN_FILE=build/stq_slice/chains.json $(CHECK_FLOORPLAN)

# The check must fail on a slice whose eastern pool SRAM faces away from the pool channel.
check-floorplan-fault: slice-place
	@env DATABASE=build/stq_slice/place.odb BAD_DATABASE=build/stq_slice/flipped_pool.odb \
	  openroad -python -no_splash -exit tests/cases/floorplan/flip_pool.py
	@if env LEVEL=stq_slice DATABASE=build/stq_slice/flipped_pool.odb PIN_ORDER=flow/stq_slice.pins MAX_LAYER=M6 \
	  HALO=2.0 UTILIZATION=0.53 $(CHECK_FLOORPLAN) | grep "pool_orientation: FAIL"; then \
	  echo "check_floorplan: the flipped pool SRAM was caught"; \
	else echo "check_floorplan: the flipped pool SRAM was NOT caught"; exit 1; fi

# Floorplan, pin and scan targets of each level's final database. These targets build
# nothing, since a final database takes hours, and the check fails on a missing one.
FLOORPLAN_SLICE = LEVEL=stq_slice PIN_ORDER=flow/stq_slice.pins MAX_LAYER=M6 HALO=2.0 UTILIZATION=0.53 DIE_AREA=13500 STAGE=final
FLOORPLAN_TOP = LEVEL=stq_top PIN_ORDER=flow/stq_top.pins MAX_LAYER=M7 HALO=3.0 CHANNEL=12.0 DIE_AREA=78000 STAGE=final
FLOORPLAN_FAULTS ?= $(BUILD)/floorplan_faults
.PHONY: check-floorplan-final check-floorplan-top-fault pin-table pin-table-fault
check-floorplan-final:
	@status=0; \
	env $(FLOORPLAN_SLICE) DATABASE=$(BUILD)/stq_slice/final.odb CHAIN_FILE=$(BUILD)/stq_slice/chains.json \
	  $(CHECK_FLOORPLAN) || status=1; \
	env $(FLOORPLAN_TOP) DATABASE=$(BUILD)/stq_top/final.odb CHAIN_FILE=$(BUILD)/stq_top/chains.json \
	  $(CHECK_FLOORPLAN) || status=1; \
	exit $$status

# The top's check must fail on a copy with u_slice1 and u_slice2 swapped, a row and a cell
# in a channel, the die grown and a channel widened, a skid FIFO SRAM turned west, the
# completion buffer SRAM turned and moved into the slice column, a ring chain flop clocked
# from core_clk, a net on M8, a chain ending on a synchronizer and two chains joined.
FLOORPLAN_TOP_FAULTS := die_area slice_order channels channel_rows channel_cells channel_blockages \
  fifo_orientation fifo_beside buffer_orientation sram_strip buffer_south routing_layers \
  chain_trace chain_length chain_domains chain_ends
check-floorplan-top-fault:
	@mkdir -p $(FLOORPLAN_FAULTS)
	@env DATABASE=$(BUILD)/stq_top/final.odb CHAIN_FILE=$(BUILD)/stq_top/chains.json \
	  BAD_DATABASE=$(FLOORPLAN_FAULTS)/stq_top.odb openroad -python -no_splash -exit tests/cases/floorplan/break_top.py
	@status=0; env $(FLOORPLAN_TOP) DATABASE=$(FLOORPLAN_FAULTS)/stq_top.odb CHAIN_FILE=$(BUILD)/stq_top/chains.json \
	  $(CHECK_FLOORPLAN) > $(FLOORPLAN_FAULTS)/stq_top.log || status=$$?; \
	grep "check_floorplan" $(FLOORPLAN_FAULTS)/stq_top.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan: the bad top was NOT caught"; exit 1; fi; \
	for name in $(FLOORPLAN_TOP_FAULTS); do \
	  if ! grep -q "stq_top: $$name: FAIL" $(FLOORPLAN_FAULTS)/stq_top.log; then \
	    echo "check_floorplan: the bad top's $$name was NOT caught"; exit 1; fi; \
	done; \
	echo "check_floorplan: the bad top was caught on $(FLOORPLAN_TOP_FAULTS)"

# Pin order tables from each level's final DEF, checked against the pin order files. Name
# the runs that wrote the DEFs, as in make pin-table SLICE_RUN=route-3 TOP_RUN=patch-top-1.
PIN_TABLE ?= doc/pins.rst
PIN_TABLE_ENV = BUILD=$(BUILD) FIFO_LEF=$(KIT)/lef/fakeregfile_64x64.lef SLICE_RUN=$(SLICE_RUN) TOP_RUN=$(TOP_RUN)
pin-table:
	@env $(PIN_TABLE_ENV) $(PYTHON) flow/pin_table.py $(PIN_TABLE)

# The pin table must fail on a top pin order with lanes 1 and 2 swapped, and on a slice
# abstract with one pin moved off its final DEF place. No table is written on a failure,
# so the runs are not named.
pin-table-fault: SLICE_RUN = unnamed
pin-table-fault: TOP_RUN = unnamed
pin-table-fault:
	@mkdir -p $(FLOORPLAN_FAULTS)
	@$(PYTHON) tests/cases/floorplan/swap_lanes.py flow/stq_top.pins $(FLOORPLAN_FAULTS)/stq_top.pins
	@status=0; env $(PIN_TABLE_ENV) TOP_PIN_ORDER=$(FLOORPLAN_FAULTS)/stq_top.pins $(PYTHON) flow/pin_table.py \
	  $(FLOORPLAN_FAULTS)/pins.rst > $(FLOORPLAN_FAULTS)/pin_table.log || status=$$?; \
	cat $(FLOORPLAN_FAULTS)/pin_table.log; \
	if [ $$status -ne 0 ] && grep -q "stq_top: east edge: pin .* is desc1_valid in the DEF and desc2_valid" \
	  $(FLOORPLAN_FAULTS)/pin_table.log; then echo "pin_table: the swapped lanes were caught"; \
	else echo "pin_table: the swapped lanes were NOT caught"; exit 1; fi
	@$(PYTHON) tests/cases/floorplan/move_abstract_pin.py $(BUILD) $(FLOORPLAN_FAULTS)/abstract
	@status=0; env $(PIN_TABLE_ENV) BUILD=$(FLOORPLAN_FAULTS)/abstract $(PYTHON) flow/pin_table.py \
	  $(FLOORPLAN_FAULTS)/pins.rst > $(FLOORPLAN_FAULTS)/pin_table_abstract.log || status=$$?; \
	cat $(FLOORPLAN_FAULTS)/pin_table_abstract.log; \
	if [ $$status -ne 0 ] && grep -q "stq_slice: 1 pins of .* differ from the final DEF, first db_ready" \
	  $(FLOORPLAN_FAULTS)/pin_table_abstract.log; then echo "pin_table: the moved abstract pin was caught"; \
	else echo "pin_table: the moved abstract pin was NOT caught"; exit 1; fi

# continuous integration: sources, bench and mutants at both levels, the slice's flow
# through global placement with its floorplan check, and the early sign-off runs
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci ci-slice-function ci-top-function ci-flow ci-model
ci: ci-model ci-slice-function ci-top-function ci-flow

ci-model:
	@echo "ci: reference model tests"
	@cd model && /usr/bin/python3 -m pytest -q

ci-slice-function:
	@signoff run signoff/stq_slice.toml --only $(SIGNOFF_CI_CHECKS) --out build/ci/slice_function -j 3

ci-top-function:
	@signoff run signoff/stq_top.toml --only $(SIGNOFF_CI_CHECKS) --out build/ci/top_function -j 3

# The top's early run takes a netlist synthesized with the slices as black boxes, so
# that CI need not route the slice for its views; paths into and out of the slices are
# then left to the whole run.
ci-flow:
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-fault
	@signoff run signoff/stq_slice.toml --early build/stq_slice/place.odb --out build/ci/slice_early -j 4
	@mkdir -p build/ci/stq_top/logs build/ci/stq_top/reports
	@echo "== stq_top: synthesis for the early run"
	@$(call synth_env,stq_top) BUILD_DIR=build/ci/stq_top yosys -q -l build/ci/stq_top/logs/synth.log -c flow/synth.tcl
	@signoff run signoff/stq_top.toml --early build/ci/stq_top/synth.v --out build/ci/top_early -j 4

# every level from a clean checkout to GDS and its hand-off views, then the sign-off
# command at both levels, with the figures recorded, and the project's checks. The
# slice's sign-off run starts once the slice's views are built and runs beside the top's
# flow, and the checks run side by side. A failed run does not stop the others, and the
# target fails at the end if any did.
SIGNOFF_SLICE_JOBS := 3
SIGNOFF_TOP_JOBS := 12
CHECK_JOBS := 4
SIGNOFF_STATUS = $(BUILD)/signoff-status
.PHONY: signoff signoff-slice
signoff-slice: slice-final slice-abstract
	@mkdir -p $(SIGNOFF_STATUS)
	@status=0; signoff run signoff/stq_slice.toml --record -j $(SIGNOFF_SLICE_JOBS) || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/stq_slice
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j2 signoff-slice views sources
	@status=0; signoff run signoff/stq_top.toml --record -j $(SIGNOFF_TOP_JOBS) || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/stq_top
	@status=0; $(MAKE) --no-print-directory -k -j$(CHECK_JOBS) checks pictures || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/checks
	@failed=0; for name in stq_slice stq_top checks; do \
	  echo "signoff: $$name exit status $$(cat $(SIGNOFF_STATUS)/$$name)"; \
	  test "$$(cat $(SIGNOFF_STATUS)/$$name)" = 0 || failed=1; \
	done; exit $$failed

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

# hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level
.PHONY: views signoff
views: slice-abstract top-final

# every level from a clean checkout to GDS, then the sign-off command and the project's checks
signoff: views sources
	signoff run signoff/stq_slice.toml
	signoff run signoff/stq_top.toml
	$(MAKE) --no-print-directory checks

# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_STAMPS = $(VIEWS_DIR)/stamps
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_OPENROAD ?= $(OPENROAD)
VIEWS_STA ?= sta -no_init -no_splash -exit
VIEWS_LEVELS := stq_slice stq_top
VIEWS_MODES := func scan
VIEWS_CORNERS := ss tt ff

# The views read the final database of each level and the slice's abstract, which
# these targets bring up to date first
VIEWS_PREREQUISITES ?= slice-abstract top-final

# Files of a level's views
view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef $(VIEWS_CORNERS:%=_%.lib) .v _pg.v .spef) \
  $(call view_sdc,$(1))
view_sdc = $(addprefix $(VIEWS_DIR)/$(1)/$(1)_,$(VIEWS_MODES:=.sdc) common.sdc)
VIEWS_FILES = $(foreach level,$(VIEWS_LEVELS),$(call view_files,$(level)))

# A view copied from the build: target $(1), source $(2), stamp $(3)
define view_copy
$(VIEWS_STAMPS)/$(3).stamp: FORCE | $(VIEWS_PREREQUISITES)
	@$(STAMP) $$@ $(2)
$(1): $(VIEWS_STAMPS)/$(3).stamp
	@mkdir -p $$(@D)
	@cp $(2) $$@
	@echo "views: copied $(2) to $$@"
endef

# Views of every level: GDS, netlists, parasitics and constraints. The abstract comes
# from the same session as the parasitics where $(2) is set.
define view_rules
$(call view_copy,$(VIEWS_DIR)/$(1)/$(1).gds,$(BUILD)/$(1)/final.gds,$(1)_gds)
$(call view_copy,$(VIEWS_DIR)/$(1)/$(1).v,$(BUILD)/$(1)/final.v,$(1)_netlist)

$(VIEWS_STAMPS)/$(1)_physical.stamp: FORCE | $(VIEWS_PREREQUISITES)
	@$(STAMP) $$@ $(BUILD)/$(1)/final.odb flow/views_physical.tcl flow/cuts.tcl -- $(2)
$(addprefix $(VIEWS_DIR)/$(1)/$(1),_pg.v .spef $(if $(2),.lef)) &: $(VIEWS_STAMPS)/$(1)_physical.stamp
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_LOGS)
	@echo "== $(1): netlist with supply pins, parasitics$(if $(2), and abstract)"
	@env $$($(1)_SETTINGS) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_ABSTRACT=$(2) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/$(1)_physical.log flow/views_physical.tcl

$(VIEWS_STAMPS)/$(1)_sdc.stamp: FORCE
	@$(STAMP) $$@ signoff/$(1).toml $(wildcard constraints/$(1)_*.sdc) flow/views_sdc.py
$(call view_sdc,$(1)) &: $(VIEWS_STAMPS)/$(1)_sdc.stamp
	@$(PYTHON) flow/views_sdc.py signoff/$(1).toml $(VIEWS_DIR)/$(1)
endef

$(eval $(call view_rules,stq_slice,))
$(eval $(call view_rules,stq_top,abstract))

# The slice's abstract and timing views are those that the top was built with
$(eval $(call view_copy,$(VIEWS_DIR)/stq_slice/stq_slice.lef,$(BUILD)/stq_slice/stq_slice.lef,stq_slice_lef))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call view_copy,$(VIEWS_DIR)/stq_slice/stq_slice_$(corner).lib,$(BUILD)/stq_slice/stq_slice_$(corner).lib,stq_slice_$(corner)_lib)))

# Timing views of the top, one corner to a session as for the slice's abstract, on the
# parasitics of its views and the slice's timing views
$(VIEWS_STAMPS)/stq_top_liberty.stamp: FORCE | $(VIEWS_PREREQUISITES) $(VIEWS_DIR)/stq_top/stq_top.spef
	@$(STAMP) $@ $(BUILD)/stq_top/final.odb $(VIEWS_DIR)/stq_top/stq_top.spef $(stq_top_VIEWS) flow/views.tcl \
	  $(stq_top_SDC_FILES) -- $(stq_top_SETTINGS)
$(VIEWS_DIR)/stq_top/stq_top_%.lib: $(VIEWS_STAMPS)/stq_top_liberty.stamp
	@mkdir -p $(VIEWS_LOGS)
	@echo "== stq_top: timing view at $*"
	@env $(stq_top_SETTINGS) VIEW_DIR=$(@D) CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/stq_top_$*.log flow/views.tcl

# Read back the timing views with OpenSTA and the abstract with OpenROAD
define view_read
	@set -o pipefail; env LEVEL=$(1) VIEW_LIBERTY="$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.lib)" \
	  $(VIEWS_STA) flow/views_liberty.tcl 2>&1 | tee $(VIEWS_LOGS)/$(1)_read_liberty.log
	@env LEVEL=$(1) TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS_DIR)/$(1)/$(1).lef \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/$(1)_read_lef.log flow/views_lef.tcl > /dev/null
	@grep "^views:" $(VIEWS_LOGS)/$(1)_read_lef.log
	@echo "views: $(1): $$(cat $(VIEWS_LOGS)/$(1)_read_liberty.log $(VIEWS_LOGS)/$(1)_read_lef.log | grep -c WARNING) warnings on read-back"

endef

.PHONY: views views-check views-fault
views: views-check
views-check: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_LOGS)
	@$(PYTHON) flow/views_check.py $(VIEWS_FILES)
	$(foreach level,$(VIEWS_LEVELS),$(call view_read,$(level)))

# The checks must fail on an empty view, a missing view, a Liberty view cut short and
# an abstract cut short
VIEWS_FAULT = $(VIEWS_DIR)/fault
views-fault: $(VIEWS_DIR)/stq_slice/stq_slice.gds $(VIEWS_DIR)/stq_slice/stq_slice_ss.lib $(VIEWS_DIR)/stq_slice/stq_slice.lef
	@mkdir -p $(VIEWS_FAULT)
	@: > $(VIEWS_FAULT)/stq_slice.v
	@rm -f $(VIEWS_FAULT)/stq_slice.spef
	@if $(PYTHON) flow/views_check.py $(VIEWS_DIR)/stq_slice/stq_slice.gds $(VIEWS_FAULT)/stq_slice.v \
	  $(VIEWS_FAULT)/stq_slice.spef > $(VIEWS_FAULT)/check.log 2>&1; \
	then echo "views: the empty and the missing view were NOT caught"; exit 1; \
	elif grep -q "EMPTY.*stq_slice.v" $(VIEWS_FAULT)/check.log && grep -q "MISSING.*stq_slice.spef" $(VIEWS_FAULT)/check.log; \
	then cat $(VIEWS_FAULT)/check.log; echo "views: the empty and the missing view were caught"; \
	else cat $(VIEWS_FAULT)/check.log; echo "views: the check failed, but not on the empty and the missing view"; exit 1; fi
	@head -c 100000 $(VIEWS_DIR)/stq_slice/stq_slice_ss.lib > $(VIEWS_FAULT)/stq_slice_ss.lib
	@if env LEVEL=stq_slice VIEW_LIBERTY=$(VIEWS_FAULT)/stq_slice_ss.lib $(VIEWS_STA) flow/views_liberty.tcl \
	  > $(VIEWS_FAULT)/read_liberty.log 2>&1; \
	then echo "views: the short Liberty view was NOT caught"; exit 1; \
	elif grep -q "fault/stq_slice_ss.lib.*syntax error" $(VIEWS_FAULT)/read_liberty.log; \
	then cat $(VIEWS_FAULT)/read_liberty.log; echo "views: the short Liberty view was caught"; \
	else cat $(VIEWS_FAULT)/read_liberty.log; echo "views: the read-back failed, but not on the short Liberty view"; exit 1; fi
	@head -n 2000 $(VIEWS_DIR)/stq_slice/stq_slice.lef > $(VIEWS_FAULT)/stq_slice.lef
	@if env LEVEL=stq_slice TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS_FAULT)/stq_slice.lef \
	  $(VIEWS_OPENROAD) -log $(VIEWS_FAULT)/read_lef.log flow/views_lef.tcl > /dev/null 2>&1; \
	then echo "views: the short abstract was NOT caught"; exit 1; \
	elif grep -q "ERROR ODB-0292.*fault/stq_slice.lef" $(VIEWS_FAULT)/read_lef.log; \
	then grep "ERROR" $(VIEWS_FAULT)/read_lef.log; echo "views: the short abstract was caught"; \
	else cat $(VIEWS_FAULT)/read_lef.log; echo "views: the read-back failed, but not on the short abstract"; exit 1; fi

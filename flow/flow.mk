# Implementation flow

BUILD ?= build
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT)/lib/NLDM
PYTHON ?= python3
STAMP := $(PYTHON) flow/stamp.py

# Pin the thread count, so that every run repeats exactly. The detailed router takes
# twelve, since it is most of a level's run time and runs alone.
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
ROUTE_THREADS := 12
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
ODB_PYTHON := openroad -python -no_splash -exit
export YOSYS_MAX_THREADS := 8

# kit views
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LIB_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
lib_files = $(foreach group,$(LIB_GROUPS),$(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(1)_$(2)_nldm,$(group)))
LVT_SS_LIBS := $(call lib_files,LVT,SS)
LVT_FF_LIBS := $(call lib_files,LVT,FF)
SLVT_SS_LIBS := $(call lib_files,SLVT,SS)
SLVT_FF_LIBS := $(call lib_files,SLVT,FF)
LVT_TT_LIBS := $(call lib_files,LVT,TT)
SLVT_TT_LIBS := $(call lib_files,SLVT,TT)
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# The kit's SRAMs have no layout, so they stay black boxes in the GDS
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Cells kept out of synthesis and repair: flops without a scan twin, negative-edge and
# asynchronous flops, latches, scan flops and clock gates (placed by script or RTL only),
# and the kit's fractional-drive cells, whose pins are hard to reach.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* \
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*

# RTL
PACKAGE := rtl/stq_pkg.sv
COMMON_RTL = $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)) $(wildcard rtl/ring/*.sv)
SLICE_RTL = $(PACKAGE) $(COMMON_RTL) $(wildcard rtl/slice/*.sv)
TOP_RTL = $(SLICE_RTL) $(wildcard rtl/top/*.sv)

# slice settings
stq_slice_RTL = $(SLICE_RTL)
stq_slice_BLACKBOXES :=
stq_slice_MACRO_LEFS := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_128x64.lef
stq_slice_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
stq_slice_SYNTH_LIBS = $(stq_slice_MACRO_LIBS)
stq_slice_SDC := constraints/stq_slice_func.sdc
stq_slice_SDC_FILES := constraints/stq_slice_func.sdc constraints/stq_slice_common.sdc
stq_slice_FLOORPLAN := ASPECT=1.6 UTILIZATION=0.53 CORE_MARGIN=1.7 MIN_CORE_HEIGHT=84.0 REPAIR_GROWTH=0.16 HALO=2.0
stq_slice_MACROS := COUNTER_COLUMN=0.38 POOL_COLUMN=0.59 POOL_CHANNEL=9.0
stq_slice_ROUTING := MIN_LAYER=M2 MAX_LAYER=M6
PAD_MASTERS := AO221x*_ASAP7_75t_* AO222x*_ASAP7_75t_* AO32x*_ASAP7_75t_* OA222x*_ASAP7_75t_* \
  OA211x*_ASAP7_75t_* OA33x*_ASAP7_75t_* AND5x*_ASAP7_75t_* AOI22x*_ASAP7_75t_* ICGx*_ASAP7_75t_*
stq_slice_PLACE := PLACE_DENSITY=0.60 SLVT_LIMIT=0.32 MACRO_GATE_CELL=ICGx4_ASAP7_75t_L PAD_MASTERS="$(PAD_MASTERS)" PAD_SITES=1
stq_slice_SCAN := SCAN_CHAINS="core_clk:0-7 ring_clk:8" SCAN_LIMIT=600
stq_slice_CLOCK := CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  CTS_BLOCKS= CTS_BLOCK_PINS= CTS_BLOCK_INSERTION= CTS_LEAF_PERCENTILE=0.98 CTS_LEAF_BUFFER=BUFx2_ASAP7_75t_L CTS_LEAF_STEP=15 \
  CTS_LEAF_ROUNDS=8 CTS_LEAF_REACH=15 HOLD_MARGIN=8 ECO_HOLD_MARGIN=8 ROUTED_HOLD_FLOOR=6 HOLD_BUFFER=BUFx2_ASAP7_75t_L GR_HOLD_ROUNDS=5
stq_slice_ROUTE := LAYER_ADJUSTMENTS="M2 0.6 M3 0.45 M4 0.3 M5 0.2 M6 0.2" GR_SLEW_MARGIN=10 GR_PORT_HOLD_MARGIN=8 TOUCHUP_SLEW_MARGIN=5
stq_slice_PLAN :=
stq_slice_GRID :=
stq_slice_LAST := touchup
stq_slice_BLOCK_GDS :=
stq_slice_VIEWS :=
stq_slice_VIEW_SS :=
stq_slice_VIEW_FF :=
stq_slice_VIEW_TT :=

# top settings
stq_top_RTL = $(TOP_RTL)
stq_top_BLACKBOXES := stq_slice
stq_top_MACRO_LEFS = $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeregfile_128x64.lef $(BUILD)/stq_slice/stq_slice.lef
stq_top_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
stq_top_SYNTH_LIBS := $(sort $(stq_top_MACRO_LIBS) $(stq_slice_MACRO_LIBS))
stq_top_SDC := constraints/stq_top_func.sdc
stq_top_SDC_FILES := constraints/stq_top_func.sdc constraints/stq_top_common.sdc
# The east strip carries every north-south route of the east side's logic and pins: at
# 11 um wide it left the global route's repaired nets no room (clean-5)
stq_top_FLOORPLAN := CHANNEL=6.0 CORE_MARGIN=1.7 STRIP_UTILIZATION=0.30 WEST_SHARE=0.40 MIN_STRIP_LOGIC=8.0 REPAIR_GROWTH=0.10 HALO=3.0
stq_top_MACROS :=
stq_top_ROUTING := MIN_LAYER=M2 MAX_LAYER=M7
stq_top_PLACE := PLACE_DENSITY=0.60 SLVT_LIMIT=0.32 MACRO_GATE_CELL=ICGx4_ASAP7_75t_L PAD_MASTERS="$(PAD_MASTERS)" PAD_SITES=1
stq_top_SCAN := SCAN_CHAINS="core_clk:36-42 ring_clk:43" SCAN_BLOCKS=stq_slice SCAN_LIMIT=600
stq_top_CLOCK = CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  CTS_BLOCKS=stq_slice CTS_BLOCK_PINS="core_clk ring_clk" CTS_BLOCK_INSERTION=$(BUILD)/stq_slice/insertion.txt \
  CTS_LEAF_PERCENTILE=0.98 CTS_LEAF_BUFFER=BUFx2_ASAP7_75t_L CTS_LEAF_STEP=15 \
  CTS_LEAF_CLOCKS=core_clk CTS_LEAF_ROUNDS=12 CTS_LEAF_GROUP=latest CTS_LEAF_REACH=15 CTS_LEAF_SPAN=60 \
  CTS_MAX_WIRE=100 HOLD_MARGIN=8 HOLD_SETUP_MARGIN=30 ECO_HOLD_MARGIN=8 ROUTED_HOLD_FLOOR=6 HOLD_BUFFER=BUFx2_ASAP7_75t_L GR_HOLD_ROUNDS=5 ECO_SKEW_LIMIT=40 PORT_SKEW_LIMIT=48 ECO_SLEW_MARGIN=5
# The wire bound stays above the 155 um between the plan's mouth buffers, which a wire
# buffer in the middle of a channel could not leave for a row
stq_top_ROUTE := LAYER_ADJUSTMENTS="M2 0.45 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2" GR_SLEW_MARGIN=10 GR_PORT_HOLD_MARGIN=8 GR_MAX_WIRE=160 TOUCHUP_SLEW_MARGIN=5 TOUCHUP_SIZE_ROUNDS=6 TOUCHUP_SPLIT_REACH=20 TOUCHUP_HIGH_LAYER=M4 TOUCHUP_CLOCK_REACH=20
# The top's plan for the nets that cross the slice column: one driver for each slice on
# nets into several slices, a strong driver for the far side of each crossing net, and
# no M2 or M3 in the channels
stq_top_PLAN := flow/stq_top_plan.tcl
stq_top_ROUTE += ROUTE_PLAN=$(stq_top_PLAN) PLAN_CHANNEL_BLOCKED="M2 M3" PLAN_CHANNEL_MARGIN=2.5 PLAN_STRIP_REACH=4.0 \
  PLAN_SLICE_BUFFER=BUFx6f_ASAP7_75t_L PLAN_CHANNEL_BUFFER=BUFx12f_ASAP7_75t_L PLAN_FAR_BUFFER=BUFx6f_ASAP7_75t_L \
  PLAN_TRUNK_INVERTER=INVx8_ASAP7_75t_L PLAN_TRUNK_BUFFER=BUFx12f_ASAP7_75t_L
# The bumps' pads are 16 um wide, as in the top's grid script, which draws the M8 and M9
# straps 2.0 um wide
TOP_PAD_WIDTH := 16.0
TOP_STRAP_WIDTH := 2.0
stq_top_GRID := PAD_WIDTH=$(TOP_PAD_WIDTH) STRAP_WIDTH=$(TOP_STRAP_WIDTH)
# The top's last stage before fill is the threshold-voltage swap on the routed database
# (flow/swap.tcl); the slice met timing after its touchup stage
stq_top_LAST := swap
stq_top_BLOCK_GDS = $(BUILD)/stq_slice/final.gds
stq_top_VIEW_SS = $(BUILD)/stq_slice/stq_slice_ss.lib
stq_top_VIEW_FF = $(BUILD)/stq_slice/stq_slice_ff.lib
stq_top_VIEW_TT = $(BUILD)/stq_slice/stq_slice_tt.lib
stq_top_VIEWS = $(BUILD)/stq_slice/stq_slice.lef $(stq_top_VIEW_SS) $(stq_top_VIEW_FF) $(stq_top_VIEW_TT) \
  $(BUILD)/stq_slice/insertion.txt

# Environment of a stage: the level, its views and its settings
level_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) KIT=$(KIT) \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" \
  LIBS_SS="$(LVT_SS_LIBS) $(SLVT_SS_LIBS) $($(1)_MACRO_LIBS) $($(1)_VIEW_SS)" \
  LIBS_FF="$(LVT_FF_LIBS) $(SLVT_FF_LIBS) $($(1)_MACRO_LIBS) $($(1)_VIEW_FF)" \
  LIBS_TT="$(LVT_TT_LIBS) $(SLVT_TT_LIBS) $($(1)_MACRO_LIBS) $($(1)_VIEW_TT)" \
  SDC=$($(1)_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  $($(1)_FLOORPLAN) $($(1)_GRID) $($(1)_MACROS) $($(1)_ROUTING) $($(1)_PLACE) $($(1)_SCAN) $($(1)_CLOCK) $($(1)_ROUTE)

# An OpenROAD stage of level $(1): stage $(2) reads the database of stage $(3)
define openroad_stage
$$($(1)_DIR)/$(2).stamp: FORCE | $$($(1)_DIR)/$(3).odb $$($(1)_VIEWS)
	@$$(STAMP) $$@ $$($(1)_DIR)/$(3).odb $$($(1)_VIEWS) flow/$(2).tcl flow/libs.tcl flow/report.tcl flow/repair.tcl flow/cuts.tcl flow/balance.tcl \
	  $$(if $$(filter cts global_route eco touchup swap,$(2)),$$($(1)_PLAN)) \
	  $$($(1)_SDC_FILES) -- $$($(1)_SETTINGS) $$(if $$(filter route eco touchup,$(2)),ROUTE_THREADS=$$(ROUTE_THREADS))
$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	@mkdir -p $$(@D)/reports $$(@D)/logs
	@echo "== $(1): $(4)"
	@/usr/bin/time -f "$(1) $(2): %e s" -o $$(@D)/logs/$(2).time \
	  env $$($(1)_SETTINGS) INPUT=$(3) ROUTE_THREADS=$$(ROUTE_THREADS) $$(if $$(filter route eco touchup,$(2)),$$(ROUTE_OPENROAD),$$(OPENROAD)) -log $$(@D)/logs/$(2).log flow/$(2).tcl
	@cat $$(@D)/logs/$(2).time
endef

# Synthesis settings of a level
synth_env = env $($(1)_SETTINGS) RTL_FILES="$($(1)_RTL)" BLACKBOX_MODULES="$($(1)_BLACKBOXES)" \
  SYNTH_LIBS="$(LVT_SS_LIBS)" MACRO_LIBS="$($(1)_SYNTH_LIBS)" CLOCK_PERIOD=1111 \
  ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD=3.898 BUFFER="BUFx2_ASAP7_75t_L A Y" \
  TIEHI="TIEHIx1_ASAP7_75t_L H" TIELO="TIELOx1_ASAP7_75t_L L"

# Stages of one level. Each stage's stamp holds a hash of its inputs' content and of
# the stage's settings, and is rewritten only when that hash changes.
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SETTINGS = $(call level_env,$(1))

$$($(1)_DIR)/synth.stamp: FORCE | $$($(1)_VIEWS)
	@$(STAMP) $$@ $$($(1)_RTL) $$($(1)_VIEWS) flow/synth.tcl flow/link.tcl flow/libs.tcl -- $$($(1)_BLACKBOXES) $$($(1)_MACRO_LEFS) $$($(1)_SYNTH_LIBS) "$(DONT_USE_CELLS)"
$$($(1)_DIR)/synth.odb: $$($(1)_DIR)/synth.stamp
	@mkdir -p $$(@D)/reports $$(@D)/logs
	@echo "== $(1): synthesis"
	@/usr/bin/time -f "$(1) synth: %e s" -o $$(@D)/logs/synth.time \
	  $$(call synth_env,$(1)) yosys -q -l $$(@D)/logs/synth.log -c flow/synth.tcl
	@env $$($(1)_SETTINGS) $(OPENROAD) -log $$(@D)/logs/link.log flow/link.tcl
	@cat $$(@D)/logs/synth.time

$$($(1)_DIR)/floorplan.stamp: FORCE | $$($(1)_DIR)/synth.odb $$($(1)_VIEWS)
	@$(STAMP) $$@ $$($(1)_DIR)/synth.odb $$($(1)_VIEWS) flow/outline.py flow/floorplan.tcl -- $$($(1)_FLOORPLAN)
$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	@echo "== $(1): floorplan"
	@env $$($(1)_SETTINGS) $(ODB_PYTHON) flow/outline.py
	@env $$($(1)_SETTINGS) $(OPENROAD) -log $$(@D)/logs/floorplan.log flow/floorplan.tcl

$$($(1)_DIR)/macros.stamp: FORCE | $$($(1)_DIR)/floorplan.odb $$($(1)_VIEWS)
	@$(STAMP) $$@ $$($(1)_DIR)/floorplan.odb $$($(1)_VIEWS) flow/macros.py -- $$($(1)_FLOORPLAN) $$($(1)_MACROS)
$$($(1)_DIR)/macros.odb: $$($(1)_DIR)/macros.stamp
	@echo "== $(1): macro placement"
	@env $$($(1)_SETTINGS) $(ODB_PYTHON) flow/macros.py

$$($(1)_DIR)/pins.stamp: FORCE | $$($(1)_DIR)/macros.odb $$($(1)_VIEWS)
	@$(STAMP) $$@ $$($(1)_DIR)/macros.odb $$($(1)_VIEWS) flow/pins.py flow/$(1).pins
$$($(1)_DIR)/pins.odb: $$($(1)_DIR)/pins.stamp
	@echo "== $(1): pin placement"
	@env $$($(1)_SETTINGS) PIN_ORDER=flow/$(1).pins $(ODB_PYTHON) flow/pins.py

$$($(1)_DIR)/taps.stamp: FORCE | $$($(1)_DIR)/pins.odb $$($(1)_VIEWS)
	@$(STAMP) $$@ $$($(1)_DIR)/pins.odb $$($(1)_VIEWS) flow/taps.tcl -- $$($(1)_FLOORPLAN)
$$($(1)_DIR)/taps.odb: $$($(1)_DIR)/taps.stamp
	@echo "== $(1): tap cells"
	@env $$($(1)_SETTINGS) $(OPENROAD) -log $$(@D)/logs/taps.log flow/taps.tcl

$$($(1)_DIR)/grid.stamp: FORCE | $$($(1)_DIR)/taps.odb $$($(1)_VIEWS)
	@$(STAMP) $$@ $$($(1)_DIR)/taps.odb $$($(1)_VIEWS) flow/grid.tcl flow/$(1)_grid.tcl -- $$($(1)_GRID)
$$($(1)_DIR)/grid.odb: $$($(1)_DIR)/grid.stamp
	@echo "== $(1): power grid"
	@env $$($(1)_SETTINGS) $(OPENROAD) -log $$(@D)/logs/grid.log flow/grid.tcl

$$($(1)_DIR)/global_place.stamp: FORCE | $$($(1)_DIR)/grid.odb $$($(1)_VIEWS)
	@$(STAMP) $$@ $$($(1)_DIR)/grid.odb $$($(1)_VIEWS) flow/global_place.tcl flow/libs.tcl $$($(1)_SDC_FILES) -- $$($(1)_ROUTING) $$($(1)_PLACE) "$(DONT_USE_CELLS)"
$$($(1)_DIR)/global_place.odb: $$($(1)_DIR)/global_place.stamp
	@echo "== $(1): global placement"
	@/usr/bin/time -f "$(1) global_place: %e s" -o $$(@D)/logs/global_place.time \
	  env $$($(1)_SETTINGS) $(OPENROAD) -log $$(@D)/logs/global_place.log flow/global_place.tcl
	@cat $$(@D)/logs/global_place.time

$$($(1)_DIR)/scan.stamp: FORCE | $$($(1)_DIR)/global_place.odb
	@$(STAMP) $$@ $$($(1)_DIR)/global_place.odb flow/scan.py -- $$($(1)_SCAN)
$$($(1)_DIR)/scan.odb: $$($(1)_DIR)/scan.stamp
	@echo "== $(1): scan insertion"
	@set -o pipefail; env $$($(1)_SETTINGS) $(ODB_PYTHON) flow/scan.py 2>&1 | tee $$(@D)/logs/scan.log
$$($(1)_DIR)/chains.json: $$($(1)_DIR)/scan.odb

$$(eval $$(call openroad_stage,$(1),place,scan,placement repair))
$$(eval $$(call openroad_stage,$(1),cts,place,clock tree and timing repair))
$$(eval $$(call openroad_stage,$(1),global_route,cts,global route and repair))
$$(eval $$(call openroad_stage,$(1),route,global_route,detailed route))
$$(eval $$(call openroad_stage,$(1),eco,route,repair on the routed database))
$$(eval $$(call openroad_stage,$(1),touchup,eco,local repair on the routed database))
$$(eval $$(call openroad_stage,$(1),swap,touchup,threshold-voltage swap on the routed database))
$$(eval $$(call openroad_stage,$(1),final,$$($(1)_LAST),fill and final views))

$$($(1)_DIR)/gds.stamp: FORCE | $$($(1)_DIR)/final.odb $$($(1)_BLOCK_GDS)
	@$(STAMP) $$@ $$($(1)_DIR)/final.def flow/gds.py $(CELL_GDS) $$($(1)_BLOCK_GDS) -- "$(GDS_ALLOW_EMPTY)"
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/gds.stamp
	@echo "== $(1): GDS"
	@set -o pipefail; /usr/bin/time -f "$(1) gds: %e s" -o $$(@D)/logs/gds.time \
	  env $$($(1)_SETTINGS) KLAYOUT_TECH=$(KIT)/KLayout/asap7.lyt CELL_GDS="$(CELL_GDS)" \
	  BLOCK_GDS="$$($(1)_BLOCK_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(GDS_PYTHON) flow/gds.py 2>&1 | tee $$(@D)/logs/gds.log
	@cat $$(@D)/logs/gds.time
endef

$(eval $(call level_rules,stq_slice))
$(eval $(call level_rules,stq_top))

# Abstract of the routed slice: one LEF and one Liberty view per corner, each corner in
# a session of its own, because a session with both gives every view the slow arcs, and
# the clock insertion from the slice's pins on.
$(BUILD)/stq_slice/abstract.stamp: FORCE | $(BUILD)/stq_slice/final.odb
	@$(STAMP) $@ $(BUILD)/stq_slice/final.odb $(BUILD)/stq_slice/final.spef flow/abstract.tcl flow/libs.tcl $(stq_slice_SDC_FILES)
$(BUILD)/stq_slice/stq_slice.lef: $(BUILD)/stq_slice/abstract.stamp
	@echo "== stq_slice: abstract"
	@env $(stq_slice_SETTINGS) CORNER=ss $(OPENROAD) -log $(BUILD)/stq_slice/logs/abstract_ss.log flow/abstract.tcl
	@env $(stq_slice_SETTINGS) CORNER=ff $(OPENROAD) -log $(BUILD)/stq_slice/logs/abstract_ff.log flow/abstract.tcl
	@env $(stq_slice_SETTINGS) CORNER=tt $(OPENROAD) -log $(BUILD)/stq_slice/logs/abstract_tt.log flow/abstract.tcl
$(BUILD)/stq_slice/stq_slice_ss.lib $(BUILD)/stq_slice/stq_slice_ff.lib $(BUILD)/stq_slice/stq_slice_tt.lib \
  $(BUILD)/stq_slice/insertion.txt: $(BUILD)/stq_slice/stq_slice.lef

# Supply sources of sign-off's IR check: the top's bumps, and the crossings of the slice's
# supply pins with the top's M7 straps
.PHONY: sources
sources: $(BUILD)/stq_top/grid.odb
	@env BUMPS=$(BUILD)/stq_top/bumps.tsv SOURCES=signoff/stq_top.sources.toml PAD_WIDTH=$(TOP_PAD_WIDTH) \
	  STRAP_WIDTH=$(TOP_STRAP_WIDTH) $(PYTHON) flow/ir_sources.py
	@env DATABASE=$(BUILD)/stq_top/grid.odb SOURCES=signoff/stq_slice.sources.toml $(ODB_PYTHON) flow/slice_sources.py

# The slice's final report, which the top's clock tree reads, comes with its final database
$(BUILD)/stq_slice/reports/final_summary.txt: $(BUILD)/stq_slice/final.odb ;

.DELETE_ON_ERROR:

# targets
LEVEL_STAGES := synth floorplan macros pins taps grid global-place scan place cts global-route route eco touchup swap
.PHONY: FORCE slice-abstract slice-final top-final $(foreach stage,$(LEVEL_STAGES),slice-$(stage) top-$(stage))
FORCE:
$(foreach stage,$(LEVEL_STAGES),$(eval slice-$(stage): $(BUILD)/stq_slice/$(subst -,_,$(stage)).odb))
$(foreach stage,$(LEVEL_STAGES),$(eval top-$(stage): $(BUILD)/stq_top/$(subst -,_,$(stage)).odb))
slice-final: $(BUILD)/stq_slice/final.odb $(BUILD)/stq_slice/final.gds
slice-abstract: $(BUILD)/stq_slice/stq_slice.lef
top-final: $(BUILD)/stq_top/final.odb $(BUILD)/stq_top/final.gds

# hand-off views of both levels
include flow/views.mk

# pictures of the final databases, cells coloured by unit
include flow/pictures.mk

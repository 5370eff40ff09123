THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
KLAYOUT ?= klayout

BUILD := build
SLICE := rdm_slice
TOP := icefield_rdm

SLICE_JSON ?= designs/$(SLICE).json
TOP_JSON ?= designs/$(TOP).json
SLICE_SDC ?= constraints/$(SLICE)_flow.sdc
TOP_SDC ?= constraints/$(TOP)_flow.sdc

export TMPDIR ?= /tmp

.PHONY: all synth-slice place-slice abstract-slice synth-top place-top place cases bench ci libs clean FORCE
.DELETE_ON_ERROR:

all: place

# liberty

VT_LIST := LVT RVT SLVT
NLDM := $(PLATFORM_DIR)/lib/NLDM
lib_sources = $(foreach vt,$(VT_LIST), \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
lib_unzipped = $(patsubst $(NLDM)/%,build/lib/%,$(patsubst %.gz,%,$(1)))

SLOW_SOURCES := $(call lib_sources,SS)
FAST_SOURCES := $(call lib_sources,FF)
SLOW_LIBS := $(call lib_unzipped,$(SLOW_SOURCES))
FAST_LIBS := $(call lib_unzipped,$(FAST_SOURCES))
RAM_LIB := $(NLDM)/fakeram7_64x256.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

libs: $(SLOW_LIBS) $(FAST_LIBS)

build/lib/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< >$@

build/lib/%.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

export PLATFORM_DIR THREADS
export SLICE_DIR := $(BUILD)/$(SLICE)
export SLOW_LIBS FAST_LIBS RAM_LIB RAM_LEF

IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(RAM_LEF)

# every stage reruns only when the content of its inputs changes

STAMP := scripts/stamp.sh
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

rtl_files = $(shell $(PYTHON) scripts/design_files.py $(1) 2>/dev/null)
SLICE_RTL = $(call rtl_files,$(SLICE_JSON))
TOP_RTL = $(call rtl_files,$(TOP_JSON))

# level template: design, floorplan kind, design JSON, RTL, SDC, black boxes, extra floorplan inputs, extra LEF
define level
$(BUILD)/$(1)/synth.hash: FORCE
	@$(STAMP) $$@ $(3) $(4) flow/synth.tcl flow/settings_$(2).tcl scripts/design_files.py scripts/cell_report.py \
	  $(SLOW_SOURCES) $(RAM_LIB) -s "$(6)"

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash | $(SLOW_LIBS)
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(4)" BLACK_BOXES="$(6)" \
	  $(YOSYS) -q -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/cell_report.py $(BUILD)/$(1)/synth.v --top $(1) >$(BUILD)/$(1)/synth_cells.txt \
	  || (cat $(BUILD)/$(1)/synth_cells.txt; false)
	cat $(BUILD)/$(1)/synth_cells.txt

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v $(7) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/synth.v $(5) $$(wildcard constraints/$(1)*.sdc) flow/floorplan_$(2).tcl flow/settings_$(2).tcl flow/lefs.tcl flow/libs.tcl $(7)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash | $(SLOW_LIBS) $(FAST_LIBS)
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(5) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/floorplan.log flow/floorplan_$(2).tcl

$(BUILD)/$(1)/scan.hash: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/floorplan.odb flow/scan.tcl flow/libs.tcl

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/scan.log flow/scan.tcl

$(BUILD)/$(1)/pdn.hash: $(BUILD)/$(1)/scan.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/scan.odb flow/pdn_$(2).tcl flow/settings_$(2).tcl

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/pdn.log flow/pdn_$(2).tcl

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/pdn.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/pdn.odb $(5) $$(wildcard constraints/$(1)*.sdc) flow/place.tcl flow/settings_$(2).tcl flow/settings_backend.tcl flow/libs.tcl \
	  scripts/scan_stitch.tcl scripts/check_scan.py scripts/cell_report.py scripts/layout_image.py

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(5) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/place.log flow/place.tcl
	$(PYTHON) scripts/check_scan.py $(BUILD)/$(1)/place.v --top $(1) --settings flow/settings_$(2).tcl >$(BUILD)/$(1)/place_scan.txt \
	  || (cat $(BUILD)/$(1)/place_scan.txt; false)
	tail -3 $(BUILD)/$(1)/place_scan.txt
	$(PYTHON) scripts/cell_report.py $(BUILD)/$(1)/place.v --top $(1) >$(BUILD)/$(1)/place_cells.txt \
	  || (cat $(BUILD)/$(1)/place_cells.txt; false)
	cat $(BUILD)/$(1)/place_cells.txt
	$(KLAYOUT) -zz -r scripts/layout_image.py -rd layout=$(BUILD)/$(1)/place.def \
	  -rd lefs="$(IMAGE_LEFS) $(8)" -rd png=$(BUILD)/$(1)/place.png
endef

SLICE_VIEWS := $(BUILD)/$(SLICE)/$(SLICE).lef $(BUILD)/$(SLICE)/$(SLICE)_slow.lib $(BUILD)/$(SLICE)/$(SLICE)_fast.lib

$(eval $(call level,$(SLICE),slice,$(SLICE_JSON),$(SLICE_RTL),$(SLICE_SDC),,))
$(eval $(call level,$(TOP),top,$(TOP_JSON),$(TOP_RTL),$(TOP_SDC),$(SLICE),$(SLICE_VIEWS),$(BUILD)/$(SLICE)/$(SLICE).lef))

# slice views for the top, one session a corner

$(BUILD)/$(SLICE)/abstract.hash: $(BUILD)/$(SLICE)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/$(SLICE)/place.odb $(wildcard constraints/$(SLICE)*.sdc) flow/abstract.tcl flow/libs.tcl

$(SLICE_VIEWS) &: $(BUILD)/$(SLICE)/abstract.hash
	for corner in slow fast; do \
	  DESIGN=$(SLICE) KIND=slice OUT_DIR=$(BUILD)/$(SLICE) SDC_FILE=$(SLICE_SDC) CORNER=$$corner \
	    $(OPENROAD_RUN) -log $(BUILD)/$(SLICE)/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# targets

synth-slice: $(BUILD)/$(SLICE)/synth.v
place-slice: $(BUILD)/$(SLICE)/place.odb
abstract-slice: $(SLICE_VIEWS)
synth-top: $(BUILD)/$(TOP)/synth.v
place-top: $(BUILD)/$(TOP)/place.odb
place: place-slice place-top

cases:
	$(PYTHON) model/gen_cases.py

bench:
	$(SIGNOFF) run signoff/$(SLICE).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_$(SLICE)
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_$(TOP)

# continuous integration: model, frozen RTL, trace comparison, unit
# testbenches, function checks of both levels, the slice through placement,
# early sign-off

.PHONY: ci ci-model ci-rtl ci-revb ci-unit ci-function ci-flow unit signoff checks bumps trace-netlist
.PHONY: ci-function-$(SLICE) ci-function-$(TOP) ci-flow-$(SLICE) ci-flow-$(TOP)

# the targets run side by side, each on its own share of the CI machine's
# 15 cores; THREADS on the command line replaces the sign-off and flow shares
ci:
	$(MAKE) --jobs=8 --keep-going --output-sync=target ci-model ci-rtl ci-revb ci-unit ci-function ci-flow
	@echo "ci: 6 passed, 0 failed"

# core shares
ci-function-$(TOP): THREADS = 5
ci-function-$(SLICE): THREADS = 3
ci-flow-$(SLICE) ci-flow-$(TOP): THREADS = 4
ci-rtl: export JOBS = 2
ci-unit: export JOBS = 1

# the tools below run make of their own, so they are kept from ci's flags and
# job slots; a trace build that inherited them failed on a precompiled header
CI_TOOL := env -u MAKEFLAGS -u MFLAGS

ci-model:
	$(PYTHON) -m unittest discover -s model/tests
	$(PYTHON) model/gen_cases.py --check

ci-rtl:
	scripts/check_spec_frozen.sh
	$(CI_TOOL) tests/trace/run_trace.sh --build $(BUILD)/trace

# revision B's patched tree and its trace comparison
ci-revb:
	$(CI_TOOL) $(MAKE) trace-revb TRACE_JOBS=1

# the slice's gate netlist against the specification RTL, port traces every
# cycle; it stands in for the sign-off command's RTL check
NETLIST ?= $(BUILD)/$(SLICE)/6_final.v
trace-netlist:
	tests/trace/run_trace.sh --netlist $(NETLIST) --build $(BUILD)/trace_netlist

unit ci-unit:
	PYTHON=$(PYTHON) $(CI_TOOL) tests/unit/run_unit.sh --build $(BUILD)/unit

ci-function: ci-function-$(SLICE) ci-function-$(TOP)

ci-function-$(SLICE) ci-function-$(TOP): ci-function-%:
	$(CI_TOOL) $(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_$*

# the top's early run needs only its own netlist, so it does not wait for the slice's placement
ci-flow: ci-flow-$(SLICE) ci-flow-$(TOP)

ci-flow-$(SLICE): place-slice
	LEVEL=$(SLICE) DB=$(BUILD)/$(SLICE)/place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(CI_TOOL) $(SIGNOFF) run signoff/$(SLICE).toml --early $(BUILD)/$(SLICE)/place.odb -j $(THREADS)

ci-flow-$(TOP): synth-top
	$(CI_TOOL) $(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v -j $(THREADS)

# the whole sign-off of both levels and the project's own checks; hours, outside CI
# revision B's layouts come from the ECO on revision A's final databases
signoff: gds eco-revb-slice eco-revb-top views
	$(SIGNOFF) run signoff/$(SLICE).toml -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS)
	$(SIGNOFF) run signoff/$(SLICE)_revb.toml -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP)_revb.toml -j $(THREADS)
	$(MAKE) checks

checks:
	LEVEL=$(SLICE) DB=$(BUILD)/$(SLICE)/6_final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl
	LEVEL=$(TOP) DB=$(BUILD)/$(TOP)/6_final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl
	DB=$(BUILD)/$(SLICE)/6_final.odb $(OPENROAD_RUN) scripts/slice_utilization.tcl
	for corner in SS TT FF; do DB=$(BUILD)/$(SLICE)/6_final.odb SPEF=$(BUILD)/$(SLICE)/6_final.spef CORNER=$$corner \
	  $(OPENROAD_RUN) scripts/bank_pin_slack.tcl || exit 1; done
	$(PYTHON) scripts/slvt_share.py $(BUILD)/$(SLICE)/6_final.v
	$(PYTHON) scripts/slvt_share.py $(BUILD)/$(TOP)/6_final.v
	DB=$(BUILD)/$(SLICE)/6_final.odb $(OPENROAD_RUN) scripts/hold_buffers.tcl
	DB=$(BUILD)/$(TOP)/6_final.odb $(OPENROAD_RUN) scripts/hold_buffers.tcl
	LEVEL=$(SLICE) DB=$(BUILD)/$(SLICE)/6_final.odb SPEF=$(BUILD)/$(SLICE)/6_final.spef $(OPENROAD_RUN) scripts/clock_report.tcl
	LEVEL=$(TOP) DB=$(BUILD)/$(TOP)/6_final.odb SPEF=$(BUILD)/$(TOP)/6_final.spef $(OPENROAD_RUN) scripts/clock_report.tcl
	sta -no_init -exit scripts/flat_timing.tcl
	$(PYTHON) scripts/ir_sum.py
	scripts/scan_shift_sim.sh $(SLICE) $(BUILD)/$(SLICE)/6_final.v
	scripts/scan_shift_sim.sh $(TOP) $(BUILD)/$(TOP)/6_final.v
	scripts/xcheck_sim.sh
	tests/reset/run_reset.sh --build $(BUILD)/reset
	tests/reset/run_reset.sh --rtl rtl_spec --build $(BUILD)/reset_spec
	tests/trace/run_trace.sh --netlist $(BUILD)/$(SLICE)/6_final.v --build $(BUILD)/trace_netlist

# the top's bump sources for the drop check, from its power grid; the file is
# committed, and the top's configuration includes it
bumps: $(BUILD)/$(TOP)/pdn.odb
	ODB_FILE=$< OUT_FILE=signoff/$(TOP)_bumps.toml INCLUDE_FILE=signoff/$(TOP).limits.toml \
	  $(OPENROAD_RUN) scripts/bump_sources.tcl

clean:
	rm -rf $(BUILD)/$(SLICE) $(BUILD)/$(TOP) build/lib

# back end: clock tree, global and detailed routing, timing repair on the
# routed layout, fill, layout and views

ROUTE_THREADS ?= 8
ROUTE_END_ITER ?= 64
TYPICAL_LIBS := $(call lib_unzipped,$(call lib_sources,TT))
BACKEND_TCL := flow/settings_backend.tcl flow/libs_backend.tcl flow/stage_report.tcl

# the top's clock tree and routes are built on the views of the slice's
# global route, so that they run beside the slice's detailed route; the top's
# closure stage, fill and views read the final slice's views, as its sign-off
# does, so its last repairs are made against them. SLICE_VIEWS_FROM=final
# builds the tree on the final views as well
SLICE_VIEWS_FROM ?= grt
SLICE_VIEW_DIR := $(if $(filter grt,$(SLICE_VIEWS_FROM)),$(BUILD)/$(SLICE)_grt,$(BUILD)/$(SLICE))
slice_views = $(foreach corner,SS TT FF,$(1)/views/$(SLICE)_$(corner).lib $(1)/views/$(SLICE)_insertion_$(corner).txt) $(1)/views/$(SLICE).lef
SLICE_TREE_VIEWS := $(call slice_views,$(SLICE_VIEW_DIR))
SLICE_FINAL_VIEWS := $(call slice_views,$(BUILD)/$(SLICE))
export TYPICAL_LIBS

# FINAL_SOURCE_slice or FINAL_SOURCE_top names the database that a level's
# fill, GDS and views come from: clean, the closure stage with the nets of
# its routing violations routed again in a session of their own, fix, the
# closure stage on the routed layout, eco, the repair stage, or route, the
# routed layout as it stands. The
# repair stage's reroute of 3,565 nets took the slice's setup from -23.0 to
# -112.4 ps (route-slice-4, eco-slice-7), so both levels take the closure
# stage, which moves only the cells that it adds or sizes up and routes only
# the nets that it changes.
FINAL_SOURCE_slice ?= clean
FINAL_SOURCE_top ?= clean

# CTS_REPAIR_slice, GRT_REPAIR_top, ECO_REPAIR_top and so on name the repairs
# of the clock-tree, global-route and repair stages of each level (setup and
# hold when unset); the top's repair stage repairs hold only
ECO_REPAIR_top ?= hold
# level template: design, kind, SDC, extra inputs of the tree, extra LEFs,
# extra GDS, extra inputs of the closure
define backend
$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.odb $(4) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place.odb $(3) $$(wildcard constraints/$(1)*.sdc) flow/cts.tcl flow/settings_$(2).tcl $(BACKEND_TCL) $(4) \
	  $(if $(filter slice,$(2)),flow/scan_reorder.tcl scripts/check_scan.py) -s "$(CTS_REPAIR_$(2))"

# the slice's chains are stitched again in clock-tree order, and traced
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash | $(SLOW_LIBS) $(FAST_LIBS)
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(SLICE_VIEW_DIR) $(if $(CTS_REPAIR_$(2)),TIMING_REPAIR="$(CTS_REPAIR_$(2))") \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/cts.log flow/cts.tcl
	$(if $(filter slice,$(2)),$(PYTHON) scripts/check_scan.py $(BUILD)/$(1)/cts.v --top $(1) --settings flow/settings_$(2).tcl \
	  >$(BUILD)/$(1)/cts_scan.txt || (cat $(BUILD)/$(1)/cts_scan.txt; false))
	$(if $(filter slice,$(2)),tail -3 $(BUILD)/$(1)/cts_scan.txt)

$(BUILD)/$(1)/grt.hash: $(BUILD)/$(1)/cts.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/cts.odb flow/grt.tcl flow/settings_$(2).tcl $(BACKEND_TCL) -s "$(GRT_REPAIR_$(2))"

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(SLICE_VIEW_DIR) $(if $(GRT_REPAIR_$(2)),TIMING_REPAIR="$(GRT_REPAIR_$(2))") \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/grt.log flow/grt.tcl

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/grt.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/grt.odb flow/route.tcl flow/settings_$(2).tcl $(BACKEND_TCL) -s "$(ROUTE_END_ITER)"

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(SLICE_VIEW_DIR) THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/$(1)/route.log flow/route.tcl
	$(KLAYOUT) -zz -r scripts/layout_image.py -rd layout=$(BUILD)/$(1)/route.def \
	  -rd lefs="$(IMAGE_LEFS) $(5)" -rd png=$(BUILD)/$(1)/route.png

$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/route.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/route.odb flow/eco.tcl flow/settings_$(2).tcl $(BACKEND_TCL) -s "$(ECO_REPAIR_$(2))"

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(SLICE_VIEW_DIR) THREADS=$(ROUTE_THREADS) $(if $(ECO_REPAIR_$(2)),TIMING_REPAIR="$(ECO_REPAIR_$(2))") \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/$(1)/eco.log flow/eco.tcl

# closure on the routed layout: each mode and corner timed in a session of
# its own, as at sign-off, then flavour swaps on the setup misses and delay
# cells ahead of the hold misses, placed in free sites, with only their nets
# routed again
$(BUILD)/$(1)/fix_slack.hash: $(BUILD)/$(1)/route.odb $(7) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef flow/eco_fix_sta.tcl $$(wildcard constraints/$(1)*.sdc) flow/settings_$(2).tcl $(7)

$(foreach mode,func shift,$(foreach corner,SS TT FF,$(BUILD)/$(1)/fix_slack_$(mode)_$(corner).txt)): $(BUILD)/$(1)/fix_slack.hash | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SLICE_DIR=$(BUILD)/$(SLICE) FIX_SOURCE=route \
	  MODE=$$(word 3,$$(subst _, ,$$(basename $$(@F)))) CORNER=$$(word 4,$$(subst _, ,$$(basename $$(@F)))) \
	  $(OPENROAD) -exit -no_init -threads 2 -log $$(basename $$@).log flow/eco_fix_sta.tcl

$(BUILD)/$(1)/fix.hash: $(foreach mode,func shift,$(foreach corner,SS TT FF,$(BUILD)/$(1)/fix_slack_$(mode)_$(corner).txt)) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef $$(filter %.txt,$$^) flow/eco_fix.tcl scripts/eco_place.tcl \
	  scripts/eco_m2_pins.tcl scripts/extract_apart.tcl scripts/extract_spef.tcl $$(wildcard constraints/$(1)*.sdc) flow/settings_$(2).tcl $(BACKEND_TCL) $(7)

$(BUILD)/$(1)/fix.odb: $(BUILD)/$(1)/fix.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(BUILD)/$(SLICE) THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/$(1)/fix.log flow/eco_fix.tcl

# the closure stage's violations routed again in a session of their own
$(BUILD)/$(1)/clean.hash: $(BUILD)/$(1)/fix.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/fix.odb $(BUILD)/$(1)/fix.spef $(BUILD)/$(1)/fix_drc.rpt flow/eco_clean.tcl scripts/eco_place.tcl \
	  scripts/eco_m2_pins.tcl scripts/eco_split.tcl scripts/extract_apart.tcl scripts/extract_spef.tcl $$(wildcard constraints/$(1)*.sdc) flow/settings_$(2).tcl $(BACKEND_TCL) $(7)

$(BUILD)/$(1)/clean.odb: $(BUILD)/$(1)/clean.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(BUILD)/$(SLICE) THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/$(1)/clean.log flow/eco_clean.tcl

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/$(FINAL_SOURCE_$(2)).odb $(7) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/$(FINAL_SOURCE_$(2)).odb flow/final.tcl flow/settings_$(2).tcl $(BACKEND_TCL) scripts/check_fill.tcl $(7)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/final.hash
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(BUILD)/$(SLICE) FINAL_SOURCE=$(FINAL_SOURCE_$(2)) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/final.log flow/final.tcl
	DB=$$@ $(OPENROAD) -exit -no_init scripts/check_fill.tcl | tee $(BUILD)/$(1)/final_fill.txt | tail -1 | grep -q '^PASS'

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb scripts/stream_gds.py $(6)
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(1) -rd layout=$(BUILD)/$(1)/6_final.def \
	  -rd lefs="$(IMAGE_LEFS) $(5)" -rd gds="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(6)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd black_boxes=$(notdir $(basename $(RAM_LEF))) \
	  -rd out=$$@ >$(BUILD)/$(1)/gds.log 2>&1 || (cat $(BUILD)/$(1)/gds.log; false)
	tail -3 $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.v
	cp $$< $$@

$(BUILD)/$(1)/views.hash: $(BUILD)/$(1)/6_final.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/6_final.odb $(3) $$(wildcard constraints/$(1)*.sdc) flow/views.tcl flow/settings_$(2).tcl

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(foreach mode,func shift,$(BUILD)/$(1)/views/$(1)_$(mode).sdc) \
  $(if $(filter slice,$(2)),$(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_insertion_$(corner).txt)) &: $(BUILD)/$(1)/views.hash | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $$(@D)
	for corner in SS TT FF; do \
	  DESIGN=$(1) KIND=$(2) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(3) SLICE_DIR=$(BUILD)/$(SLICE) CORNER=$$$$corner \
	    $(OPENROAD_RUN) -log $(BUILD)/$(1)/views_$$$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $$(@D)/

cts-$(2): $(BUILD)/$(1)/cts.odb
grt-$(2): $(BUILD)/$(1)/grt.odb
route-$(2): $(BUILD)/$(1)/route.odb
eco-$(2): $(BUILD)/$(1)/eco.odb
fix-$(2): $(BUILD)/$(1)/fix.odb
clean-$(2): $(BUILD)/$(1)/clean.odb
final-$(2): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/1_synth.v
views-$(2): $(BUILD)/$(1)/views/$(1).lef
endef

$(eval $(call backend,$(SLICE),slice,$(SLICE_SDC),,,))

# early slice views from the global route, one session a corner
$(BUILD)/$(SLICE)_grt/views/$(SLICE).lef $(foreach corner,SS TT FF,$(BUILD)/$(SLICE)_grt/views/$(SLICE)_$(corner).lib $(BUILD)/$(SLICE)_grt/views/$(SLICE)_insertion_$(corner).txt) &: $(BUILD)/$(SLICE)/grt.odb flow/views.tcl | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	  DESIGN=$(SLICE) KIND=slice OUT_DIR=$(BUILD)/$(SLICE) SDC_FILE=$(SLICE_SDC) CORNER=$$corner VIEW_SOURCE=grt VIEW_DIR=$(@D) \
	    $(OPENROAD_RUN) -log $(BUILD)/$(SLICE)_grt/views_$$corner.log flow/views.tcl || exit 1; \
	done

views-slice-grt: $(BUILD)/$(SLICE)_grt/views/$(SLICE).lef
$(eval $(call backend,$(TOP),top,$(TOP_SDC),$(SLICE_TREE_VIEWS),$(BUILD)/$(SLICE)/views/$(SLICE).lef,$(BUILD)/$(SLICE)/6_final.gds,$(SLICE_FINAL_VIEWS)))

.PHONY: views-slice-grt cts-slice grt-slice route-slice eco-slice fix-slice clean-slice final-slice views-slice cts-top grt-top route-top eco-top fix-top clean-top final-top views-top gds views
gds: final-slice final-top
views: views-slice views-top views-revb-slice views-revb-top
	$(MAKE) views-manifest

# hand-off files of both revisions with size and sha256; fails on a missing one
MANIFEST_REVISIONS ?= A B
.PHONY: views-manifest
views-manifest:
	$(PYTHON) scripts/views_manifest.py --build $(BUILD) --revisions $(MANIFEST_REVISIONS) --out $(BUILD)/views_manifest.txt

# revision B: a copy of the sources with the patches of eco/revb applied, and
# the trace comparison of that copy; revision A's sources stay as they are

REVB := $(BUILD)/revb
TRACE_JOBS ?= 2

.PHONY: revb-src trace-revb
revb-src: $(REVB)/patches.txt
	@echo "revb-src: $(REVB) is up to date"

$(BUILD)/revb.hash: FORCE
	@$(STAMP) $@ eco/make_tree.py $$(find rtl rtl_spec model tb tests scripts designs eco/revb -type f \
	  ! -name '*.pyc' | LC_ALL=C sort)

$(REVB)/patches.txt: $(BUILD)/revb.hash
	$(PYTHON) eco/make_tree.py --patches eco/revb --out $(REVB)

# the copy's own script runs from the copy, so the build folder is absolute
trace-revb: $(REVB)/patches.txt
	JOBS=$(TRACE_JOBS) $(REVB)/tests/trace/run_trace.sh --build $(CURDIR)/$(BUILD)/trace_revb

# revision B: a functional ECO on revision A's routed databases. The patched
# sources come from revb-src; each level is synthesised again with revision
# A's script and settings, compared with revision A's netlist, and patched
# into revision A's final database (REVB_START_slice, REVB_START_top)

REVB_START_slice ?= $(BUILD)/$(SLICE)/6_final.odb
REVB_START_top ?= $(BUILD)/$(TOP)/6_final.odb
REVB_SLICE_VIEWS := $(foreach corner,SS TT FF,$(REVB)/$(SLICE)/views/$(SLICE)_$(corner).lib $(REVB)/$(SLICE)/views/$(SLICE)_insertion_$(corner).txt) \
  $(REVB)/$(SLICE)/views/$(SLICE).lef

.PHONY: synth-revb-slice synth-revb-top eco-revb-slice eco-revb-top views-revb-slice eco-revb-placed-slice eco-revb-placed-top

# level template: design, kind, SDC, black boxes, extra inputs, extra LEFs, extra GDS, slice views
define revb_level
$(REVB)/$(1)/synth.hash: $(REVB)/patches.txt FORCE
	@$(STAMP) $$@ $(REVB)/designs/$(1).json $$$$($(PYTHON) scripts/design_files.py $(REVB)/designs/$(1).json) flow/synth.tcl flow/settings_$(2).tcl \
	  scripts/design_files.py $(SLOW_SOURCES) $(RAM_LIB) -s "$(4)"

$(REVB)/$(1)/synth.v: $(REVB)/$(1)/synth.hash | $(SLOW_LIBS)
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(REVB)/$(1) RTL_FILES="$$$$($(PYTHON) scripts/design_files.py $(REVB)/designs/$(1).json)" \
	  BLACK_BOXES="$(4)" $(YOSYS) -q -l $(REVB)/$(1)/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/cell_report.py $$@ --top $(1) >$(REVB)/$(1)/synth_cells.txt

$(REVB)/$(1)/1_synth.v: $(REVB)/$(1)/synth.v
	cp $$< $$@

# the changed cones, as edits on revision A's database
$(REVB)/$(1)/cones.hash: $(REVB)/$(1)/synth.v $(BUILD)/$(1)/1_synth.v FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/1_synth.v $(REVB)/$(1)/synth.v scripts/eco_cones.py flow/eco_revb_map.tcl $(SLOW_SOURCES)

$(REVB)/$(1)/eco_edits.txt: $(REVB)/$(1)/cones.hash | $(SLOW_LIBS)
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/$(1)/1_synth.v --new $(REVB)/$(1)/synth.v --top $(1) \
	  --liberty $(SLOW_LIBS) --map-script flow/eco_revb_map.tcl --work $(REVB)/$(1)/patch \
	  --edits $$@ --report $(REVB)/$(1)/eco_cones.txt

$(REVB)/$(1)/eco.hash: $(REVB)/$(1)/eco_edits.txt $(5) FORCE
	@$(STAMP) $$@ $$(REVB_START_$(2)) $$(basename $$(REVB_START_$(2))).spef $(REVB)/$(1)/eco_edits.txt $(3) \
	  flow/eco_revb.tcl scripts/eco_m2_pins.tcl scripts/eco_place.tcl flow/settings_$(2).tcl $(BACKEND_TCL) $(5)

$(REVB)/$(1)/6_final.odb: $(REVB)/$(1)/eco.hash | $(SLOW_LIBS) $(FAST_LIBS)
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(REVB)/$(1) SDC_FILE=$(3) SLICE_DIR=$(REVB)/$(SLICE) \
	  START_DB=$$(REVB_START_$(2)) START_SPEF=$$(basename $$(REVB_START_$(2))).spef EDITS=$(REVB)/$(1)/eco_edits.txt \
	  $(OPENROAD_RUN) -log $(REVB)/$(1)/eco.log flow/eco_revb.tcl
	DB=$$@ $(OPENROAD) -exit -no_init scripts/check_fill.tcl | tee $(REVB)/$(1)/final_fill.txt | tail -1 | grep -q '^PASS'

$(REVB)/$(1)/6_final.gds: $(REVB)/$(1)/6_final.odb scripts/stream_gds.py $(7)
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(1) -rd layout=$(REVB)/$(1)/6_final.def \
	  -rd lefs="$(IMAGE_LEFS) $(6)" -rd gds="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(7)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd black_boxes=$(notdir $(basename $(RAM_LEF))) \
	  -rd out=$$@ >$(REVB)/$(1)/gds.log 2>&1 || (cat $(REVB)/$(1)/gds.log; false)
	tail -3 $(REVB)/$(1)/gds.log

# the ECO up to placement and its timing, without the route; PLACED_EDITS
# evaluates another edit list on the same start, PLACED_DIR keeps the results apart
eco-revb-placed-$(2): $(REVB)/$(1)/eco_edits.txt | $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(or $(PLACED_DIR),$(REVB)/$(1)/placed)
	DESIGN=$(1) KIND=$(2) OUT_DIR=$(or $(PLACED_DIR),$(REVB)/$(1)/placed) SDC_FILE=$(3) SLICE_DIR=$(REVB)/$(SLICE) \
	  START_DB=$$(REVB_START_$(2)) START_SPEF=$$(basename $$(REVB_START_$(2))).spef \
	  EDITS=$(or $(PLACED_EDITS),$(REVB)/$(1)/eco_edits.txt) ECO_STOP=placed \
	  $(OPENROAD_RUN) -log $(or $(PLACED_DIR),$(REVB)/$(1)/placed)/eco.log flow/eco_revb.tcl

synth-revb-$(2): $(REVB)/$(1)/1_synth.v
eco-revb-$(2): $(REVB)/$(1)/6_final.gds $(REVB)/$(1)/1_synth.v
endef

$(eval $(call revb_level,$(SLICE),slice,$(SLICE_SDC),,,,))

# revision B's slice views for the top, one session a corner, from the flow
# SDC, which has no driving cell on the clock
$(REVB)/$(SLICE)/views.hash: $(REVB)/$(SLICE)/6_final.odb FORCE
	@$(STAMP) $@ $(REVB)/$(SLICE)/6_final.odb $(REVB)/$(SLICE)/6_final.spef $(SLICE_SDC) flow/views.tcl flow/settings_slice.tcl

$(REVB_SLICE_VIEWS) &: $(REVB)/$(SLICE)/views.hash | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	  DESIGN=$(SLICE) KIND=slice OUT_DIR=$(REVB)/$(SLICE) SDC_FILE=$(SLICE_SDC) CORNER=$$corner \
	    $(OPENROAD_RUN) -log $(REVB)/$(SLICE)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(REVB)/$(SLICE)/6_final.v $(REVB)/$(SLICE)/6_final.spef constraints/$(SLICE)_func.sdc constraints/$(SLICE)_shift.sdc $(@D)/

views-revb-slice: $(REVB_SLICE_VIEWS)
eco-revb-slice: views-revb-slice

$(eval $(call revb_level,$(TOP),top,$(TOP_SDC),$(SLICE),$(REVB_SLICE_VIEWS),$(REVB)/$(SLICE)/views/$(SLICE).lef,$(REVB)/$(SLICE)/6_final.gds))

# revision B's top views, one session a corner, as revision A's views-top but
# on revision B's final database and slice views
REVB_TOP_VIEWS := $(REVB)/$(TOP)/views/$(TOP).lef $(foreach corner,SS TT FF,$(REVB)/$(TOP)/views/$(TOP)_$(corner).lib) \
  $(foreach mode,func shift,$(REVB)/$(TOP)/views/$(TOP)_$(mode).sdc)

$(REVB)/$(TOP)/views.hash: $(REVB)/$(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(REVB)/$(TOP)/6_final.odb $(REVB)/$(TOP)/6_final.spef $(TOP_SDC) $(wildcard constraints/$(TOP)*.sdc) \
	  $(REVB_SLICE_VIEWS) flow/views.tcl flow/settings_top.tcl

$(REVB_TOP_VIEWS) &: $(REVB)/$(TOP)/views.hash | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	  DESIGN=$(TOP) KIND=top OUT_DIR=$(REVB)/$(TOP) SDC_FILE=$(TOP_SDC) SLICE_DIR=$(REVB)/$(SLICE) CORNER=$$corner \
	    $(OPENROAD_RUN) -log $(REVB)/$(TOP)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(REVB)/$(TOP)/6_final.v $(REVB)/$(TOP)/6_final.spef constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(@D)/

.PHONY: views-revb-top views-revb
views-revb-top: $(REVB_TOP_VIEWS)
views-revb: views-revb-slice views-revb-top

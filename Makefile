SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_DIR ?= build/vdc
PLATFORM_DIR ?= build/platform
# Results repeat at one thread count, so a full pass runs at this one. Twelve leave three cores
# to other work; CI runs its stages on eight.
VDC_THREADS ?= 12
VDC_VT ?= LVT RVT SLVT
VDC_NETLIST ?= $(BUILD_DIR)/1_synth.v
VDC_SDC ?= constraints/vdc.sdc
VDC_SCAN_TCL ?= flow/scan.tcl
VDC_OUT := $(BUILD_DIR)
VDC_SCAN_DEF ?= $(BUILD_DIR)/scan_chains.def
export BUILD_DIR PLATFORM_DIR VDC_THREADS VDC_VT VDC_NETLIST VDC_SDC VDC_SCAN_TCL VDC_OUT VDC_SCAN_DEF
export TMPDIR := /tmp

KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
TOOLS := $(shell openroad -version 2>&1; yosys -V 2>&1)

# content stamps
# A stage reruns when the hash of its inputs changes, never on dates alone, because a new
# checkout brings new dates while build/ is kept. The stamp is rewritten only on a change.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2) $(TOOLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

.PHONY: all synth platform floorplan global_place place cts global_route route eco route_check finish views rules signoff ci ci-function ci-early check check-scan model clean FORCE
all: place

# synthesis
RTL := $(sort $(wildcard rtl/*.sv rtl/*.v design.json))
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) flow/synth.tcl,)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	@test -s $@

synth: $(VDC_NETLIST)

# platform copy with the technology rules
KIT_VIEWS := $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_128x64.lef \
  $(wildcard $(KIT)/lib/NLDM/*_SS_nldm_*.lib* $(KIT)/lib/NLDM/*_FF_nldm_*.lib*) \
  $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_128x64.lib \
  $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl
$(STAMPS)/platform: FORCE
	$(call stamp,flow/platform.tcl $(KIT_VIEWS),$(VDC_VT))

$(PLATFORM_DIR)/platform.tcl: $(STAMPS)/platform
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/platform.tcl 2>&1 | tee $(LOGS)/platform.log > /dev/null

platform: $(PLATFORM_DIR)/platform.tcl

# floorplan, memories, pins, grid and taps
$(STAMPS)/floorplan: $(VDC_NETLIST) $(PLATFORM_DIR)/platform.tcl FORCE
	$(call stamp,$(VDC_NETLIST) $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/floorplan.tcl flow/pdn.tcl $(VDC_SCAN_TCL) $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log > /dev/null

floorplan: $(BUILD_DIR)/2_floorplan.odb

# global placement and scan stitching
$(STAMPS)/global_place: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/global_place.tcl $(VDC_SCAN_TCL) $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log > /dev/null

global_place: $(BUILD_DIR)/3_1_global_place.odb

# repair and detailed placement
$(STAMPS)/place: $(BUILD_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_1_global_place.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/place.tcl flow/check_constraints.tcl $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints.log > /dev/null
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log > /dev/null
	VDC_IMAGE_ODB=$@ VDC_IMAGE_BOXES=$(BUILD_DIR)/reports/3_place.boxes $(OPENROAD) flow/layout_boxes.tcl > $(LOGS)/3_place_image.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/reports/3_place.boxes $(BUILD_DIR)/reports/3_place.png

place: $(BUILD_DIR)/3_place.odb

# clock tree, timing repair with the tree
$(STAMPS)/cts: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_place.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/cts.tcl $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log > /dev/null

cts: $(BUILD_DIR)/4_cts.odb

# global route and repair on its parasitics
$(STAMPS)/global_route: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_cts.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/global_route.tcl $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/5_1_global_route.odb: $(STAMPS)/global_route
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log > /dev/null

global_route: $(BUILD_DIR)/5_1_global_route.odb

# detailed route
$(STAMPS)/route: $(BUILD_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_1_global_route.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/route.tcl $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	VDC_ROUTE_STEP=trunks $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route_trunks.log > /dev/null
	VDC_ROUTE_STEP=trunk_repair $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route_trunk_repair.log > /dev/null
	VDC_ROUTE_STEP=signals $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log > /dev/null

route: $(BUILD_DIR)/5_route.odb

# repair on extracted parasitics and an incremental route
$(STAMPS)/eco: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_route.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/eco.tcl $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/5_2_eco.odb: $(STAMPS)/eco
	VDC_ECO_STEP=extract $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco_extract.log > /dev/null
	VDC_ECO_STEP=repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco_repair.log > /dev/null
	VDC_ECO_STEP=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco_route.log > /dev/null

eco: $(BUILD_DIR)/5_2_eco.odb

# design rule check of the routed block, and a route of the nets under its markers
$(STAMPS)/route_check: $(BUILD_DIR)/5_2_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_2_eco.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/route.tcl flow/route_check.tcl,$(VDC_THREADS))

$(BUILD_DIR)/5_3_route_check.odb: $(STAMPS)/route_check
	VDC_ROUTE_CHECK_STEP=before $(OPENROAD) flow/route_check.tcl 2>&1 | tee $(LOGS)/5_3_route_check_before.log > /dev/null
	VDC_ROUTE_CHECK_STEP=repair $(OPENROAD) flow/route_check.tcl 2>&1 | tee $(LOGS)/5_3_route_check.log > /dev/null
	VDC_ROUTE_CHECK_STEP=check $(OPENROAD) flow/route_check.tcl 2>&1 | tee $(LOGS)/5_3_route_check_after.log > /dev/null

route_check: $(BUILD_DIR)/5_3_route_check.odb

# fill, final database and layout
$(STAMPS)/finish: $(BUILD_DIR)/5_3_route_check.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_3_route_check.odb $(PLATFORM_DIR)/platform.tcl flow/common.tcl flow/finish.tcl flow/stream_gds.py $(VDC_SDC),$(VDC_THREADS))

$(BUILD_DIR)/6_final.gds: $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log > /dev/null
	$(PYTHON_EXE) flow/stream_gds.py vdc $(BUILD_DIR)/6_final.def $@ 2>&1 | tee $(LOGS)/6_gds.log > /dev/null
	@test -s $@

finish: $(BUILD_DIR)/6_final.gds

# hand-off views
VIEWS := $(BUILD_DIR)/views
VIEW_FILES := $(addprefix $(VIEWS)/,vdc.gds vdc.lef vdc.v vdc_func.sdc vdc_shift.sdc vdc_slow.lib vdc_fast.lib \
  vdc_slow.spef vdc_fast.spef vdc_scan.def reserved_tracks.rpt clock_layers.rpt)

$(VIEWS)/vdc.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/vdc.lef: $(BUILD_DIR)/6_final.gds flow/views.tcl
	VDC_VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_abstract.log > /dev/null

$(VIEWS)/vdc.v: $(BUILD_DIR)/6_final.gds flow/views.tcl
	VDC_VIEW=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_netlist.log | grep '^netlist:'

$(VIEWS)/vdc_%.sdc: $(BUILD_DIR)/6_final.gds flow/views.tcl $(VDC_SDC)
	VDC_VIEW=constraints VDC_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*_sdc.log > /dev/null
	@test -s $@

# parasitics and timing model of one corner, from the functional constraints
$(VIEWS)/vdc_%.lib $(VIEWS)/vdc_%.spef: $(VIEWS)/vdc_func.sdc
	VDC_VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log > /dev/null
	@test -s $(VIEWS)/vdc_$*.lib && test -s $(VIEWS)/vdc_$*.spef

# the chain definition that scan stitching wrote, checked against the netlist
$(VIEWS)/vdc_scan.def: $(VDC_SCAN_DEF) $(VIEWS)/vdc.v flow/views.tcl
	cp $(VDC_SCAN_DEF) $@
	VDC_VIEW=scan VDC_SCAN_VIEW=$@ $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_scan.log | grep -E '^(scan|SCAN_VIEW)'

# A rule report goes into the set with the verdict it measured, and the rules target judges it.
# A report that ends without a verdict stops the set.
$(VIEWS)/%.rpt: $(BUILD_DIR)/6_final.gds flow/report_%.tcl
	@mkdir -p $(@D)
	VDC_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) flow/report_$*.tcl > $@.new 2>&1 || true
	tail -n 1 $@.new | grep -E '^(PASS|FAIL): '
	mv $@.new $@

views: $(VIEW_FILES)

# rule reports on the final database
rules: $(BUILD_DIR)/6_final.gds
	VDC_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) flow/report_reserved_tracks.tcl 2>&1 | tee $(LOGS)/reserved_tracks.log
	VDC_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) flow/report_clock_layers.tcl 2>&1 | tee $(LOGS)/clock_layers.log

# sign-off
# The views, the command, the rule reports and the project's own checks all run, even after a failure,
# and the target fails if any of them did. The configuration reads its files from build/vdc.
SIGNOFF_OUT ?= build/signoff/vdc-make
SIGNOFF_ARGS ?= --record
signoff: $(BUILD_DIR)/6_final.gds
	@test "$(BUILD_DIR)" = build/vdc || { echo "signoff/vdc.toml reads build/vdc, not $(BUILD_DIR)"; exit 1; }
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/vdc.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) rules || status=1; \
	$(MAKE) checks VDC_SKEW_SPEF=$(VIEWS)/vdc_slow.spef || status=1; \
	exit $$status

# floorplan and scan targets on the placed database
check: $(BUILD_DIR)/3_1_global_place.odb
	$(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints.log
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-scan: $(BUILD_DIR)/3_1_global_place.odb
	VDC_DB=$(BUILD_DIR)/3_1_global_place.odb $(OPENROAD) flow/check_scan.tcl 2>&1 | tee $(LOGS)/check_scan.log

# continuous integration
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
ci-function:
	signoff run signoff/vdc.toml --only $(SIGNOFF_FUNCTION) --out build/ci/function

ci-early: $(BUILD_DIR)/3_1_global_place.odb
	signoff run signoff/vdc.toml --early $(BUILD_DIR)/3_1_global_place.odb --out build/ci/early

ci: ci-function ci-early check check-scan

# cache protocol models, outside continuous integration
model:
	model/protocol/run.sh

clean:
	rm -rf $(BUILD_DIR) $(PLATFORM_DIR)

FORCE:

# the project's own checks of targets that signoff does not measure
include checks/checks.mk

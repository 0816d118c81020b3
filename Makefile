# Whirligig-WLEQ implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
NUM_CORES ?= 8
# Extra Tcl settings for every stage, as name value pairs, for example FLOW_OVERRIDES='floorplan(width) 80'
FLOW_OVERRIDES ?=
# Settings for scripts/check_floorplan.tcl alone, which rebuild nothing
CHECK_OVERRIDES ?=

export NUM_CORES FLOW_OVERRIDES PYTHON_EXE

partition := wleq_partition
slice := wleq_slice
partition_json := designs/wleq_partition.json
slice_json := design.json

rtl_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# Content stamps
# A stage runs again when the hash of its inputs changes, not their dates: the stamp file is rewritten only then.
# Each output depends on its stamp alone, and each stamp on the stages before it, which only orders the work.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

.PHONY: all platform partition slice ci-flow test-vt test-checks FORCE
all: gds-partition views-partition gds-slice

# Platform without SLVT
platform: $(BUILD)/platform/platform.tcl

$(BUILD)/platform/stamp: FORCE
	$(call stamp,scripts/setup_platform.tcl,$(FLOW_HOME))

$(BUILD)/platform/platform.tcl: $(BUILD)/platform/stamp
	tclsh scripts/setup_platform.tcl $(BUILD)/platform

common_tcl := flow/common/config.tcl flow/common/open.tcl flow/common/checks.tcl
eco_scripts := flow/common/extract.tcl flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_common.tcl scripts/eco.sh

# Stage rules for one level: $(1) is partition or slice
define level_rules
$(1)_dir := $(BUILD)/$$($(1))
$(1)_rtl := $$(call rtl_files,$$($(1)_json))
$(1)_settings := flow/common/config.tcl flow/$$($(1))/config.tcl
$(1)_sdc := constraints/$$($(1)).func.sdc constraints/$$($(1)).shift.sdc

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) check-$(1)
synth-$(1): $$($(1)_dir)/synth.v
floorplan-$(1): $$($(1)_dir)/floorplan.odb
pdn-$(1): $$($(1)_dir)/pdn.odb
place-$(1): $$($(1)_dir)/place.odb

$$($(1)_dir)/synth.stamp: FORCE $(BUILD)/platform/platform.tcl
	$$(call stamp,$$($(1)_json) $$($(1)_rtl) flow/common/synth.tcl flow/common/abc.script $$($(1)_settings) $(BUILD)/platform/platform.tcl,$$(FLOW_OVERRIDES))

$$($(1)_dir)/synth.v: $$($(1)_dir)/synth.stamp
	@mkdir -p $$($(1)_dir)/logs $$($(1)_dir)/reports
	LEVEL=$$($(1)) OUT=$$($(1)_dir) RTL_FILES="$$($(1)_rtl)" $(YOSYS) -c flow/common/synth.tcl > $$($(1)_dir)/logs/synth.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/synth.log; exit 1; }
	@grep -A3 "Chip area" $$($(1)_dir)/reports/synth_stat.txt | head -4 || true

$$($(1)_dir)/floorplan.stamp: FORCE $$($(1)_dir)/synth.v $$($(1)_views)
	$$(call stamp,$$($(1)_dir)/synth.v $$($(1)_dir)/synchronizers.txt $$($(1)_sdc) $(common_tcl) flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/$$($(1))/floorplan.tcl $$($(1)_settings) $$($(1)_views),$$(FLOW_OVERRIDES))

$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/floorplan.tcl > $$($(1)_dir)/logs/floorplan.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/floorplan.log; exit 1; }

$$($(1)_dir)/pdn.stamp: FORCE $$($(1)_dir)/floorplan.odb
	$$(call stamp,$$($(1)_dir)/floorplan.odb $(common_tcl) flow/common/pdn.tcl flow/$$($(1))/pdn.tcl $$($(1)_settings),$$(FLOW_OVERRIDES))

$$($(1)_dir)/pdn.odb: $$($(1)_dir)/pdn.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/pdn.tcl > $$($(1)_dir)/logs/pdn.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/pdn.log; exit 1; }

$$($(1)_dir)/place.stamp: FORCE $$($(1)_dir)/pdn.odb
	$$(call stamp,$$($(1)_dir)/pdn.odb $$($(1)_sdc) $(common_tcl) flow/common/place.tcl flow/common/scan_stitch.tcl flow/$$($(1))/floorplan.tcl $$($(1)_settings),$$(FLOW_OVERRIDES))

$$($(1)_dir)/place.odb: $$($(1)_dir)/place.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/place.tcl > $$($(1)_dir)/logs/place.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/place.log; exit 1; }
	@grep -E "^(wns|tns|hold|utilization)" $$($(1)_dir)/reports/place_summary.txt || true

$$($(1)_dir)/cts.stamp: FORCE $$($(1)_dir)/place.odb
	$$(call stamp,$$($(1)_dir)/place.odb $$($(1)_sdc) $(common_tcl) flow/common/cts.tcl $$($(1)_settings),$$(FLOW_OVERRIDES))

$$($(1)_dir)/cts.odb: $$($(1)_dir)/cts.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/cts.tcl > $$($(1)_dir)/logs/cts.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/cts.log; exit 1; }
	@cat $$($(1)_dir)/reports/cts_summary.txt

$$($(1)_dir)/route.stamp: FORCE $$($(1)_dir)/cts.odb
	$$(call stamp,$$($(1)_dir)/cts.odb $$($(1)_sdc) $(common_tcl) flow/common/route.tcl $$($(1)_settings),$$(FLOW_OVERRIDES))

$$($(1)_dir)/route.odb: $$($(1)_dir)/route.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/route.tcl > $$($(1)_dir)/logs/route.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/route.log; exit 1; }
	@cat $$($(1)_dir)/reports/groute_summary.txt

# ECO on extracted parasitics: a copy of the routed database where nothing violates
$$($(1)_dir)/eco.stamp: FORCE $$($(1)_dir)/route.odb
	$$(call stamp,$$($(1)_dir)/route.odb $$($(1)_sdc) $(common_tcl) $$(eco_scripts) $$($(1)_settings),$$(FLOW_OVERRIDES))

$$($(1)_dir)/eco.odb: $$($(1)_dir)/eco.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) OPENROAD=$(OPENROAD) scripts/eco.sh
	@cat $$($(1)_dir)/reports/eco_summary.txt

$$($(1)_dir)/final.stamp: FORCE $$($(1)_dir)/eco.odb
	$$(call stamp,$$($(1)_dir)/eco.odb $$($(1)_sdc) $(common_tcl) flow/common/final.tcl $$($(1)_settings),$$(FLOW_OVERRIDES))

$$($(1)_dir)/final.odb: $$($(1)_dir)/final.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/final.tcl > $$($(1)_dir)/logs/final.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/final.log; exit 1; }
	@cat $$($(1)_dir)/reports/final_summary.txt

$$($(1)_dir)/gds.stamp: FORCE $$($(1)_dir)/final.odb $$($(1)_gds_inputs)
	$$(call stamp,$$($(1)_dir)/final.def scripts/stream_gds.sh $$($(1)_gds_inputs),)

$$($(1)_dir)/final.gds: $$($(1)_dir)/gds.stamp
	LEVEL=$$($(1)) OUT=$$($(1)_dir) scripts/stream_gds.sh > $$($(1)_dir)/logs/gds.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/gds.log; exit 1; }

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1): $$($(1)_dir)/cts.odb
route-$(1): $$($(1)_dir)/route.odb
eco-$(1): $$($(1)_dir)/eco.odb
final-$(1): $$($(1)_dir)/final.odb
gds-$(1): $$($(1)_dir)/final.gds

check-$(1): $$($(1)_dir)/place.odb
	LEVEL=$$($(1)) OUT=$$($(1)_dir) CHECK_OVERRIDES='$$(CHECK_OVERRIDES)' $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | grep -v STA-1212 | tee $$($(1)_dir)/logs/check_floorplan.log

clean-$(1):
	rm -rf $$($(1)_dir)
endef

# The top reads the partition as a hard macro, and streams its layout
slice_views = $(BUILD)/$(partition)/views/$(partition).lef $(foreach corner,SS TT FF,$(BUILD)/$(partition)/views/$(partition)_$(corner).lib)
slice_gds_inputs = $(BUILD)/$(partition)/final.gds $(BUILD)/$(partition)/views/$(partition).lef
partition_gds_inputs =

$(eval $(call level_rules,partition))
$(eval $(call level_rules,slice))

# Partition views for the top: abstract LEF and one Liberty model per corner, each corner in its own session
.PHONY: views-partition
views-partition: $(slice_views)

$(partition_dir)/views.stamp: FORCE $(partition_dir)/final.odb
	$(call stamp,$(partition_dir)/final.odb $(partition_dir)/final.spef constraints/$(partition).func.sdc $(common_tcl) flow/common/views.tcl $(partition_settings),$(FLOW_OVERRIDES))

$(BUILD)/$(partition)/views/$(partition).lef: $(partition_dir)/views.stamp
	@mkdir -p $(partition_dir)/views
	LEVEL=$(partition) OUT=$(partition_dir) CORNER=SS VIEW=lef $(OPENROAD) -exit -no_init flow/common/views.tcl > $(partition_dir)/logs/views_lef.log 2>&1 \
	  || { tail -30 $(partition_dir)/logs/views_lef.log; exit 1; }

$(BUILD)/$(partition)/views/$(partition)_%.lib: $(partition_dir)/views.stamp
	@mkdir -p $(partition_dir)/views
	LEVEL=$(partition) OUT=$(partition_dir) CORNER=$* VIEW=lib $(OPENROAD) -exit -no_init flow/common/views.tcl > $(partition_dir)/logs/views_$*.log 2>&1 \
	  || { tail -30 $(partition_dir)/logs/views_$*.log; exit 1; }

partition: place-partition views-partition
slice: place-slice

# Vt count: a clean netlist passes, an SLVT cell in a netlist or a GDS fails
test-vt:
	$(PYTHON_EXE) scripts/count_vt.py tests/cases/vt_clean_netlist.v
	! $(PYTHON_EXE) scripts/count_vt.py tests/cases/vt_slvt_netlist.v
	@mkdir -p $(BUILD)/$(partition)/tests
	$(PYTHON_EXE) tests/cases/vt_slvt_gds.py $(BUILD)/$(partition)/tests/vt_slvt.gds
	! $(PYTHON_EXE) scripts/count_vt.py $(BUILD)/$(partition)/tests/vt_slvt.gds
	@echo "test-vt: 4 passed, 0 failed"

# Each stage check fails once on a bad input: an SDC without port delays, an SDC naming a missing port,
# an outline too short for the SRAM, an SRAM moved out of the core, supply pins that match no
# pattern, a wrong pin edge, clock pins beyond reach of their driver, an output port net with a second load,
# a block clock pin over its slew, a register clock pin over its slew, and a slew report line the ECO cannot read
test_dir := $(BUILD)/$(partition)/tests
expect_failure = { if $(1) > $(test_dir)/$(2).log 2>&1; then echo "$(2): passed, but must fail"; exit 1; fi; \
	grep -q "$(3)" $(test_dir)/$(2).log || { echo "$(2): failed for another reason"; tail -5 $(test_dir)/$(2).log; exit 1; }; \
	echo "$(2): fails as it must"; }

test-checks: $(partition_dir)/place.odb
	@rm -rf $(test_dir)/macro $(test_dir)/supply && mkdir -p $(test_dir)/macro $(test_dir)/supply
	@cp $(partition_dir)/synth.v $(partition_dir)/synchronizers.txt $(test_dir)/macro/
	@cp $(partition_dir)/floorplan.odb $(test_dir)/supply/
	@$(call expect_failure,LEVEL=$(partition) OUT=$(partition_dir) SDC=tests/cases/vt_unconstrained.sdc $(OPENROAD) -exit -no_init flow/common/check_sdc.tcl,unconstrained,check_setup found)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(partition_dir) SDC=tests/cases/vt_unmatched.sdc $(OPENROAD) -exit -no_init flow/common/check_sdc.tcl,unmatched,win_sample' not found)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(test_dir)/macro FLOW_OVERRIDES='floorplan(height) 80' $(OPENROAD) -exit -no_init flow/common/floorplan.tcl,macro_outline,outside of the core)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(partition_dir) $(OPENROAD) -exit -no_init tests/cases/vt_macro_outside.tcl,macro_moved,illegal macros)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(test_dir)/supply FLOW_OVERRIDES='pdn(ground_pins) {^VSSX$$}' $(OPENROAD) -exit -no_init flow/common/pdn.tcl,supply,supply pins unconnected)
	@$(call expect_failure,$(MAKE) -s check-partition CHECK_OVERRIDES='check(pin_edges) {* north}',floorplan,is on the south edge, not north)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(partition_dir) $(OPENROAD) -exit -no_init tests/cases/vt_clock_reach.tcl,clock_reach,clock nets with sinks beyond)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(partition_dir) $(OPENROAD) -exit -no_init tests/cases/vt_port_buffer.tcl,port_buffer,port nets with other cells)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(partition_dir) $(OPENROAD) -exit -no_init tests/cases/vt_block_clock.tcl,block_clock,block clock pins over 5 ps)
	@$(call expect_failure,LEVEL=$(partition) OUT=$(partition_dir) $(OPENROAD) -exit -no_init tests/cases/vt_clock_slew.tcl,clock_slew,register clock pins over)
	@$(call expect_failure,tclsh tests/cases/vt_electrical_report.tcl $(test_dir)/electrical.rpt,electrical_report,unparsed line)
	@echo "test-checks: 11 passed, 0 failed"

# Hand-off of both levels to the chip team: views, layouts, netlists, parasitics, constraints and Vt counts,
# with the checks that the views are the top's and that the top GDS holds its partitions
HANDOFF_RUN ?= unnamed
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_TEST ?= $(BUILD)/handoff_tests

.PHONY: handoff test-handoff
handoff: gds-partition views-partition gds-slice final-partition final-slice
	$(PYTHON_EXE) scripts/handoff.py assemble $(BUILD) $(BUILD)/handoff --run $(HANDOFF_RUN)

# Each check passes on a good input and fails once on a bad one: a timing view changed by one line, and a top
# GDS with seven partitions. Reads the partition's views from HANDOFF_BUILD and builds nothing.
test-handoff: test_dir := $(HANDOFF_TEST)
test-handoff:
	@rm -rf $(test_dir) && mkdir -p $(test_dir)/good/$(partition) $(test_dir)/bad/$(partition)
	@cp $(HANDOFF_BUILD)/$(partition)/views/* $(test_dir)/good/$(partition)/
	@cp $(HANDOFF_BUILD)/$(partition)/views/* $(test_dir)/bad/$(partition)/
	@echo "/* changed after sign-off */" >> $(test_dir)/bad/$(partition)/$(partition)_TT.lib
	$(PYTHON_EXE) scripts/handoff.py check-views $(HANDOFF_BUILD) $(test_dir)/good > $(test_dir)/views_good.log
	@$(call expect_failure,$(PYTHON_EXE) scripts/handoff.py check-views $(HANDOFF_BUILD) $(test_dir)/bad,views_changed,$(partition)_TT.lib differs)
	$(PYTHON_EXE) tests/handoff/partition_gds.py $(test_dir)/eight.gds 8
	$(PYTHON_EXE) scripts/handoff.py check-gds $(test_dir)/eight.gds > $(test_dir)/gds_good.log
	$(PYTHON_EXE) tests/handoff/partition_gds.py $(test_dir)/seven.gds 7
	@$(call expect_failure,$(PYTHON_EXE) scripts/handoff.py check-gds $(test_dir)/seven.gds,gds_seven,7 instances of $(partition))
	@echo "test-handoff: 4 passed, 0 failed"

# CI: the partition through placement with its checks, and the early sign-off run at both levels
ci-flow: place-partition check-partition test-vt test-checks $(slice_dir)/synth.v
	signoff run signoff/$(partition).toml --early $(partition_dir)/place.odb
	signoff run signoff/$(slice).toml --early $(slice_dir)/synth.v

# The README's test command: model, cases, reset run, sign-off of sources at both levels, and the CI flow
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole sign-off from a clean checkout: both levels to GDS, the sign-off command and the own scripts (hours)
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Pictures for runs/images, drawn from the databases and sign-off results already in the build folder
# They never start a build, so the top's stage scripts run by hand (run F3) still give pictures.
PICTURE_DIR ?= runs/images
PICTURE_STAGE ?= final
picture_work := $(BUILD)/pictures

# Raster data, then the picture: $(1) kind, $(2) database, $(3) picture name, $(4) options
define picture
	@mkdir -p $(picture_work) $(PICTURE_DIR)
	$(OPENROAD) -python -no_splash -threads 1 scripts/picture_data.py $(1) $(2) $(picture_work)/$(3).npz $(4) > $(picture_work)/$(3).log 2>&1 \
	  || { tail -20 $(picture_work)/$(3).log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/draw_picture.py -rd data=$(picture_work)/$(3).npz -rd png=$(PICTURE_DIR)/$(3).png
	@grep -v '^\[' $(picture_work)/$(3).log
endef

.PHONY: pictures picture-units picture-congestion picture-ir
pictures: picture-units picture-congestion picture-ir

picture-units:
	$(call picture,units,$(partition_dir)/$(PICTURE_STAGE).odb,$(partition)_$(PICTURE_STAGE),--width 480 --stage $(PICTURE_STAGE))
	$(call picture,units,$(slice_dir)/$(PICTURE_STAGE).odb,$(slice)_$(PICTURE_STAGE),--inner $(partition_dir)/$(PICTURE_STAGE).odb --stage $(PICTURE_STAGE))

picture-congestion:
	$(call picture,congestion,$(slice_dir)/final.odb,$(slice)_congestion,--inner $(partition_dir)/final.odb)

picture-ir:
	$(call picture,ir,$(slice_dir)/final.odb,$(slice)_ir_drop,--inner $(partition_dir)/final.odb --ir $(BUILD)/signoff/$(slice)/ir --sources signoff/$(slice).toml)

# Trial global route of a placed level, for its overflow and congestion before the clock tree
.PHONY: groute-partition groute-slice
groute-partition: $(partition_dir)/place.odb
	LEVEL=$(partition) OUT=$(partition_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/global_route.tcl > $(partition_dir)/logs/groute.log 2>&1
	@grep -A12 "Final congestion report" $(partition_dir)/logs/groute.log | tail -10
groute-slice: $(slice_dir)/place.odb
	LEVEL=$(slice) OUT=$(slice_dir) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/global_route.tcl > $(slice_dir)/logs/groute.log 2>&1
	@grep -A12 "Final congestion report" $(slice_dir)/logs/groute.log | tail -10

# Cut spacing of the top's supply vias above M6, and its failure on a grid without the M6 to M7 cut pitch
.PHONY: check-grid-slice test-grid-slice
check-grid-slice: $(slice_dir)/pdn.odb
	ODB=$< $(OPENROAD) -exit -no_init -threads 1 scripts/check_grid_vias.tcl 2>&1 | tee $(slice_dir)/logs/check_grid_vias.log

test-grid-slice: test_dir := $(slice_dir)/tests
test-grid-slice: $(slice_dir)/floorplan.odb
	@mkdir -p $(test_dir)/grid
	sed 's/ -cut_pitch {0.078 0.078}//' flow/$(slice)/pdn.tcl > $(test_dir)/grid/pdn.tcl
	LEVEL=$(slice) OUT=$(test_dir)/grid PDN=$(test_dir)/grid/pdn.tcl DB=$< $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/pdn_rebuild.tcl > $(test_dir)/grid/rebuild.log 2>&1 || { tail -20 $(test_dir)/grid/rebuild.log; exit 1; }
	@$(call expect_failure,ODB=$(test_dir)/grid/pdn_rebuilt.odb $(OPENROAD) -exit -no_init -threads 1 scripts/check_grid_vias.tcl,grid_vias,V6 spacing)

# Scan shift simulation of each level's netlist, the top with the partition netlist under its eight instances
# The routed netlists by default; test-scan uses the placed partition, so that it runs before routing
SCAN_PARTITION_NETLIST ?= $(partition_dir)/final.v
SCAN_SLICE_NETLIST ?= $(slice_dir)/final.v
SCAN_TEST_NETLIST ?= $(partition_dir)/place.v

.PHONY: scan-partition scan-slice test-scan
$(partition_dir)/final.v: $(partition_dir)/final.odb ;
$(slice_dir)/final.v: $(slice_dir)/final.odb ;
$(partition_dir)/place.v $(slice_dir)/place.v: %.v: %.odb scripts/write_netlist.tcl
	ODB=$< NETLIST=$@ $(OPENROAD) -exit -no_init scripts/write_netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
	  || { tail -30 $(@D)/logs/netlist.log; exit 1; }

scan-partition: $(SCAN_PARTITION_NETLIST)
	scripts/scan_shift.sh $(partition) $(SCAN_PARTITION_NETLIST)

scan-slice: $(SCAN_SLICE_NETLIST) $(SCAN_PARTITION_NETLIST)
	scripts/scan_shift.sh $(slice) $(SCAN_SLICE_NETLIST) $(SCAN_PARTITION_NETLIST)

# The partition netlist passes, and fails once with a scan input cut and once with a scan enable tied low
test-scan: $(SCAN_TEST_NETLIST)
	@mkdir -p $(test_dir)
	OUT=$(test_dir)/scan_good scripts/scan_shift.sh $(partition) $(SCAN_TEST_NETLIST) > $(test_dir)/scan_good.log 2>&1 \
	  || { tail -20 $(test_dir)/scan_good.log; exit 1; }
	$(PYTHON_EXE) tests/scan/break_chain.py $(SCAN_TEST_NETLIST) $(test_dir)/scan_cut.v cut
	@$(call expect_failure,OUT=$(test_dir)/scan_cut scripts/scan_shift.sh $(partition) $(test_dir)/scan_cut.v,scan_cut,X at scan_out)
	$(PYTHON_EXE) tests/scan/break_chain.py $(SCAN_TEST_NETLIST) $(test_dir)/scan_enable.v enable
	@$(call expect_failure,OUT=$(test_dir)/scan_enable scripts/scan_shift.sh $(partition) $(test_dir)/scan_enable.v,scan_enable,bits differ after)
	@echo "test-scan: 3 passed, 0 failed"

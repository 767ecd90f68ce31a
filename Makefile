include tools/tools.mk
include model/model.mk
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

RTL_FILES ?= $(sort $(wildcard rtl/*.v))

LEVELS := src_slice jujube_src

.PHONY: all synth synth-slice synth-top place place-slice place-top check-floorplan equiv equiv-slice equiv-top pictures clean FORCE
.PHONY: route route-slice route-top gds views routed-pictures
all: place

synth: synth-slice synth-top
synth-slice: build/src_slice/synth.v
synth-top: build/jujube_src/synth.v

place: place-slice place-top
place-slice: build/src_slice/6_detail_place.def build/src_slice/abstract/src_slice.lef
place-top: build/jujube_src/6_detail_place.def

# A stage reruns when the content of its inputs changes, not their dates: each .sum
# lists the inputs' hashes and is rewritten only when one of them differs.
define write_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

sdc_files = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/environment.sdc \
	$(wildcard constraints/$(1)_budgets.sdc)
macro_files = $(subst $$PLATFORM_DIR,$(PLATFORM_DIR),$(shell awk '$$1 == "$(1)" && $$3 ~ /$(2)/ {print $$4}' flow/macros.txt))
leaf_libs = $(subst $$PLATFORM_DIR,$(PLATFORM_DIR),$(shell awk '$$1 == "$(1)" && $$3 == "lib_SS" && $$2 !~ /^($(subst $(eval) ,|,$(LEVELS)))$$/ {print $$4}' flow/macros.txt))
flow_common = flow/common.tcl flow/platform.tcl flow/macro_views.tcl flow/macros.txt flow/$(1)/settings.tcl
script_name = $(subst $(firstword $(subst _, ,$(1)))_,,$(1))
stage_script = $(if $(wildcard flow/$(1)/$(call script_name,$(2)).tcl),flow/$(1)/$(call script_name,$(2)).tcl,flow/$(call script_name,$(2)).tcl)
run_stage = LEVEL=$(1) SDC=constraints/$(1)_func.sdc $(LAYOUT) -log build/$(1)/$(2).log $(call stage_script,$(1),$(2))

# synthesis
define synthesis_rules
build/$(1)/synth.sum: $(RTL_FILES) $(SYNTHESIS_SCRIPTS) flow/platform.tcl flow/macro_views.tcl flow/macros.txt \
		$(call leaf_libs,$(1)) $(call sdc_files,$(1)) FORCE
	$$(write_sum)

build/$(1)/synth.v: build/$(1)/synth.sum
	$(SYNTHESIS) $(1) constraints/$(1)_func.sdc $$@ $(RTL_FILES) > build/$(1)/synth.log 2>&1 \
		|| { tail -20 build/$(1)/synth.log; exit 1; }
	@grep -A3 'FLOW-040' build/$(1)/synth.log | head -3
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# layout stages, each from the checkpoint before it
define stage_rules
build/$(1)/$(2).sum: $(3) $(call stage_script,$(1),$(2)) $(call flow_common,$(1)) \
		$(call macro_files,$(1),lef|lib_SS) $(call sdc_files,$(1)) FORCE
	$$(write_sum)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	$(call run_stage,$(1),$(2)) > /dev/null || { tail -20 build/$(1)/$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),1_floorplan,build/$(level)/synth.v)))
STAGE_PAIRS := 1_floorplan:2_grid 2_grid:3_scan 3_scan:4_global_place 4_global_place:5_stitch 5_stitch:6_detail_place
$(foreach level,$(LEVELS),$(foreach pair,$(STAGE_PAIRS),$(eval $(call stage_rules,$(level),$(word 2,$(subst :, ,$(pair))),build/$(level)/$(word 1,$(subst :, ,$(pair))).odb))))

build/%/6_detail_place.def: build/%/6_detail_place.odb
	@test -f $@

# clock tree, global and detailed routing, an ECO on the extracted wires, and fillers, timed
# at SS and FF
route: route-slice route-top
route-slice: build/src_slice/10_finish.def
route-top: build/jujube_src/10_finish.def

route_common = $(call flow_common,$(1)) flow/corners.tcl flow/$(1)/route_settings.tcl
define route_stage_rules
build/$(1)/$(2).sum: $(3) $(call stage_script,$(1),$(2)) $(call route_common,$(1)) \
		$(call macro_files,$(1),lef|lib_SS|lib_FF) $(call sdc_files,$(1)) FORCE
	$$(write_sum)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	$(call run_stage,$(1),$(2)) > /dev/null || { tail -20 build/$(1)/$(2).log; exit 1; }
endef
ROUTE_PAIRS := 6_detail_place:7_cts 7_cts:8_global_route 8_global_route:9_detail_route 9_detail_route:9_eco \
	9_eco:10_finish
$(foreach level,$(LEVELS),$(foreach pair,$(ROUTE_PAIRS),$(eval $(call route_stage_rules,$(level),$(word 2,$(subst :, ,$(pair))),build/$(level)/$(word 1,$(subst :, ,$(pair))).odb))))

build/%/10_finish.def build/%/10_finish.v: build/%/10_finish.odb
	@test -f $@

# hand-off views of the routed slice, one corner a session; the top reads them by the macro list
SLICE_VIEWS := $(addprefix build/src_slice/views/src_slice,.lef .v .sdc $(foreach corner,SS FF TT,_$(corner).lib _$(corner).spef))
views: $(SLICE_VIEWS)

build/src_slice/views.sum: build/src_slice/10_finish.odb flow/views.tcl flow/shapes.tcl $(call flow_common,src_slice) \
		$(call macro_files,src_slice,lef|lib) $(call sdc_files,src_slice) FORCE
	$(write_sum)

$(SLICE_VIEWS) &: build/src_slice/views.sum
	for corner in SS FF TT; do \
		CORNER=$$corner LEVEL=src_slice SDC=constraints/src_slice_func.sdc $(LAYOUT) -log build/src_slice/views_$$corner.log \
			flow/views.tcl > /dev/null || { tail -20 build/src_slice/views_$$corner.log; exit 1; }; \
	done

# hand-off views of the routed top, a session for each corner; the SS one also writes the
# abstract and the netlist
top_views = $(addprefix build/jujube_src/views/jujube_src,_$(1).lib _$(1).spef $(if $(filter SS,$(1)),.lef .v))
TOP_VIEWS := $(foreach corner,SS FF TT,$(call top_views,$(corner)))
views: $(TOP_VIEWS)

build/jujube_src/views.sum: build/jujube_src/10_finish.odb flow/jujube_src/views.tcl flow/shapes.tcl \
		$(call flow_common,jujube_src) $(call macro_files,jujube_src,lef|lib) $(call sdc_files,jujube_src) FORCE
	$(write_sum)

define top_view_rule
$(call top_views,$(1)) &: build/jujube_src/views.sum
	CORNER=$(1) LEVEL=jujube_src SDC=constraints/jujube_src_func.sdc $$(LAYOUT) -log build/jujube_src/views_$(1).log \
		flow/jujube_src/views.tcl > /dev/null || { tail -20 build/jujube_src/views_$(1).log; exit 1; }
endef
$(foreach corner,SS FF TT,$(eval $(call top_view_rule,$(corner))))

# Hand-off constraints of each level, mode and corner, which load without the constraints'
# helper: the timer writes them back after reading them on the hand-off netlist with the
# corner's cells and parasitics, one corner a session.
SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	build/$(level)/views/$(level)_$(mode)_$(corner).sdc)))
views: $(HANDOFF_SDC)

define handoff_sdc_rule
build/$(1)/handoff_$(2)_$(3).sum: build/$(1)/views/$(1).v build/$(1)/views/$(1)_$(3).spef flow/handoff_sdc.tcl \
		flow/platform.tcl flow/macro_views.tcl flow/macros.txt $(call macro_files,$(1),lib_$(3)) $(call sdc_files,$(1)) \
		$(SDC_HELPER) FORCE
	$$(write_sum)

build/$(1)/views/$(1)_$(2)_$(3).sdc: build/$(1)/handoff_$(2)_$(3).sum
	LEVEL=$(1) MODE=$(2) CORNER=$(3) $$(LAYOUT) -log build/$(1)/handoff_$(2)_$(3).log flow/handoff_sdc.tcl > /dev/null \
		|| { tail -20 build/$(1)/handoff_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Checks of the hand-off views: each abstract against the routed DEF, each timing view against
# the layout tool's own times at its corner alone, each netlist against the one that make equiv
# proves, and the hand-off constraints against the source constraints on the same views. Each
# abstract is also read back by OpenROAD (the pictures' command) with the kit's technology LEF.
# VIEWS_CASE names a folder of broken copies that stand in for the views of the same name;
# check-views-cases makes them and must see each fail.
VIEW_CHECKS := build/checks/views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LIBS := $(foreach corner,SS TT FF,--kit-lib $(corner)=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)
.PHONY: check-views check-handoff-sdc check-views-cases

level_views = build/$(1)/views/$(1).v build/$(1)/views/$(1)_$(2).spef $(call macro_files,$(1),lib_$(2)) \
	flow/platform.tcl flow/macro_views.tcl flow/macros.txt
define view_arrivals_rule
$(VIEW_CHECKS)/arrivals/$(1)_$(2).txt: scripts/view_arrivals.tcl $(call level_views,$(1),$(2)) $(call sdc_files,$(1)) $(SDC_HELPER)
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(2) REPORT=$$@ $$(LAYOUT) -log $(VIEW_CHECKS)/arrivals/$(1)_$(2).log scripts/view_arrivals.tcl \
		> /dev/null || { tail -20 $(VIEW_CHECKS)/arrivals/$(1)_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach corner,SS TT FF,$(eval $(call view_arrivals_rule,$(level),$(corner)))))

check-views: $(SLICE_VIEWS) $(TOP_VIEWS) $(foreach level,$(LEVELS),build/$(level)/10_finish.def \
		$(foreach corner,SS TT FF,$(VIEW_CHECKS)/arrivals/$(level)_$(corner).txt))
	@mkdir -p $(VIEW_CHECKS)
	@status=0; for level in $(LEVELS); do \
		lef=build/$$level/views/$$level.lef; \
		if [ -n "$(VIEWS_CASE)" ] && [ -f "$(VIEWS_CASE)/$$level.lef" ]; then lef=$(VIEWS_CASE)/$$level.lef; fi; \
		rm -f $(VIEW_CHECKS)/lef_load_$$level.txt; \
		TECH_LEF=$(TECH_LEF) LEF=$$lef LEVEL=$$level REPORT=$(VIEW_CHECKS)/lef_load_$$level.txt \
			$(PICTURE) scripts/lef_load.tcl > $(VIEW_CHECKS)/lef_load_$$level.log 2>&1; \
		python3 scripts/check_views.py views --level $$level --views build/$$level/views --routed-def build/$$level/10_finish.def \
			--tech $(TECH_LEF) --lef-load $(VIEW_CHECKS)/lef_load_$$level.txt --arrivals $(VIEW_CHECKS)/arrivals \
			--proved build/$$level/10_finish.v $(KIT_LIBS) $(if $(VIEWS_CASE),--case $(VIEWS_CASE)) \
			> $(VIEW_CHECKS)/$$level.txt 2>&1 || status=1; \
		cat $(VIEW_CHECKS)/$$level.txt; \
	done; exit $$status

# worst slack from the source constraints and from the hand-off file, each in a session of its own
define handoff_timing_rule
$(VIEW_CHECKS)/sdc/$(1)_$(2)_$(3)_source.txt: scripts/handoff_timing.tcl $(call level_views,$(1),$(3)) $(call sdc_files,$(1)) $(SDC_HELPER)
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) ROLE=source SDC=constraints/$(1)_$(2).sdc REPORT=$$@ \
		$$(LAYOUT) -log $$(@:.txt=.log) scripts/handoff_timing.tcl > /dev/null || { tail -20 $$(@:.txt=.log); exit 1; }

$(VIEW_CHECKS)/sdc/$(1)_$(2)_$(3)_handoff.txt: scripts/handoff_timing.tcl $(call level_views,$(1),$(3)) \
		build/$(1)/views/$(1)_$(2)_$(3).sdc
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) ROLE=handoff SDC=build/$(1)/views/$(1)_$(2)_$(3).sdc REPORT=$$@ \
		$$(LAYOUT) -log $$(@:.txt=.log) scripts/handoff_timing.tcl > /dev/null || { tail -20 $$(@:.txt=.log); exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	$(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))

check-handoff-sdc: $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach role,source handoff,\
		$(VIEW_CHECKS)/sdc/$(level)_$(mode)_$(corner)_$(role).txt))))
	@status=0; for level in $(LEVELS); do \
		python3 scripts/check_views.py sdc --level $$level --reports $(VIEW_CHECKS)/sdc > $(VIEW_CHECKS)/sdc_$$level.txt 2>&1 \
			|| status=1; \
		cat $(VIEW_CHECKS)/sdc_$$level.txt; \
	done; exit $$status

check-views-cases: $(foreach corner,SS TT FF,$(VIEW_CHECKS)/arrivals/jujube_src_$(corner).txt) \
		$(foreach corner,SS TT,$(VIEW_CHECKS)/sdc/jujube_src_func_$(corner)_source.txt)
	LAYOUT="$(LAYOUT)" MAKE="$(MAKE)" sh tests/cases/views/run_cases.sh

# GDS of each routed level: the kit's cells, and the GDS of each macro that has one; a macro
# without a GDS stays an empty black box
gds: build/src_slice/src_slice.gds build/jujube_src/jujube_src.gds

CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
black_boxes := $(filter-out $(shell awk '$$3 == "gds" {print $$2}' flow/macros.txt),$(shell awk '$$3 == "lef" {print $$2}' flow/macros.txt))
define gds_rules
build/$(1)/$(1).gds: build/$(1)/10_finish.def scripts/merge_gds.py flow/macros.txt $(call macro_files,$(1),lef|gds)
	$(GDS_MERGE) scripts/merge_gds.py -rd top=$(1) -rd design=$$< -rd out=$$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(call macro_files,$(1),lef)" \
		-rd gds="$(CELL_GDS) $(call macro_files,$(1),gds)" -rd black_boxes="$(black_boxes)" \
		> build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }
	@grep merge_gds build/$(1)/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# slice views for the top, from the placed slice
build/src_slice/abstract.sum: build/src_slice/6_detail_place.odb flow/abstract.tcl $(call flow_common,src_slice) \
		$(call macro_files,src_slice,lef|lib) $(call sdc_files,src_slice) FORCE
	$(write_sum)

build/src_slice/abstract/src_slice.lef $(foreach corner,SS FF TT,build/src_slice/abstract/src_slice_$(corner).lib) &: build/src_slice/abstract.sum
	for corner in SS FF TT; do \
		CORNER=$$corner LEVEL=src_slice SDC=constraints/src_slice_func.sdc $(LAYOUT) -log build/src_slice/abstract_$$corner.log \
			flow/abstract.tcl > /dev/null || { tail -20 build/src_slice/abstract_$$corner.log; exit 1; }; \
	done

# pictures of the placed and routed levels
routed-pictures: build/src_slice/src_slice_routed.png build/jujube_src/jujube_src_routed.png
pictures: build/src_slice/src_slice_placed.png build/jujube_src/jujube_src_placed.png
define picture_rules
build/$(1)/$(1)_placed.png: build/$(1)/6_detail_place.def scripts/picture.tcl
	LEVEL=$(1) $(PICTURE) scripts/picture.tcl > build/$(1)/picture.log 2>&1 || { tail build/$(1)/picture.log; exit 1; }

build/$(1)/$(1)_routed.png: build/$(1)/10_finish.def scripts/routed_picture.tcl
	LEVEL=$(1) $(PICTURE) scripts/routed_picture.tcl > build/$(1)/routed_picture.log 2>&1 || { tail build/$(1)/routed_picture.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

check-floorplan: build/src_slice/6_detail_place.odb build/jujube_src/6_detail_place.odb
	LEVEL=src_slice $(LAYOUT) scripts/check_floorplan.tcl
	LEVEL=jujube_src $(LAYOUT) scripts/check_floorplan.tcl

# the flow's last stage, whose netlist and database CI checks, and the placed one for the early checks
LAST_STAGE := 10_finish
PLACED_STAGE := 6_detail_place

# equivalence of the last netlists to the RTL; NETLIST names another copy for one level
equiv: equiv-slice equiv-top
equiv-slice: build/src_slice/$(LAST_STAGE).odb
	$(EQUIVALENCE) src_slice $(or $(NETLIST),build/src_slice/$(LAST_STAGE).v) $(RTL_FILES)
equiv-top: build/jujube_src/$(LAST_STAGE).odb
	$(EQUIVALENCE) jujube_src $(or $(NETLIST),build/jujube_src/$(LAST_STAGE).v) $(RTL_FILES)

clean:
	rm -rf build/src_slice build/jujube_src

FORCE:

# CI: the function checks beside the flow, then the gates on the flow's last checkpoint.
# Coverage joined at RTL freeze. Mutants run at the top alone: its bench and RTL hold every
# module of both levels, and a second draw at the slice would add about 20 minutes to CI.
FUNCTION_CHECKS_src_slice := lock,design,bench,coverage
SIGNOFF_CORES := 8
FUNCTION_CHECKS_jujube_src := lock,design,bench,coverage,mutants
MODES := func shift

.PHONY: check flow-checks gate early signoff-function
check: signoff-function flow-checks clock-edge ring-copy ring-copy-case mutant-proof mutant-proof-case workload-seeds-case

flow-checks: gate check-floorplan early equiv

signoff-function:
	@mkdir -p build/ci
	@status=0; \
	$(foreach level,$(LEVELS), \
		signoff run signoff/$(level).toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS_$(level)) --out build/ci/function_$(level) \
			> build/ci/function_$(level).log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|OPEN|N/A|  +fail|SIGNOFF)' build/ci/function_$(level).log;) \
	exit $$status

gate: $(foreach level,$(LEVELS),build/$(level)/$(LAST_STAGE).odb)
	@for level in $(LEVELS); do for mode in $(MODES); do for corner in SS FF; do \
		LEVEL=$$level MODE=$$mode CORNER=$$corner STAGE=$(LAST_STAGE) SDC=constraints/$${level}_$$mode.sdc \
			$(LAYOUT) -log build/$$level/gate_$${mode}_$$corner.log flow/gate.tcl > /dev/null; status=$$?; \
		grep -E '^(pass|open|FAIL|note|GATE)' build/$$level/gate_$${mode}_$$corner.log; \
		test $$status -eq 0 || failed=1; \
	done; done; done; exit $${failed:-0}

early: $(foreach level,$(LEVELS),build/$(level)/$(PLACED_STAGE).def)
	@mkdir -p build/ci
	@status=0; for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(THREADS) --early build/$$level/$(PLACED_STAGE).def --out build/ci/early_$$level \
			> build/ci/early_$$level.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|OPEN|N/A|  +fail|SIGNOFF)' build/ci/early_$$level.log; \
	done; exit $$status

# flat timing of the top with the four slices linked in, one session a mode and corner
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,build/flat/$(mode)_$(corner).rpt))
.PHONY: flat-timing
flat-timing: build/flat/summary.txt

build/%/10_finish.spef: build/%/10_finish.odb
	@test -f $@

build/flat/summary.txt: $(FLAT_REPORTS) scripts/flat_summary.py
	python3 scripts/flat_summary.py build/flat

build/flat/%.rpt: build/jujube_src/10_finish.v build/jujube_src/10_finish.spef build/src_slice/views/src_slice.v \
		build/src_slice/views/src_slice_SS.spef build/src_slice/views/src_slice_FF.spef \
		scripts/flat_timing.tcl flow/platform.tcl flow/macro_views.tcl flow/macros.txt \
		$(call sdc_files,jujube_src) $(call sdc_files,src_slice)
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORT=$@ \
		$(LAYOUT) -log build/flat/$*.log scripts/flat_timing.tcl > /dev/null || { tail -20 build/flat/$*.log; exit 1; }
	@grep -E '^(overall|time)' $@

# the project's own checks beside sign-off: scan shift, unknown outputs after reset and the
# IR drop summed over the levels; each reads what the flow and sign-off left in build/
.PHONY: scan-shift scan-shift-slice scan-shift-top reset-x reset-x-rtl reset-x-netlist ir-sum

CHECKS := build/checks
CELL_MODELS := $(CHECKS)/models/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $@

# scan shift through the routed netlists, the top with the slice's own routed netlist
SCAN_NETLIST_src_slice ?= build/src_slice/10_finish.v
SCAN_NETLIST_jujube_src ?= build/jujube_src/10_finish.v
SLICE_NETLIST := build/src_slice/views/src_slice.v
scan_blocks_src_slice :=
scan_blocks_jujube_src := --block src_slice=$(SLICE_NETLIST) --stitch-log src_slice=build/src_slice/5_stitch.log
scan_files_jujube_src := $(SLICE_NETLIST)
scan_bench_src_slice := scan_shift_slice_tb
scan_bench_jujube_src := scan_shift_top_tb

define scan_shift_rule
scan-shift-$(2): $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_$(1)
	@status=0; \
	python3 scripts/scan_chains.py $$(SCAN_NETLIST_$(1)) --top $(1) $(scan_blocks_$(1)) \
		--stitch-log $(1)=build/$(1)/5_stitch.log --models $(CELL_MODELS) tb/models/fakeram7_64x256.v \
		--plusargs $(CHECKS)/scan_$(1)/chains.args > $(CHECKS)/scan_$(1)/chains.log 2>&1 || status=1; \
	cat $(CHECKS)/scan_$(1)/chains.log; \
	for resets in released asserted; do \
		$(SIMULATE_NETLIST) --seed 1 --top $(scan_bench_$(1)) -f $(CHECKS)/scan_$(1)/chains.args \
			$$$$(test $$$$resets = asserted && echo +resets_asserted) $(CELL_MODELS) tb/models/fakeram7_64x256.v \
			$(scan_files_$(1)) $$(SCAN_NETLIST_$(1)) tb/scan_shift_tb.sv > $(CHECKS)/scan_$(1)/sim_$$$$resets.log 2>&1 || status=1; \
		grep -E '^(chain [0-9]+: FAIL|scan shift|ERROR)' $(CHECKS)/scan_$(1)/sim_$$$$resets.log \
			|| tail -5 $(CHECKS)/scan_$(1)/sim_$$$$resets.log; \
	done; exit $$$$status
endef
$(eval $(call scan_shift_rule,src_slice,slice))
$(eval $(call scan_shift_rule,jujube_src,top))
scan-shift: scan-shift-slice scan-shift-top

# control outputs known after each reset, from X: the RTL, then the routed netlists
RESET_RTL_FILES ?= $(RTL_FILES)
reset_levels := slice top
reset_netlist_slice := build/src_slice/10_finish.v
reset_netlist_top := $(SLICE_NETLIST) build/jujube_src/10_finish.v

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(CHECKS)/reset_rtl
	@status=0; for level in $(reset_levels); do \
		$(SIMULATE) --seed 1 --top reset_x_$${level}_tb $(RESET_RTL_FILES) tb/models/*.v tb/reset_x_tb.sv \
			> $(CHECKS)/reset_rtl/$$level.log 2>&1 || status=1; \
		echo "RTL, $$level:"; grep -E '^(FAIL|reset x|ERROR)' $(CHECKS)/reset_rtl/$$level.log || tail -5 $(CHECKS)/reset_rtl/$$level.log; \
	done; exit $$status

reset-x-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset_netlist
	@status=0; for level in $(reset_levels); do \
		if [ $$level = slice ]; then netlist="$(reset_netlist_slice)"; else netlist="$(reset_netlist_top)"; fi; \
		$(SIMULATE_NETLIST) --seed 1 --top reset_x_$${level}_tb $(CELL_MODELS) tb/models/fakeram7_64x256.v $$netlist \
			tb/reset_x_tb.sv > $(CHECKS)/reset_netlist/$$level.log 2>&1 || status=1; \
		echo "routed netlist, $$level:"; grep -E '^(FAIL|reset x|ERROR)' $(CHECKS)/reset_netlist/$$level.log || tail -5 $(CHECKS)/reset_netlist/$$level.log; \
	done; exit $$status

# static IR drop of both levels' sign-off runs, added per rail
IR_SLICE_RUN ?= build/signoff/src_slice
IR_TOP_RUN ?= build/signoff/jujube_src
ir-sum:
	python3 scripts/ir_sum.py --slice $(IR_SLICE_RUN) --top $(IR_TOP_RUN)

# The top's static drop with the slices' power in the layout tool's solver, which spreads each
# slice's current over its supply pins, where the sign-off's solver draws it at each pin's
# middle; then the sum of the two levels with the top's drop at the slices from it.
# POWER_SCALE=2 is the bad input that it is seen to fail on.
IR_SPREAD := $(CHECKS)/ir_spread
POWER_SCALE ?= 1
.PHONY: ir-spread ir-sum-spread
ir-spread:
	@mkdir -p $(IR_SPREAD)
	OUT=$(IR_SPREAD) TOP_RUN=$(IR_TOP_RUN) SLICE_RUN=$(IR_SLICE_RUN) POWER_SCALE=$(POWER_SCALE) \
		$(LAYOUT) -log $(IR_SPREAD)/ir_spread.log scripts/ir_spread.tcl > /dev/null; status=$$?; \
		grep -E '^ir_spread' $(IR_SPREAD)/ir_spread.log; exit $$status

ir-sum-spread: ir-spread
	python3 scripts/ir_sum.py --slice $(IR_SLICE_RUN) --top $(IR_TOP_RUN) --top-voltages $(IR_SPREAD)

# clock arrival by clock at SS on the routed levels, without derates; a functional clock whose
# own flops spread more than SPREAD_LIMIT (50 ps) fails, and SPREAD_LIMIT=30 is the bad input
SPREAD_LIMIT ?= 50
.PHONY: clock-skew
clock-skew: $(foreach level,$(LEVELS),build/$(level)/10_finish.spef)
	@mkdir -p $(CHECKS)/clock_skew
	@status=0; for level in $(LEVELS); do for mode in $(MODES); do \
		LEVEL=$$level MODE=$$mode CORNER=SS SPREAD_LIMIT=$(SPREAD_LIMIT) SDC=constraints/$${level}_$$mode.sdc \
			REPORT=$(CHECKS)/clock_skew/$${level}_$$mode.rpt $(LAYOUT) -log $(CHECKS)/clock_skew/$${level}_$$mode.log \
			scripts/clock_skew.tcl > /dev/null || status=1; \
		grep -E '^clock_skew: (pass|FAIL)' $(CHECKS)/clock_skew/$${level}_$$mode.log; \
		grep -q '^clock_skew: wrote' $(CHECKS)/clock_skew/$${level}_$$mode.log || { tail -5 $(CHECKS)/clock_skew/$${level}_$$mode.log; status=1; }; \
	done; done; exit $$status

# Clock edges of the clock gates: every run of the sign-off bench on the RTL, with
# tb/clock_edge_watch.sv bound into each cell_clock_gate. clock-edge-case swaps in the top's
# mutant 10 (tests/cases/clock_edge/cell_clock_gate.v) and must see the check fail.
.PHONY: clock-edge clock-edge-case
clock-edge:
	@SIMULATE="$(SIMULATE)" python3 scripts/clock_edge.py --out $(CHECKS)/clock_edge

clock-edge-case:
	@SIMULATE="$(SIMULATE)" python3 scripts/clock_edge.py --out $(CHECKS)/clock_edge_case \
		--gate tests/cases/clock_edge/cell_clock_gate.v --runs workload --expect-fail

# First copies of one ring station after a reset of each receiving side: CONTROL takes the
# ring's value and status reads are at most 10 ring_clk cycles old (tb/ring_station_copy_tb.sv).
# ring-copy-case runs the station of 017e15a (tests/cases/ring_copy) and must see it fail.
.PHONY: ring-copy ring-copy-case
RING_COPY_FILES = rtl/cell_sync.v tb/ring_station_copy_tb.sv

define ring_copy_run
	@mkdir -p $(CHECKS)/ring_copy
	@$(SIMULATE) --seed 1 --top ring_station_copy_tb $(1) $(RING_COPY_FILES) > $(CHECKS)/ring_copy/$(2).log 2>&1; \
	status=$$?; grep -E '^(RESULT|ERROR)' $(CHECKS)/ring_copy/$(2).log | sort | uniq -c; \
	results=$$(grep -c '^RESULT' $(CHECKS)/ring_copy/$(2).log); \
	errors=$$(grep -c '^ERROR' $(CHECKS)/ring_copy/$(2).log); \
	if [ $$results -ne 9 ]; then verdict=incomplete; \
	elif [ $$status -eq 0 ] && [ $$errors -eq 0 ]; then verdict=pass; \
	elif [ $$status -ne 0 ] && [ $$errors -gt 0 ]; then verdict=FAIL; \
	else verdict=unclear; fi; \
	echo "ring copy $(2): $$verdict (exit $$status, $$results results, $$errors errors)"; \
	test $$verdict = $(3)
endef

ring-copy:
	$(call ring_copy_run,rtl/ring_station.v,rtl,pass)

ring-copy-case:
	$(call ring_copy_run,tests/cases/ring_copy/ring_station.v,case,FAIL)

# The top's surviving control mutant of release 1.1 (status_request_seen_low set without its
# condition) against the station's RTL, alone at its ports and from a reset of both domains,
# with later resets of either free: it must be equivalent. mutant-proof-case holds the flag
# at 1 through the ring reset too, as the station of 017e15a did, and must show a difference.
.PHONY: mutant-proof mutant-proof-case
MUTANT_PROOF_FILES = rtl/ring_station.v rtl/cell_sync.v

define mutant_proof_run
	@mkdir -p $(CHECKS)/mutant
	@python3 scripts/station_mutant.py $(1) rtl/ring_station.v $(CHECKS)/mutant/$(1).v
	@$(MUTANT_EQUIVALENCE) $(CHECKS)/mutant/$(1) ring_station ring_station_mutant "clk ring_clk" "rst ring_rst" \
		$(MUTANT_PROOF_FILES) -- $(CHECKS)/mutant/$(1).v rtl/cell_sync.v; status=$$?; \
	case $$status in 0) verdict=equivalent;; 1) verdict=different;; 2) verdict="no answer";; *) verdict="did not run";; esac; \
	echo "mutant proof $(1): $$verdict (exit $$status)"; test "$$verdict" = $(2)
endef

mutant-proof:
	$(call mutant_proof_run,seen-low-set,equivalent)

mutant-proof-case:
	$(call mutant_proof_run,seen-low-held,different)

# The sustained workload's rates over seeds 1 to 16: the sign-off bench's workload test on the
# RTL once a seed, with the mean and range of its returns and releases per cycle
# (scripts/workload_seeds.py). workload-seeds-case judges a log whose returns figure is cut
# short (tests/cases/workload_seeds) and must see the script fail.
.PHONY: workload-seeds workload-seeds-case
WORKLOAD_SEEDS := 16
workload-seeds:
	@SIMULATE="$(SIMULATE)" python3 scripts/workload_seeds.py --seeds $(WORKLOAD_SEEDS) --out $(CHECKS)/workload_seeds

workload-seeds-case:
	@python3 scripts/workload_seeds.py --seeds 1 --logs tests/cases/workload_seeds \
		--out $(CHECKS)/workload_seeds_case > /dev/null; status=$$?; \
	grep -E '^(FAIL|workload-seeds)' $(CHECKS)/workload_seeds_case/seeds.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL seed 1: unparsed figure line' $(CHECKS)/workload_seeds_case/seeds.txt; \
	then echo "workload-seeds-case: the script fails, as it must"; \
	else echo "workload-seeds-case: FAIL, the script exited $$status on the cut-short log"; exit 1; fi

# Sign-off: every level from its GDS, the slice before the top, one whole run at a time, then
# the project's own checks. Only SIGNOFF PASS at every level and passing checks sign it off.
.PHONY: signoff own-checks
own-checks: check-floorplan gate flat-timing clock-skew clock-edge ring-copy mutant-proof workload-seeds check-views check-handoff-sdc scan-shift reset-x ir-sum ir-sum-spread

signoff: gds views
	@status=0; for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) > build/signoff_$$level.log 2>&1; \
		grep -E '^(FAIL|OPEN|  +fail)' build/signoff_$$level.log; tail -1 build/signoff_$$level.log; \
		grep -q '^SIGNOFF PASS' build/signoff_$$level.log || status=1; \
	done; $(MAKE) -k own-checks || status=1; exit $$status

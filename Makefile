# Foresail-FGE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/fge
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD := openroad -no_init -no_splash -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/fge_func.sdc flow/fge_shift.sdc

.PHONY: tools all synth floorplan scan global place cts repair groute droute fill eco final signoff \
        check-floorplan clock-report utilization views update-views check-views final-checks clean-flow FORCE \
        bench function cases early checks xcheck scan-shift vt-share ci

all: place

# Flow stages
synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
global: $(BUILD_DIR)/4_global.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
repair: $(BUILD_DIR)/7_repair.odb
groute: $(BUILD_DIR)/8_groute.odb
droute: $(BUILD_DIR)/9_droute.odb
fill: $(BUILD_DIR)/10_fill.odb
eco: $(BUILD_DIR)/11_eco.odb
final: $(BUILD_DIR)/final.gds

# Each stage keeps a stamp with the hash of its inputs, rewritten only when
# the hash changes, so a stage reruns on a change of content and not of date.
define stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage with its log, run time and peak memory
define run
	@echo "Running $(1) (log in $(BUILD_DIR)/$(1).log)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(BUILD_DIR)/$(1).time $(2) > $(BUILD_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(1).log; exit 1; }
	@cat $(BUILD_DIR)/$(1).time
endef

# Stop at once, naming what is missing, where a tool or variable that a later
# stage needs is absent, before hours of the flow are spent. The targets that
# reach the GDS or sign-off add what those steps need.
tools:
	@flow/check_tools.sh

final check-views: export FLOW_NEEDS = gds
signoff: export FLOW_NEEDS = gds signoff

$(BUILD_DIR)/1_synth.stamp: design.json $(RTL_FILES) flow/synth.tcl flow/link.tcl $(FLOW_COMMON) FORCE | tools
	$(stamp)

# Yosys keeps one ABC process and talks to it through pipes. With TERM unset
# or dumb, ABC's prompt never reaches Yosys and synthesis waits for ever in
# the ABC pass (three runs under env -i on this machine); with TERM=xterm it
# ends as usual. TERM changes no netlist.
$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/1_synth.stamp
	$(call run,1_synth_yosys,env TERM=xterm yosys -c flow/synth.tcl)
	@cat $(BUILD_DIR)/1_synth_cells.txt
	$(call run,1_synth,$(OPENROAD) flow/link.tcl)

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.odb flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD_DIR)/2_floorplan.txt

$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	$(call run,3_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD_DIR)/4_global.stamp: $(BUILD_DIR)/3_scan.odb flow/global.tcl flow/tree_plan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/4_global.odb: $(BUILD_DIR)/4_global.stamp
	$(call run,4_global,$(OPENROAD) flow/global.tcl)

$(BUILD_DIR)/5_place.stamp: $(BUILD_DIR)/4_global.odb flow/place.tcl flow/image.py $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.stamp
	$(call run,5_place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD_DIR)/5_place_report.txt
	$(call run,5_place_image,klayout -zz -r flow/image.py -rd def_file=$(BUILD_DIR)/5_place.def -rd png_file=$(BUILD_DIR)/5_place.png)

$(BUILD_DIR)/6_cts.stamp: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/4_global_tree.txt flow/cts.tcl flow/tree_plan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.stamp
	$(call run,6_cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD_DIR)/6_cts_report.txt

$(BUILD_DIR)/7_repair.stamp: $(BUILD_DIR)/6_cts.odb flow/repair.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/7_repair.odb: $(BUILD_DIR)/7_repair.stamp
	$(call run,7_repair,$(OPENROAD) flow/repair.tcl)
	@cat $(BUILD_DIR)/7_repair_report.txt

$(BUILD_DIR)/8_groute.stamp: $(BUILD_DIR)/7_repair.odb flow/groute.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/8_groute.odb: $(BUILD_DIR)/8_groute.stamp
	$(call run,8_groute,$(OPENROAD) flow/groute.tcl)
	@cat $(BUILD_DIR)/8_groute_report.txt

$(BUILD_DIR)/9_droute.stamp: $(BUILD_DIR)/8_groute.odb flow/droute.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/9_droute.odb: $(BUILD_DIR)/9_droute.stamp
	$(call run,9_droute,$(OPENROAD) flow/droute.tcl)

$(BUILD_DIR)/10_fill.stamp: $(BUILD_DIR)/9_droute.odb flow/fill.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/10_fill.odb: $(BUILD_DIR)/10_fill.stamp
	$(call run,10_fill,$(OPENROAD) flow/fill.tcl)

# Timing ECO on the routed database by threshold flavour, no routing
# (runs/eco.rst), in the chain to the final database since E5
$(BUILD_DIR)/11_eco.stamp: $(BUILD_DIR)/10_fill.odb flow/eco.tcl flow/eco_apply.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/11_eco.odb: $(BUILD_DIR)/11_eco.stamp
	$(call run,11_eco,$(OPENROAD) flow/eco.tcl)
	$(call run,11_eco_apply,$(OPENROAD) flow/eco_apply.tcl)

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/11_eco.odb flow/final.tcl flow/stream.sh flow/layout_image.py $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.stamp
	$(call run,final,$(OPENROAD) flow/final.tcl)
	$(call run,final_stream,flow/stream.sh)
	$(call run,final_image,klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/final.def -rd png_file=$(BUILD_DIR)/final.png)

# Hand-off views of the final layout, one session for each corner
VIEWS_DIR := build/views

views: $(BUILD_DIR)/final.gds flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run,views_ss,env VIEWS_CORNER=ss VIEWS_DB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call run,views_ff,env VIEWS_CORNER=ff VIEWS_DB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)

# Take the built abstract, models and hand-off constraints into the
# committed views, which sign-off then holds equal to every later build.
# VIEWS_RUN names the run that built them, in the header of each hand-off
# SDC (make update-views VIEWS_RUN=R7).
HANDOFF_SDC := fge_func_ss.sdc fge_func_ff.sdc fge_shift_ss.sdc fge_shift_ff.sdc

update-views:
	@test -n "$(VIEWS_RUN)" || { echo "update-views: name the run that built the views, VIEWS_RUN=..."; exit 1; }
	cp $(VIEWS_DIR)/fge.lef $(VIEWS_DIR)/fge_ss.lib $(VIEWS_DIR)/fge_ff.lib views/
	for sdc in $(HANDOFF_SDC); do \
	  sed '1a # Taken into views/ by make update-views from run $(VIEWS_RUN) (runs/index.rst)' $(VIEWS_DIR)/$$sdc > views/$$sdc; \
	done
	$(OPENROAD) scripts/pin_table.tcl

# Read the views back: the abstract against the GDS, the models and the
# hand-off constraints against flat timing. CHECKED_VIEWS=build/views reads
# back a build before update-views copies it.
check-views: CHECKED_VIEWS ?= views
check-views: tools
	$(PYTHON_EXE) scripts/views/check_lef_gds.py --lef $(CHECKED_VIEWS)/fge.lef --gds $(BUILD_DIR)/final.gds
	python3 scripts/views/check_liberty.py --corner ss --liberty $(CHECKED_VIEWS)/fge_ss.lib --netlist $(VIEWS_DIR)/fge.v \
	  --spef $(VIEWS_DIR)/fge_ss.spef --work $(VIEWS_DIR)-check/ss
	python3 scripts/views/check_liberty.py --corner ff --liberty $(CHECKED_VIEWS)/fge_ff.lib --netlist $(VIEWS_DIR)/fge.v \
	  --spef $(VIEWS_DIR)/fge_ff.spef --work $(VIEWS_DIR)-check/ff
	python3 scripts/views/check_sdc.py --corner ss --sdc $(CHECKED_VIEWS)/fge_func_ss.sdc --mode-sdc flow/fge_func.sdc \
	  --netlist $(VIEWS_DIR)/fge.v --spef $(VIEWS_DIR)/fge_ss.spef --work $(VIEWS_DIR)-check/ss
	python3 scripts/views/check_sdc.py --corner ff --sdc $(CHECKED_VIEWS)/fge_func_ff.sdc --mode-sdc flow/fge_func.sdc \
	  --netlist $(VIEWS_DIR)/fge.v --spef $(VIEWS_DIR)/fge_ff.spef --work $(VIEWS_DIR)-check/ff
	python3 scripts/views/check_sdc.py --corner ss --sdc $(CHECKED_VIEWS)/fge_shift_ss.sdc --mode-sdc flow/fge_shift.sdc \
	  --netlist $(VIEWS_DIR)/fge.v --spef $(VIEWS_DIR)/fge_ss.spef --work $(VIEWS_DIR)-check/ss
	python3 scripts/views/check_sdc.py --corner ff --sdc $(CHECKED_VIEWS)/fge_shift_ff.sdc --mode-sdc flow/fge_shift.sdc \
	  --netlist $(VIEWS_DIR)/fge.v --spef $(VIEWS_DIR)/fge_ff.spef --work $(VIEWS_DIR)-check/ff

# Floorplan and scan targets on the globally placed design
check-floorplan: $(BUILD_DIR)/4_global.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Insertion delay and skew against their caps on the clock tree stage
clock-report: $(BUILD_DIR)/6_cts.odb
	$(OPENROAD) scripts/clock_report.tcl

# Utilization of the placed and the final layout
utilization: $(BUILD_DIR)/final.gds
	UTIL_DB=$(BUILD_DIR)/5_place.odb $(OPENROAD) scripts/utilization.tcl
	UTIL_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/utilization.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Reference model cases
cases:
	python3 model/generate_cases.py

# Sign-off of the function checks and of the placed constraints
SIGNOFF := signoff run signoff/fge.toml

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

# Whole sign-off on the final layout, from a clean checkout, then the
# project's own checks of what sign-off does not measure. A release passes
# its bars here: make signoff SIGNOFF_FLAGS=--release. signoff writes the
# record (--record) only in a run without --release.
SIGNOFF_FLAGS ?=
signoff: tools $(BUILD_DIR)/final.gds views
	$(SIGNOFF) -j 8 $(SIGNOFF_FLAGS); status=$$?; $(MAKE) --no-print-directory final-checks && exit $$status

final-checks: $(BUILD_DIR)/final.gds
	CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_SPEF=build/signoff/fge/parasitics/SS.spef $(OPENROAD) scripts/clock_report.tcl
	UTIL_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/utilization.tcl
	python3 scripts/vt_share.py $(BUILD_DIR)/final.def
	python3 scripts/scan_shift/scan_shift.py --odb $(BUILD_DIR)/final.odb \
	  --chains $(BUILD_DIR)/4_global_chains.txt --build build/scan_shift_final
	python3 scripts/xcheck/xcheck.py --netlist $(BUILD_DIR)/1_synth.v --build build/xcheck

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-function -j 4

early: $(BUILD_DIR)/4_global.odb
	$(SIGNOFF) --early $(BUILD_DIR)/4_global.odb --out build/signoff-early -j 4

# Own checks of what sign-off does not measure
checks: xcheck scan-shift vt-share

xcheck: $(BUILD_DIR)/1_synth.odb
	python3 scripts/xcheck/xcheck.py --netlist $(BUILD_DIR)/1_synth.v --build build/xcheck

scan-shift: $(BUILD_DIR)/4_global.odb
	python3 scripts/scan_shift/scan_shift.py --odb $(BUILD_DIR)/4_global.odb \
	  --chains $(BUILD_DIR)/4_global_chains.txt --build build/scan_shift

vt-share: $(BUILD_DIR)/5_place.odb
	python3 scripts/vt_share.py $(BUILD_DIR)/1_synth.v
	python3 scripts/vt_share.py $(BUILD_DIR)/5_place.def

# Continuous integration: the function checks run beside the flow through
# global placement, then the placed database is judged.
CI_STEPS := global early check-floorplan xcheck scan-shift

ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_job=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "CI step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "CI step function (log in build/ci_function.log)"; \
	if wait $$function_job; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI step function failed"; fi; \
	tail -n 20 build/ci_function.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

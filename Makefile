DESIGN := pagosa_acq
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
export BUILD_DIR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

# RTL from the design description
design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
export RTL_FILES := $(call design_key,files)
export RTL_INCLUDES := $(call design_key,inc)
export RTL_DEFINES := $(call design_key,defines)

B := $(BUILD_DIR)
STAMPS := $(B)/stamps
LOGS := $(B)/logs
FLOW_COMMON := flow/common.tcl constraints/func.sdc constraints/environment.tcl


.PHONY: stream
.PHONY: clock-tree-report correlation release all synth floorplan pdn gplace scan place cts route finish eco sources views picture \
  check-floorplan check-floorplan-bad ci signoff clean FORCE

all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
gplace: $(B)/4_2_scan.odb
scan: $(B)/4_2_scan.odb
place: $(B)/4_place.odb
cts: $(B)/5_cts.odb
route: $(B)/6_route.odb
finish: $(B)/6_final.gds
eco: $(B)/6_final.gds

# Stage digests
# A stage reruns when the digest of its inputs changes: scripts, the previous checkpoint,
# the RTL for synthesis, and the settings up to the next stage's section (END for all
# of them), so that a change to a later stage's settings leaves earlier checkpoints alone.
define digest
	@mkdir -p $(STAMPS) $(LOGS) $(B)/reports
	@{ echo "$(RTL_FILES) $(RTL_INCLUDES) $(RTL_DEFINES)"; awk '/^# $(2)/ {exit} {print}' flow/settings.tcl; \
	  sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to logs/, shows the log's end if it fails and reports its run time.
define run
	@echo "== $(2)"
	@start=$$(date +%s); \
	  $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; false; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(2).seconds
endef

$(STAMPS)/synth: FORCE
	$(call digest,$(RTL_FILES) flow/synth.tcl,Floorplan)

$(B)/1_synth.v: $(STAMPS)/synth
	$(call run,$(YOSYS) -q -c flow/synth.tcl,1_synth)
	@tail -4 $(B)/reports/1_synth_stat.txt

$(STAMPS)/floorplan: $(B)/1_synth.v FORCE
	$(call digest,$< $(FLOW_COMMON) flow/floorplan.tcl,Power grid)

$(B)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)
	@cat $(B)/reports/2_floorplan.txt

$(STAMPS)/pdn: $(B)/2_floorplan.odb FORCE
	$(call digest,$< $(FLOW_COMMON) flow/pdn.tcl,Placement)

$(B)/3_pdn.odb: $(STAMPS)/pdn
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(STAMPS)/gplace: $(B)/3_pdn.odb FORCE
	$(call digest,$< $(FLOW_COMMON) flow/gplace.tcl flow/spares.tcl,Scan)

$(B)/4_1_gplace.odb: $(STAMPS)/gplace
	$(call run,$(OPENROAD) flow/gplace.tcl,4_1_gplace)

$(STAMPS)/scan: $(B)/4_1_gplace.odb FORCE
	$(call digest,$< $(FLOW_COMMON) flow/scan.tcl,Clock tree)

$(B)/4_2_scan.odb: $(STAMPS)/scan
	$(call run,$(OPENROAD) flow/scan.tcl,4_2_scan)
	@cat $(B)/reports/4_2_scan.txt

$(STAMPS)/place: $(B)/4_2_scan.odb FORCE
	$(call digest,$< $(FLOW_COMMON) flow/dplace.tcl,Clock tree)

$(B)/4_place.odb: $(STAMPS)/place
	$(call run,$(OPENROAD) flow/dplace.tcl,4_3_place)
	@grep -h "wns\|Design area" $(LOGS)/4_3_place.log

$(STAMPS)/cts: $(B)/4_place.odb FORCE
	$(call digest,$< $(FLOW_COMMON) flow/cts.tcl flow/clock_tree_report.tcl,Routing)

$(B)/5_cts.odb: $(STAMPS)/cts
	$(call run,$(OPENROAD) flow/cts.tcl,5_cts)
	@grep -h "^5_cts\|Design area" $(LOGS)/5_cts.log
	$(call run,DATABASE=$@ STAGE=5_cts $(OPENROAD) flow/clock_tree_report.tcl,5_cts_clock_tree)
	@cat $(B)/reports/5_cts.clock_tree.txt

$(STAMPS)/groute: $(B)/5_cts.odb FORCE
	$(call digest,$< $(FLOW_COMMON) flow/groute.tcl,ECO)

$(B)/6_1_groute.odb: $(STAMPS)/groute
	$(call run,$(OPENROAD) flow/groute.tcl,6_1_groute)
	@grep -h "^6_1_groute" $(LOGS)/6_1_groute.log

$(STAMPS)/droute: $(B)/6_1_groute.odb FORCE
	$(call digest,$< $(FLOW_COMMON) flow/droute.tcl,ECO)

$(B)/6_route.odb: $(STAMPS)/droute
	$(call run,$(OPENROAD) flow/droute.tcl,6_2_droute)
	@grep -h "DRT-0199\|Number of violations" $(LOGS)/6_2_droute.log | tail -2

# Parasitics of the route, for the ECO
$(STAMPS)/extract: $(B)/6_route.odb FORCE
	$(call digest,$< flow/extract.tcl,END)

$(B)/parasitics/6_route/slow.spef: $(STAMPS)/extract
	$(call run,EXTRACT_DB=$(B)/6_route.odb EXTRACT_OUT=$(B)/parasitics/6_route $(OPENROAD) flow/extract.tcl,6_5_extract)

# ECO on the routed block: clock-pin buffers and the last repairs, timed with parasitics
# extracted from the route, then the changed nets routed again. ECO_PARASITICS may
# name the parasitics folder of a sign-off run on this same route instead.
ECO_PARASITICS ?= $(B)/parasitics/6_route
export ECO_PARASITICS
$(STAMPS)/eco: $(B)/6_route.odb $(B)/parasitics/6_route/slow.spef FORCE
	$(call digest,$< $(FLOW_COMMON) flow/eco.tcl flow/extract.tcl flow/clock_tree_report.tcl $(wildcard $(ECO_PARASITICS)/*.spef),END)

$(B)/6_final.def: $(STAMPS)/eco
	$(call run,$(OPENROAD) flow/eco.tcl,6_5_eco)
	@grep -h "^6_5_eco" $(LOGS)/6_5_eco.log
	$(call run,DATABASE=$(B)/6_final.odb SPEF_DIR=$(B)/parasitics/6_final STAGE=6_final \
	  $(OPENROAD) flow/clock_tree_report.tcl,6_final_clock_tree)
	@cat $(B)/reports/6_final.clock_tree.txt

# GDS, from the DEF and the kit's cell and macro layouts, with KLayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := $(shell awk '/^set sram_masters/,/^}/' flow/settings.tcl | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*')
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(B)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(B) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAMS:%=$(SRAM_DIR)/lef/%.lef) --map-files $(PLATFORM_DIR)/sg13g2.map

STREAM = klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B)/6_final.def \
  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" -rd seal_file= \
  -rd out_file=$(B)/6_final.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
  -r $(FLOW_HOME)/util/def2stream.py

$(B)/6_final.gds: $(B)/6_final.def $(B)/klayout.lyt
	$(call run,$(STREAM),6_4_gds)

# Stream the GDS again from the DEF as it stands, after an edit of the database
stream: $(B)/klayout.lyt
	@mkdir -p $(LOGS)
	$(call run,$(STREAM),6_4_gds)

# Feed points for the IR-drop check, at the chip's assumed TopMetal2 crossings
sources: signoff/$(DESIGN).sources.toml
signoff/$(DESIGN).sources.toml: $(B)/6_final.odb flow/power_sources.tcl
	DATABASE=$< SOURCES=$@ $(OPENROAD) flow/power_sources.tcl

include flow/views.mk

# Clock tree figures of the placed tree and of the routed block, again
clock-tree-report: $(B)/5_cts.odb $(B)/6_final.odb
	$(call run,DATABASE=$(B)/5_cts.odb STAGE=5_cts $(OPENROAD) flow/clock_tree_report.tcl,5_cts_clock_tree)
	@cat $(B)/reports/5_cts.clock_tree.txt
	$(call run,DATABASE=$(B)/6_final.odb SPEF_DIR=$(B)/parasitics/6_final STAGE=6_final \
	  $(OPENROAD) flow/clock_tree_report.tcl,6_final_clock_tree)
	@cat $(B)/reports/6_final.clock_tree.txt

# Flow timing of the final block against the sign-off run's, by the method of the flow
# up to run r09 (flow) and by the revised method that the flow uses from run r10 on
correlation: $(B)/6_final.odb
	for method in flow revised; do \
	  METHOD=$$method DATABASE=$(B)/6_final.odb SPEF_DIR=$(B)/parasitics/6_final SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    $(OPENROAD) flow/correlation.tcl > $(LOGS)/correlation_$$method.log 2>&1 || { tail -20 $(LOGS)/correlation_$$method.log; exit 1; }; \
	  cat $(B)/reports/correlation_$$method.txt; \
	done

# Layout picture for the README, of the release's database
PICTURE_DB ?= $(B)/6_final.odb
picture: runs/layout.png
runs/layout.png: $(PICTURE_DB) flow/picture.tcl
	DATABASE=$< DRAWING=$(dir $<)layout.mvg $(OPENROAD) flow/picture.tcl
	convert -font /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf mvg:$(dir $<)layout.mvg -colors 32 png8:$@

# Floorplan and scan targets, on the latest placed database
PLACED_DB ?= $(firstword $(wildcard $(B)/4_place.odb) $(B)/4_2_scan.odb)
check-floorplan:
	DATABASE=$(PLACED_DB) $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a placed copy with u_code1 turned, on the macro, and on one with
# the report stream pins on the west edge, on the pins.
BAD_FLOORPLANS := turn_macro:macro:u_code1 report_pins_west:pins
check-floorplan-bad: $(PLACED_DB)
	@mkdir -p $(B)/bad $(LOGS)
	@status=0; \
	for case in $(BAD_FLOORPLANS); do \
	  damage=$${case%%:*}; item=$${case#*:}; log=$(LOGS)/check_floorplan_$$damage.log; \
	  CHECK_ODB=$(PLACED_DB) CHECK_DAMAGED=$(B)/bad/$$damage.odb $(OPENROAD) tests/cases/checks/$$damage.tcl \
	    > $(LOGS)/$$damage.log 2>&1 || { tail -5 $(LOGS)/$$damage.log; echo "$$damage: no damaged copy"; status=1; continue; }; \
	  if DATABASE=$(B)/bad/$$damage.odb START_DATABASE=$(B)/2_floorplan.odb $(OPENROAD) flow/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed the copy of $$damage"; status=1; \
	  elif grep "^FAIL $$item:" $$log | cut -c 1-300; then \
	    echo "check_floorplan failed $$item on the copy of $$damage, as it must"; \
	  else \
	    grep "^FAIL" $$log | cut -c 1-300; echo "check_floorplan failed the copy of $$damage, but not on $$item"; status=1; \
	  fi; \
	done; \
	exit $$status

# Continuous integration: model, bench, coverage and mutants, the flow through
# global placement and its checks
ci:
	scripts/ci.sh

# Sign-off: every stage to GDS once, then the signoff command with each speed grade's
# configuration, and the project's own checks at both grades. The feed points are the
# committed ones, which make sources writes from a candidate database.
GRADE_NAMES := $(DESIGN) $(DESIGN)-135
GRADE_PERIODS := 8.333 7.407
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_OUT_135 ?= build/signoff/$(DESIGN)-135
# The two runs go side by side on 7 of the 15 cores each. Their longest check is DRC,
# whose longest deck takes one core for about 15 minutes, so the cores that each run
# gives up cost it little, while one run after the other would double the time.
SIGNOFF_CORES ?= 7
# The own checks run whatever the command's verdicts, and any failure fails the target.
SIGNOFF_FLAGS ?=
signoff: $(B)/6_final.gds
	@echo "== signoff run, $(GRADE_NAMES) side by side, logs in $(LOGS)"
	status=0; \
	trap 'kill $$run_120 $$run_135 2> /dev/null; exit 130' INT TERM; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  > $(LOGS)/signoff.log 2>&1 & run_120=$$!; \
	signoff run signoff/$(DESIGN)-135.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_135) \
	  > $(LOGS)/signoff-135.log 2>&1 & run_135=$$!; \
	wait $$run_120 || status=1; \
	wait $$run_135 || status=1; \
	cat $(LOGS)/signoff.log $(LOGS)/signoff-135.log; \
	$(MAKE) --no-print-directory own-checks CHECKS_SIGNOFF=$(SIGNOFF_OUT) CHECKS_SIGNOFF_135=$(SIGNOFF_OUT_135) || status=1; \
	exit $$status

# Runs of the stall bench, from the extra bench that both grades' configurations include
STALL_RUNS := signoff/$(DESIGN).common.toml

include flow/signoff_checks.mk
include flow/glitch_power.mk
include flow/spares.mk
include flow/unit.mk

# Release: sign-off at both grades, then the hand-off views and their checks
release:
	status=0; $(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory views && $(MAKE) --no-print-directory view-checks || status=1; \
	exit $$status

clean:
	rm -rf $(B)

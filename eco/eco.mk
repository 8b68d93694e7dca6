# Release 1.2: functional ECO on the routed database of release 1.1
# The patch is applied to a copy of the RTL, model, bench and cases. The patched RTL is
# synthesized with the flow's own script, eco/cone.py finds what it adds to the release
# netlist, and eco/eco.tcl puts that into the routed database.

ECO_DESIGN := $(DESIGN)-eco
ECO_SRC := $(E)/src
ECO_PATCH := eco/batch_number.patch
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_DESIGN)
ECO_CHECKS ?= build/checks_eco
ECO_STAMPS := $(E)/stamps
ECO_LOGS := $(E)/logs
ECO_START_PARASITICS ?= $(B)/parasitics/6_final
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)

.PHONY: eco-source eco-synth eco-cone eco-route eco-finish eco-signoff eco-own-checks signoff-base

# $(call eco_digest,files): a stage reruns when the content of its inputs changes.
define eco_digest
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(E)/reports
	@sha256sum $(1) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Patched copy and its design description
ECO_COPIED = $(shell git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f) design.json
$(ECO_STAMPS)/source: FORCE
	$(call eco_digest,$(ECO_PATCH) eco/design.py $(ECO_COPIED))

$(E)/design.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 eco/design.py --source $(ECO_SRC) --out $@

eco-source: $(E)/design.json

# Synthesis of the patched RTL
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(E)/design.json)
$(ECO_STAMPS)/synth: $(E)/design.json FORCE
	$(call eco_digest,$(E)/design.json $(ECO_RTL) flow/synth.tcl flow/settings.tcl)

$(E)/1_synth.v: $(ECO_STAMPS)/synth
	$(call run,BUILD_DIR=$(E) RTL_FILES="$(ECO_RTL)" RTL_INCLUDES= RTL_DEFINES= $(YOSYS) -q -c flow/synth.tcl,7_1_synth)
	@mv $(LOGS)/7_1_synth.log $(LOGS)/7_1_synth.seconds $(ECO_LOGS)/
	@tail -4 $(E)/reports/1_synth_stat.txt

eco-synth: $(E)/1_synth.v

# What the change adds to the release netlist
$(ECO_STAMPS)/cone: $(E)/1_synth.v $(B)/6_final.v FORCE
	$(call eco_digest,$(E)/1_synth.v $(B)/6_final.v eco/cone.py)

$(E)/cone.tcl: $(ECO_STAMPS)/cone
	python3 eco/cone.py --start $(B)/6_final.v --new $(E)/1_synth.v $(ECO_LIBERTY:%=--liberty %) \
	  --scope u_report. --inserted 'scan_out*' --tcl $@ --report $(E)/reports/7_cone.txt > $(ECO_LOGS)/7_cone.log
	@sed -n '/^New registers/,/^Register inputs in/p' $(E)/reports/7_cone.txt | head -20

eco-cone: $(E)/cone.tcl

# The ECO stage on the routed database, then the GDS
$(ECO_STAMPS)/route: $(E)/cone.tcl $(B)/6_final.odb FORCE
	$(call eco_digest,$(E)/cone.tcl $(B)/6_final.odb $(wildcard $(ECO_START_PARASITICS)/*.spef) \
	  eco/eco.tcl eco/settings.tcl $(FLOW_COMMON) flow/settings.tcl flow/extract.tcl)

$(E)/6_final.def: $(ECO_STAMPS)/route
	@mkdir -p $(LOGS)
	$(call run,BUILD_DIR=$(E) ECO_START=$(B)/6_final.odb ECO_START_PARASITICS=$(ECO_START_PARASITICS) \
	  ECO_CONE=$(E)/cone.tcl $(OPENROAD) eco/eco.tcl,7_2_eco)
	@mv $(LOGS)/7_2_eco.log $(LOGS)/7_2_eco.seconds $(ECO_LOGS)/
	@grep -h "^7_eco" $(ECO_LOGS)/7_2_eco.log | grep -v "^7_eco: taps" | head -60

eco-route: $(E)/6_final.def

$(E)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(E)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(E) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAMS:%=$(SRAM_DIR)/lef/%.lef) --map-files $(PLATFORM_DIR)/sg13g2.map

ECO_STREAM = klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(E)/6_final.def \
  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" -rd seal_file= \
  -rd out_file=$(E)/6_final.gds -rd tech_file=$(E)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
  -r $(FLOW_HOME)/util/def2stream.py

$(E)/6_final.gds: $(E)/6_final.def $(E)/klayout.lyt
	$(call run,$(ECO_STREAM),7_3_gds)
	@mv $(LOGS)/7_3_gds.log $(LOGS)/7_3_gds.seconds $(ECO_LOGS)/

eco-finish: $(E)/6_final.gds

# Sign-off of the ECO: the command on its own configuration, then the own checks on the
# ECO database, with the patched bench for the gate-level latency run
eco-signoff: $(E)/6_final.gds
	status=0; \
	signoff run signoff/$(ECO_DESIGN).toml $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) | tee $(ECO_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) --no-print-directory own-checks CHECKS=$(ECO_CHECKS) CHECKS_ODB=$(E)/6_final.odb \
	  CHECKS_SIGNOFF=$(ECO_SIGNOFF_OUT) GATE_BENCH=$(ECO_SRC)/tb/pagosa_acq_tb.sv \
	  GATE_PLUSARGS=+cases=$(ECO_SRC)/tests/cases

# Unit bench of the report unit from the patched copy: the batch field across more than
# 256 users, so that it wraps, and across a core reset
ECO_UNIT := $(E)/unit
eco-unit: $(E)/design.json
	@rm -rf $(ECO_UNIT)
	@mkdir -p $(ECO_UNIT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 --top-module acq_report_out_tb \
	  --Mdir $(ECO_UNIT) -o report_unit $(ECO_SRC)/rtl/acq_pkg.sv $(ECO_SRC)/rtl/acq_clock_gate.sv \
	  $(ECO_SRC)/rtl/acq_report_out.sv $(ECO_SRC)/tb/unit/acq_report_out_tb.sv \
	  $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v > $(ECO_UNIT)/build.log 2>&1 \
	  || { tail -20 $(ECO_UNIT)/build.log; false; }
	$(ECO_UNIT)/report_unit | tee $(ECO_UNIT)/run.log | tail -3
	@grep -v '^- ' $(ECO_UNIT)/run.log | grep -v '^ *$$' | tail -1 | grep -q '^BENCH PASS' || { echo "eco-unit: the report unit bench did not pass"; false; }

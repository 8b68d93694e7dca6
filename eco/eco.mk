# Release 3.2: STATUS[4] REPORT_STALL made from release 3.1's spares, metal only
# The patch is applied to a copy of the RTL, model, bench and cases. Release 3.1's routed
# database is reconnected at its spares, and only the touched nets are routed, on Metal2
# and Metal3, with every other wire held.

E := build/$(DESIGN)_eco
ECO_SRC := $(E)/src
ECO_PATCH := eco/report_stall.patch
ECO_STAMPS := $(E)/stamps
ECO_LOGS := $(E)/logs
ECO_GRADE_NAMES := $(GRADE_NAMES:%=%-eco)
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)-eco
ECO_SIGNOFF_OUT_135 ?= build/signoff/$(DESIGN)-135-eco
ECO_CHECKS ?= build/checks-eco
ECO_CHECKS_135 ?= build/checks-135-eco
ECO_SIGNOFF_FLAGS ?=
TECH_LEF_FILE := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: eco-source eco-synth eco-route eco-finish eco-signoff eco-own-checks eco-masks eco-masks-selftest eco-mutants \
  stall-gate selftest-stall-gate eco-own-checks-selftest eco-paths eco-mutants-selftest

# $(call eco_digest,files): a stage reruns when the content of its inputs changes.
define eco_digest
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(E)/reports
	@sha256sum $(1) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call eco_run,command,log): a stage's log goes to the ECO's own folder.
eco_run = $(call run,$(1),$(2),$(ECO_LOGS))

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

# Release 3.1's synthesized netlist with the same cells and connections, for equiv
$(ECO_STAMPS)/synth: $(B)/1_synth.v FORCE
	$(call eco_digest,$(B)/1_synth.v eco/netlist.py)

$(E)/1_synth.v: $(ECO_STAMPS)/synth
	$(call eco_run,python3 eco/netlist.py --netlist $(B)/1_synth.v --out $@,7_0_netlist)
	@cat $(ECO_LOGS)/7_0_netlist.log

eco-synth: $(E)/1_synth.v

# Connections, scratch routing with every other wire held, and the wires put back
$(ECO_STAMPS)/connect: $(B)/6_final.def FORCE
	$(call eco_digest,$(B)/6_final.odb eco/connect.tcl eco/settings.tcl $(FLOW_COMMON) flow/settings.tcl)

$(E)/7_1_connect.odb: $(ECO_STAMPS)/connect
	$(call eco_run,BUILD_DIR=$(E) ECO_START=$(B)/6_final.odb $(OPENROAD) eco/connect.tcl,7_1_connect)
	@grep -h "^7_1_connect" $(ECO_LOGS)/7_1_connect.log

$(E)/7_2_scratch.def: $(E)/7_1_connect.odb eco/held_def.py
	$(call eco_run,python3 eco/held_def.py scratch --def-in $(E)/7_1_connect.def --def-out $@ \
	  --plan $(E)/7_2_route.plan --nets $(E)/7_1_connect.nets --lef $(TECH_LEF_FILE) --top-layer Metal3,7_2_scratch)
	@cat $(ECO_LOGS)/7_2_scratch.log

$(E)/7_2_routed.def: $(E)/7_2_scratch.def eco/route.tcl
	$(call eco_run,BUILD_DIR=$(E) $(OPENROAD) eco/route.tcl,7_2_route)
	@grep -h "^7_2_route\|GRT-0014\|DRT-0199" $(ECO_LOGS)/7_2_route.log | tail -4

$(E)/6_final.def: $(E)/7_2_routed.def eco/finish.tcl
	python3 eco/held_def.py wiring --def-in $< --def-out $(E)/7_2_routed.wires --plan $(E)/7_2_route.plan \
	  --old-def $(E)/7_1_connect.def --lef $(TECH_LEF_FILE)
	$(call eco_run,BUILD_DIR=$(E) $(OPENROAD) eco/finish.tcl,7_3_finish)
	@grep -h "ANT-\|^7_3" $(ECO_LOGS)/7_3_finish.log | tail -4

eco-route: $(E)/6_final.def

$(E)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(E)
	$(call klayout_tech,$(E))

$(E)/6_final.gds: $(E)/6_final.def $(E)/klayout.lyt
	$(call eco_run,$(call stream_from,$(E)),7_4_gds)

eco-finish: $(E)/6_final.gds

# Sign-off of release 3.2: both grades' ECO configurations side by side, then the own
# checks on the ECO database at both grades, with the patched bench for the gate-level
# latency run
eco-signoff: $(E)/6_final.gds $(B)/6_final.gds $(E)/1_synth.v $(E)/design.json
	@echo "== signoff run, $(ECO_GRADE_NAMES) side by side, logs in $(ECO_LOGS)"
	status=0; \
	trap 'kill $$run_120 $$run_135 2> /dev/null; exit 130' INT TERM; \
	signoff run signoff/$(DESIGN)-eco.toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_LOGS)/signoff.log 2>&1 & run_120=$$!; \
	signoff run signoff/$(DESIGN)-135-eco.toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT_135) \
	  > $(ECO_LOGS)/signoff-135.log 2>&1 & run_135=$$!; \
	wait $$run_120 || status=1; \
	wait $$run_135 || status=1; \
	cat $(ECO_LOGS)/signoff.log $(ECO_LOGS)/signoff-135.log; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Masks that the change may alter, from a layer-by-layer comparison with release 3.1's GDS.
# The selftest allows one layer fewer than the change uses, and must fail.
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3
COMPARE_MASKS = python3 eco/compare_masks.py --before $(B)/6_final.gds --after $(E)/6_final.gds \
  --map $(PLATFORM_DIR)/sg13g2.map --layer-properties $(PLATFORM_DIR)/sg13g2.lyp

eco-masks: $(E)/6_final.gds $(B)/6_final.gds
	$(call own_check,compare_masks,$(ECO_CHECKS),$(COMPARE_MASKS) --report $(ECO_CHECKS)/compare_masks.rpt \
	  --allowed $(ECO_MASKS))

eco-masks-selftest: $(E)/6_final.gds $(B)/6_final.gds
	@mkdir -p $(ECO_CHECKS)/selftest
	@if $(COMPARE_MASKS) --report $(ECO_CHECKS)/selftest/compare_masks.rpt --allowed $(filter-out Metal3,$(ECO_MASKS)) \
	    > $(ECO_CHECKS)/selftest/compare_masks.out 2>&1; then \
	  echo "compare_masks passed with Metal3 held"; false; \
	else \
	  tail -1 $(ECO_CHECKS)/selftest/compare_masks.rpt | grep "^compare_masks: FAIL (" && \
	  echo "compare_masks failed with Metal3 held, as it must"; \
	fi

# The stall bench at gate level, on the final netlist and on the reference netlist of
# equiv. Release 3.1's synthesized netlist, which reads 0 in bit 4, is its bad input.
STALL_GATE = python3 eco/stall_gate.py --bench $(ECO_SRC)/tb/report_stall_tb.sv --config signoff/$(DESIGN).eco.toml \
  --models $(VERILATOR_MODELS) --library $(KIT_SRAM_MODELS) --period-ns $(CHECKS_PERIOD_NS) --timeout $(CHECKS_TIMEOUT)

stall-gate: $(CHECKS_NETLIST) $(CHECKS)/models/sg13g2_liberty.v $(E)/1_synth.v $(E)/design.json
	$(call own_check,stall_gate,$(CHECKS),$(STALL_GATE) --netlist $(CHECKS_NETLIST) --netlist $(E)/1_synth.v --out $(CHECKS))

selftest-stall-gate: $(CHECKS)/models/sg13g2_liberty.v $(E)/design.json
	$(call own_check,stall_gate,$(SELFTEST),$(STALL_GATE) --netlist $(B)/1_synth.v --out $(SELFTEST))

# Each own check of the ECO database once on a bad input
eco-own-checks-selftest:
	status=0; \
	$(MAKE) --no-print-directory eco-masks-selftest || status=1; \
	$(MAKE) --no-print-directory selftest-stall-gate CHECKS=$(ECO_CHECKS) CHECKS_ODB=$(E)/6_final.odb \
	  && { echo "stall_gate passed on release 3.1's netlist"; status=1; } \
	  || tail -1 $(ECO_CHECKS)/selftest/stall_gate.rpt | grep "^stall_gate: FAIL ([0-9]* miss" || status=1; \
	$(MAKE) --no-print-directory own-checks-selftest CHECKS=$(ECO_CHECKS) CHECKS_ODB=$(E)/6_final.odb \
	  CHECKS_SIGNOFF=$(ECO_SIGNOFF_OUT) CHECKS_RTL=$(ECO_SRC)/rtl || status=1; \
	exit $$status

# Paths of the change on release 3.1's and the ECO's database at both grades, setup at the
# slow corner and hold at the fast one, each with its sign-off run's parasitics
ECO_BASE_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
ECO_BASE_SIGNOFF_OUT_135 ?= $(SIGNOFF_OUT_135)
eco-paths:
	@mkdir -p $(E)/reports
	@rm -f $(E)/reports/paths.txt
	@for run in "3.1 $(B)/6_final.odb $(ECO_BASE_SIGNOFF_OUT) $(word 1,$(GRADE_PERIODS))" \
	    "3.1 $(B)/6_final.odb $(ECO_BASE_SIGNOFF_OUT_135) $(word 2,$(GRADE_PERIODS))" \
	    "3.2 $(E)/6_final.odb $(ECO_SIGNOFF_OUT) $(word 1,$(GRADE_PERIODS))" \
	    "3.2 $(E)/6_final.odb $(ECO_SIGNOFF_OUT_135) $(word 2,$(GRADE_PERIODS))"; do \
	  set -- $$run; \
	  for corner in slow fast; do \
	    CHECK_CORNER=$$corner CHECK_ODB=$$2 CHECK_SPEF_DIR=$$3/parasitics CHECK_CONSTRAINTS=constraints \
	      CLK_PERIOD_NS=$$4 CHECK_OUT=$(E)/reports/paths.part $(CHECKS_OPENROAD) eco/paths.tcl \
	      > $(E)/logs/paths_$$1_$$4_$$corner.log 2>&1 || { tail -5 $(E)/logs/paths_$$1_$$4_$$corner.log; exit 1; }; \
	    sed "s/^/release $$1 /" $(E)/reports/paths.part >> $(E)/reports/paths.txt; \
	  done; \
	done
	@cat $(E)/reports/paths.txt

# The mutants of the change, each against the stall bench on the patched RTL
eco-mutants: $(E)/design.json
	python3 eco/report_stall_mutants.py $(ECO_SRC) --bench $(ECO_SRC)/tb/report_stall_tb.sv \
	  --config signoff/$(DESIGN).eco.toml --work $(E)/mutants

# Release 3.1's RTL as the unmutated design must fail the stall bench, and so the script.
eco-mutants-selftest: $(E)/design.json
	@if python3 eco/report_stall_mutants.py . --bench $(ECO_SRC)/tb/report_stall_tb.sv \
	    --config signoff/$(DESIGN).eco.toml --work $(E)/mutants-selftest --only no_reset > $(E)/logs/mutants_selftest.log 2>&1; then \
	  echo "the mutant script passed on release 3.1's RTL"; false; \
	else \
	  tail -1 $(E)/logs/mutants_selftest.log; echo "the mutant script failed on release 3.1's RTL, as it must"; \
	fi

eco-own-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory stall-gate CHECKS=$(ECO_CHECKS) CHECKS_ODB=$(E)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS=$(ECO_CHECKS) CHECKS_135=$(ECO_CHECKS_135) \
	  CHECKS_ODB=$(E)/6_final.odb CHECKS_SIGNOFF=$(ECO_SIGNOFF_OUT) CHECKS_SIGNOFF_135=$(ECO_SIGNOFF_OUT_135) \
	  CHECKS_SPARE_REGISTERS=eco/registers.tsv CHECKS_RTL=$(ECO_SRC)/rtl || status=1; \
	exit $$status

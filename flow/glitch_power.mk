# Glitch power estimate of a final netlist on the workload

# Database, parasitics and output folder
GLITCH_ODB ?= build/$(DESIGN)/6_final.odb
GLITCH_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
GLITCH_SPEF ?= $(GLITCH_SPEF_DIR)/typ_1p20V_25C.spef
GLITCH_OUT ?= build/glitch-power

# The window: one user period from the first beat of snapshot 2, when the pipeline is
# full. A negative snapshot number takes the whole run instead.
GLITCH_PERIOD_NS ?= $(word 1,$(GRADE_PERIODS))
GLITCH_BENCH ?= tb/pagosa_acq_tb.sv
GLITCH_SNAPSHOT ?= 2
GLITCH_CYCLES ?= 4608
GLITCH_INPUT_DELAY_NS ?= 3.0
GLITCH_DATA_DELAY_NS ?= 0.3
GLITCH_TIMEOUT ?= 7200
# The window's VCDs, about 0.3 and 0.5 GB, are removed after counting with 0.
GLITCH_KEEP_VCD ?= 1
# The port loads of the sign-off run's power check, when the parasitics come from one
GLITCH_PORTS ?= $(wildcard $(GLITCH_SPEF_DIR)/../power/ports.sdc)

GLITCH_LOGS := $(GLITCH_OUT)/logs
GLITCH_OPENROAD := timeout -k 60 $(GLITCH_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
glitch_comma := ,
KIT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
GLITCH_SRAMS = -y $(KIT_SRAM_MODELS) $(subst $(glitch_comma), ,$(SRAM_MODELS))

.PHONY: glitch-power glitch-power-selftest

# $(call glitch_step,command,name): one step, logged and timed in the logs folder
define glitch_step
	@mkdir -p $(GLITCH_LOGS)
	@echo "== $(2)"
	@start=$$(date +%s); \
	  $(1) > $(GLITCH_LOGS)/$(2).log 2>&1 || { tail -20 $(GLITCH_LOGS)/$(2).log; echo "$(2) failed, see $(GLITCH_LOGS)/$(2).log"; false; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(GLITCH_LOGS)/$(2).seconds
endef

# Netlist and SDF of the database, with renamed instances for Icarus
$(GLITCH_OUT)/netlist.v: $(GLITCH_ODB) $(GLITCH_SPEF) scripts/glitch/netlist_sdf.tcl scripts/checks/database.tcl
	$(call glitch_step,GLITCH_ODB=$(GLITCH_ODB) GLITCH_SPEF=$(GLITCH_SPEF) GLITCH_PERIOD_NS=$(GLITCH_PERIOD_NS) \
	  GLITCH_NETLIST=$@ GLITCH_SDF=$(GLITCH_OUT)/netlist.sdf GLITCH_NAMES=$(GLITCH_OUT)/names.tsv \
	  $(GLITCH_OPENROAD) scripts/glitch/netlist_sdf.tcl,netlist_sdf)

$(GLITCH_OUT)/icarus.sdf: $(GLITCH_OUT)/netlist.v scripts/glitch/sdf_icarus.py
	$(call glitch_step,python3 scripts/glitch/sdf_icarus.py --sdf $(GLITCH_OUT)/netlist.sdf --out $@ \
	  --data-delay-ns $(GLITCH_DATA_DELAY_NS),sdf_icarus)
	@cat $(GLITCH_LOGS)/sdf_icarus.log

$(GLITCH_OUT)/bench.sv: $(GLITCH_BENCH) scripts/glitch/bench_copy.py
	@mkdir -p $(@D)
	python3 scripts/glitch/bench_copy.py --bench $< --out $@ --input-delay-ns $(GLITCH_INPUT_DELAY_NS)

# Cell models of the timed run, written from the kit's: one plain path per input and
# output, which the SDF sets, and the data inputs of flops and clock gates delayed by more
# than any negative hold limit, which Icarus does not model. The zero-delay run takes the
# models of the own gate checks, whose flops switch Q 50 ps after the clock.
$(GLITCH_OUT)/models/sg13g2_stdcell.v: $(KIT_CELL_MODELS)/sg13g2_stdcell.v scripts/glitch/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/glitch/cell_models.py --models $< --out $@ --data-delay-ns $(GLITCH_DATA_DELAY_NS)

GLITCH_SOURCES = -I$(dir $(GLITCH_BENCH)) $(GLITCH_OUT)/bench.sv scripts/glitch/glitch_window.sv $(GLITCH_OUT)/netlist.v
GLITCH_TOPS := -s pagosa_acq_tb -s glitch_window

$(GLITCH_OUT)/zero.vvp: $(GLITCH_OUT)/netlist.v $(GLITCH_OUT)/bench.sv scripts/glitch/glitch_window.sv \
    $(CHECKS)/models/sg13g2_stdcell.v
	$(call glitch_step,iverilog -g2012 -DFUNCTIONAL -o $@ $(GLITCH_TOPS) $(GLITCH_SOURCES) $(CHECKS)/models/sg13g2_stdcell.v \
	  $(KIT_CELL_MODELS)/sg13g2_udp.v $(GLITCH_SRAMS),compile_zero)

$(GLITCH_OUT)/timed.vvp: $(GLITCH_OUT)/netlist.v $(GLITCH_OUT)/bench.sv scripts/glitch/glitch_window.sv \
    $(GLITCH_OUT)/models/sg13g2_stdcell.v
	$(call glitch_step,iverilog -g2012 -gspecify -ginterconnect -o $@ $(GLITCH_TOPS) $(GLITCH_SOURCES) \
	  $(GLITCH_OUT)/models/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v $(GLITCH_SRAMS),compile_timed)

# Both runs side by side, one core each, from the repository root for the bench's cases.
# A run that stops before the window's end leaves no window file. Icarus warns at every
# change of an SRAM output that it gives the bus one delay, so the log keeps their count.
GLITCH_RUN = +test=workload +period_ns=$(GLITCH_PERIOD_NS) +glitch_snapshot=$(GLITCH_SNAPSHOT) \
  +glitch_cycles=$(GLITCH_CYCLES) +glitch_progress=1000
GLITCH_BUS_WARNINGS = awk '/^sorry: multi-bit module path/ { count++; next } /^     : using the LSB/ { next } { print; fflush() } \
  END { if (count) print count " times: sorry: multi-bit module path delays are currently not fully supported" }'
glitch_simulate = mkdir -p $(GLITCH_OUT)/$(1) && rm -f $(GLITCH_OUT)/$(1)/window.txt && start=$$(date +%s) && \
  { timeout -k 60 $(GLITCH_TIMEOUT) vvp -n $(GLITCH_OUT)/$(1).vvp $(GLITCH_RUN) $(2) +glitch_vcd=$(GLITCH_OUT)/$(1)/window.vcd \
    +glitch_window=$(GLITCH_OUT)/$(1)/window.txt 2>&1 | $(GLITCH_BUS_WARNINGS) > $(GLITCH_LOGS)/simulate_$(1).log || true; } && \
  echo "simulate_$(1): $$(( $$(date +%s) - start )) s" | tee $(GLITCH_LOGS)/simulate_$(1).seconds

$(GLITCH_OUT)/timed/window.txt: $(GLITCH_OUT)/zero.vvp $(GLITCH_OUT)/timed.vvp $(GLITCH_OUT)/icarus.sdf
	@echo "== simulate, zero delay and SDF delays side by side, logs in $(GLITCH_LOGS)"
	@trap 'kill $$zero $$timed 2> /dev/null; exit 130' INT TERM; \
	( $(call glitch_simulate,zero,) ) & zero=$$!; \
	( $(call glitch_simulate,timed,+glitch_sdf=$(GLITCH_OUT)/icarus.sdf) ) & timed=$$!; \
	wait $$zero; wait $$timed; status=0; \
	for run in zero timed; do \
	  tail -3 $(GLITCH_LOGS)/simulate_$$run.log; \
	  [ -s $(GLITCH_OUT)/$$run/window.txt ] || { echo "simulate_$$run: no window, see $(GLITCH_LOGS)/simulate_$$run.log"; status=1; }; \
	done; \
	exit $$status

# Activity of each window and its power, as the sign-off power check computes it, with
# copies of the SRAM views whose read arcs are combinational
$(GLITCH_OUT)/sram_libs/stamp: $(wildcard $(KIT_SRAM_LIBS)/RM_IHPSG13_*P_*x32_c2_bm_bist_typ_1p20V_25C.lib)
	@mkdir -p $(@D)
	for lib in $^; do \
	  sed 's/timing_type   : rising_edge ;/timing_type : combinational ;/' $$lib > $(@D)/$$(basename $$lib); \
	  if grep -q 'timing_type *: *rising_edge' $(@D)/$$(basename $$lib); then exit 1; fi; \
	done
	@touch $@

glitch_power_of = python3 scripts/glitch/vcd_activity.py --vcd $(GLITCH_OUT)/$(1)/window.vcd \
    --window $(GLITCH_OUT)/$(1)/window.txt --table $(GLITCH_OUT)/$(1)/toggles.tsv --activity $(GLITCH_OUT)/$(1)/activity.tcl \
    > $(GLITCH_LOGS)/activity_$(1).log 2>&1 && \
  { [ "$(GLITCH_KEEP_VCD)" = 1 ] || rm -f $(GLITCH_OUT)/$(1)/window.vcd; } && \
  POWER_ODB=$(GLITCH_ODB) POWER_SPEF=$(GLITCH_SPEF) POWER_PERIOD_NS=$(GLITCH_PERIOD_NS) POWER_PORTS=$(GLITCH_PORTS) \
    POWER_SRAM_LIBS=$(GLITCH_OUT)/sram_libs POWER_ACTIVITY=$(GLITCH_OUT)/$(1)/activity.tcl POWER_DUMP=$(GLITCH_OUT)/$(1)/dump \
    $(GLITCH_OPENROAD) scripts/glitch/power.tcl > $(GLITCH_OUT)/$(1)/power.log 2>&1

$(GLITCH_OUT)/timed/dump/instances.tsv: $(GLITCH_OUT)/timed/window.txt $(GLITCH_OUT)/sram_libs/stamp \
    scripts/glitch/vcd_activity.py scripts/glitch/power.tcl scripts/checks/database.tcl
	@echo "== activity and power of both runs side by side"
	@start=$$(date +%s); \
	( $(call glitch_power_of,zero) ) & zero=$$!; \
	( $(call glitch_power_of,timed) ) & timed=$$!; \
	status=0; wait $$zero || status=1; wait $$timed || status=1; \
	cat $(GLITCH_LOGS)/activity_zero.log $(GLITCH_LOGS)/activity_timed.log; \
	echo "power: $$(( $$(date +%s) - start )) s" | tee $(GLITCH_LOGS)/power.seconds; \
	[ $$status -eq 0 ] || { tail -5 $(GLITCH_OUT)/zero/power.log $(GLITCH_OUT)/timed/power.log; echo "power failed"; }; \
	exit $$status

# The report and its checks, made again at every call. A report that misses a section or
# a figure fails too.
GLITCH_REPORT = python3 scripts/glitch/glitch_report.py --odb $(GLITCH_ODB) --spef $(GLITCH_SPEF)

glitch-power: $(GLITCH_OUT)/timed/dump/instances.tsv
	$(call own_check,glitch_power,$(GLITCH_OUT),$(GLITCH_REPORT) --zero $(GLITCH_OUT)/zero --timed $(GLITCH_OUT)/timed \
	  --logs $(GLITCH_LOGS) --out $(GLITCH_OUT)/glitch_power.rpt)

# Each check of the report once on a bad input, made from the last run's files by
# tests/cases/glitch/damage_run.py, and a report without its section By unit. The activity
# count must give the expected table of a small dump and refuse a window past its end.
# The selftest passes when every check fails on its bad input.
GLITCH_BAD := $(GLITCH_OUT)/selftest
glitch-power-selftest:
	@[ -s $(GLITCH_OUT)/glitch_power.rpt ] || { echo "no run in $(GLITCH_OUT), make glitch-power first"; false; }
	@rm -rf $(GLITCH_BAD)
	@mkdir -p $(GLITCH_BAD)
	for run in zero timed; do \
	  mkdir -p $(GLITCH_BAD)/$$run; \
	  cp -r $(GLITCH_OUT)/$$run/window.txt $(GLITCH_OUT)/$$run/toggles.tsv $(GLITCH_OUT)/$$run/power.log \
	    $(GLITCH_OUT)/$$run/dump $(GLITCH_BAD)/$$run/; \
	done
	cp -r $(GLITCH_LOGS) $(GLITCH_BAD)/logs
	python3 tests/cases/glitch/damage_run.py --zero $(GLITCH_BAD)/zero --timed $(GLITCH_BAD)/timed --logs $(GLITCH_BAD)/logs
	sed '/^By unit$$/,/^$$/d' $(GLITCH_OUT)/glitch_power.rpt > $(GLITCH_BAD)/no_unit_section.rpt
	@status=0; \
	$(GLITCH_REPORT) --zero $(GLITCH_BAD)/zero --timed $(GLITCH_BAD)/timed --logs $(GLITCH_BAD)/logs \
	  --out $(GLITCH_BAD)/damaged.rpt > $(GLITCH_BAD)/damaged.out 2>&1 && status=1; \
	for miss in window bench clock sdf activity unknown annotation power; do \
	  grep -q "MISS $$miss:" $(GLITCH_BAD)/damaged.rpt || { echo "no miss of kind $$miss on the damaged run"; status=1; }; \
	done; \
	$(GLITCH_REPORT) --check $(GLITCH_BAD)/no_unit_section.rpt --out $(GLITCH_BAD)/no_unit_section.check \
	  > /dev/null 2>&1 && status=1; \
	grep -q "MISS report: no section By unit" $(GLITCH_BAD)/no_unit_section.check || { echo "a report without By unit passed"; status=1; }; \
	grep '^  MISS\|^MISS\|^glitch_power:' $(GLITCH_BAD)/damaged.rpt $(GLITCH_BAD)/no_unit_section.check; \
	python3 scripts/glitch/vcd_activity.py --vcd tests/cases/glitch/pulses.vcd --window tests/cases/glitch/pulses.window \
	  --table $(GLITCH_BAD)/pulses.tsv --activity $(GLITCH_BAD)/pulses.tcl > /dev/null && \
	  diff tests/cases/glitch/pulses.expected.tsv $(GLITCH_BAD)/pulses.tsv && echo "pulse counts as expected" \
	  || { echo "the pulse counts differ"; status=1; }; \
	python3 scripts/glitch/vcd_activity.py --vcd tests/cases/glitch/pulses.vcd --window tests/cases/glitch/late.window \
	  --table $(GLITCH_BAD)/late.tsv --activity $(GLITCH_BAD)/late.tcl > $(GLITCH_BAD)/late.out 2>&1 \
	  && { echo "a window past the end of the dump passed"; status=1; } || echo "late window: $$(tail -1 $(GLITCH_BAD)/late.out)"; \
	if [ $$status -eq 0 ]; then echo "every check of the glitch power report failed on its bad input"; fi; \
	exit $$status

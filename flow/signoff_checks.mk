# Own sign-off checks, run after the signoff command

DESIGN ?= pagosa_acq
B ?= build/$(DESIGN)
CHECKS ?= build/checks
CHECKS_CONSTRAINTS ?= constraints
CHECKS_SIGNOFF ?= build/signoff/$(DESIGN)
CHECKS_ODB ?= $(B)/6_final.odb
CHECKS_FLOORPLAN_ODB ?= $(B)/2_floorplan.odb
CHECKS_NETLIST := $(CHECKS)/$(DESIGN).final.v
CHECKS_MODES ?= func shift
CHECKS_CHAINS ?= 12
CHECKS_TIMEOUT ?= 3600

# Speed grades
# Stage slack and current density depend on the grade's period and on its sign-off run's
# currents, and the latency at the port is a deliverable of each grade, so these are made
# again for the 135 MHz grade, in a folder of their own. So is the stall bench, whose
# s_axil_aclk offsets are fixed in picoseconds. The clock tree, scan shift and the reset
# run give the same results at both grades and run once. The reset run keeps its bench's
# 8.333 ns clock, which changes nothing, since its only cell delay is the 50 ps that the
# flops' models are given.
CHECKS_PERIOD_NS ?= $(word 1,$(GRADE_PERIODS))
CHECKS_135 ?= build/checks-135
CHECKS_SIGNOFF_135 ?= build/signoff/$(word 2,$(GRADE_NAMES))
GRADE_CHECKS := stage-slack current-density gate-latency stall-gate

KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_TYPICAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_MODELS := $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ICARUS_MODELS := $(CHECKS)/models/sg13g2_stdcell.v,$(KIT_CELL_MODELS)/sg13g2_udp.v,$(SRAM_MODELS)
VERILATOR_MODELS := $(CHECKS)/models/sg13g2_liberty.v,scripts/checks/clock_gate_models.v,$(SRAM_MODELS)

CHECKS_OPENROAD := timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit
CHECKS_ENV = CHECK_OUT=$(1) CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF_DIR=$(CHECKS_SIGNOFF)/parasitics \
  CHECK_SIGNOFF_REPORT=$(CHECKS_SIGNOFF)/report.json CLK_PERIOD_NS=$(CHECKS_PERIOD_NS) \
  CHECK_CONSTRAINTS=$(CHECKS_CONSTRAINTS) CHECK_MODES="$(CHECKS_MODES)" CHECK_TIMEOUT=$(CHECKS_TIMEOUT) \
  CHECK_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) CHECK_REASONS=scripts/checks/fanout_reasons.tsv

OWN_CHECKS := stage-slack clock-report clock-slew current-density scan-shift reset-xcheck gate-latency stall-gate

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# $(call own_check,name,folder,command): a report that ends without a verdict is a failure too.
define own_check
	@mkdir -p $(2)
	@rm -f $(2)/$(1).rpt
	@status=0; $(3) > $(2)/$(1).out 2>&1 || status=$$?; \
	if tail -1 $(2)/$(1).rpt 2>/dev/null | grep -q '^$(1): \(PASS\|FAIL\)'; then \
	  cat $(2)/$(1).rpt; \
	else \
	  tail -5 $(2)/$(1).out; echo "$(1): FAIL, no verdict, see $(2)/$(1).out" | tee -a $(2)/$(1).rpt; \
	  [ $$status -ne 0 ] || status=1; \
	fi; \
	exit $$status
endef

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(GRADE_CHECKS); do \
	  echo "== $$check, $(word 2,$(GRADE_NAMES))"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECKS=$(CHECKS_135) \
	    CHECKS_SIGNOFF=$(CHECKS_SIGNOFF_135) CHECKS_PERIOD_NS=$(word 2,$(GRADE_PERIODS)) || failed="$$failed $$check-135"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

stage-slack:
	$(call own_check,stage_slack,$(CHECKS),$(call CHECKS_ENV,$(CHECKS)) $(CHECKS_OPENROAD) scripts/checks/stage_slack.tcl)

clock-report:
	$(call own_check,clock_report,$(CHECKS),$(call CHECKS_ENV,$(CHECKS)) $(CHECKS_OPENROAD) scripts/checks/clock_report.tcl)

clock-slew:
	$(call own_check,clock_slew,$(CHECKS),$(call CHECKS_ENV,$(CHECKS)) $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl)

current-density:
	$(call own_check,current_density,$(CHECKS),python3 scripts/checks/current_density.py --odb $(CHECKS_ODB) \
	  --ir $(CHECKS_SIGNOFF)/ir --lef $(TECH_LEF) --out $(CHECKS) --timeout $(CHECKS_TIMEOUT))

scan-shift: $(CHECKS_NETLIST) $(CHECKS)/models/sg13g2_stdcell.v
	$(call own_check,scan_shift,$(CHECKS),python3 scripts/checks/scan_shift.py --netlist $(CHECKS_NETLIST) \
	  --top $(DESIGN) --chains $(CHECKS_CHAINS) --models $(ICARUS_MODELS) --library $(KIT_SRAM_MODELS) \
	  --out $(CHECKS) --timeout $(CHECKS_TIMEOUT))

reset-xcheck: $(CHECKS_NETLIST) $(CHECKS)/models/sg13g2_stdcell.v
	$(call own_check,reset_xcheck,$(CHECKS),python3 scripts/checks/reset_xcheck.py --netlist $(CHECKS_NETLIST) \
	  --models $(ICARUS_MODELS) --library $(KIT_SRAM_MODELS) --out $(CHECKS) --timeout $(CHECKS_TIMEOUT))

# The bench and its vectors
GATE_BENCH ?= tb/pagosa_acq_tb.sv
GATE_PLUSARGS ?=
gate-latency: $(CHECKS_NETLIST) $(CHECKS)/models/sg13g2_liberty.v
	$(call own_check,gate_latency,$(CHECKS),python3 scripts/checks/gate_latency.py --netlist $(CHECKS_NETLIST) \
	  --bench $(GATE_BENCH) $(GATE_PLUSARGS:%=--plusarg %) --period-ns $(CHECKS_PERIOD_NS) \
	  --models $(VERILATOR_MODELS) --library $(KIT_SRAM_MODELS) --out $(CHECKS) --timeout $(CHECKS_TIMEOUT))

# The stall bench, with the runs of the configurations' extra bench
STALL_GATE = python3 scripts/checks/stall_gate.py --config $(STALL_RUNS) --period-ns $(CHECKS_PERIOD_NS) \
  --models $(VERILATOR_MODELS) --library $(KIT_SRAM_MODELS) --timeout $(CHECKS_TIMEOUT)
stall-gate: $(CHECKS_NETLIST) $(CHECKS)/models/sg13g2_liberty.v
	$(call own_check,stall_gate,$(CHECKS),$(STALL_GATE) --netlist $(CHECKS_NETLIST) --out $(CHECKS))

# Final netlist and cell models
$(CHECKS_NETLIST): $(CHECKS_ODB)
	@mkdir -p $(CHECKS)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECKS_OPENROAD) scripts/checks/final_netlist.tcl > $(CHECKS)/final_netlist.log 2>&1

# The kit's flops switch Q in zero time, so behind a clock tree Icarus lets a flop take
# its neighbour's new value. The run-time copy gives Q a delay of 50 ps.
$(CHECKS)/models/sg13g2_stdcell.v: $(KIT_CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' $< > $@
	@grep -q 'buf #0.05 (Q' $@

$(CHECKS)/models/sg13g2_liberty.v: $(KIT_TYPICAL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Each check once on a bad input. The selftest passes when every check fails.
SELFTEST := $(CHECKS)/selftest
BAD_INPUTS ?= tests/cases/checks

$(SELFTEST)/damaged.floorplan.odb: $(CHECKS_FLOORPLAN_ODB)
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_DAMAGED=$@ $(CHECKS_OPENROAD) $(BAD_INPUTS)/shrink_core.tcl > $(SELFTEST)/damage.log 2>&1

$(SELFTEST)/ir/VDD.current.csv: $(CHECKS_SIGNOFF)/ir/VDD.current.csv $(CHECKS_SIGNOFF)/ir/VSS.current.csv
	@mkdir -p $(@D)
	for net in VDD VSS; do \
	  awk -F, -v OFS=, 'NR > 1 { $$NF = $$NF * 50 } { print }' $(CHECKS_SIGNOFF)/ir/$$net.current.csv > $(@D)/$$net.current.csv; \
	done

$(SELFTEST)/no_scan_enable.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	sed '0,/\.SCE([^)]*)/s//.SCE(1'"'"'b0)/' $< > $@

# s_axis_tready cut from its driver, and the read register of STATUS[4] with its D open
$(SELFTEST)/no_tready.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	sed -e 's/\.\([A-Z]*\)(s_axis_tready)/.\1(damaged_tready)/' -e 's/^ *assign s_axis_tready = .*;//' \
	  -e '/u_regs\.rdata_q\[4\]\$$_DFFE_PN0P_ /,/);/s/\.D([^)]*)/.D(damaged_status)/' $< > $@
	@grep -q 'damaged_status' $@

$(SELFTEST)/no_tvalid.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	sed -e 's/\.\([A-Z]*\)(m_axis_tvalid)/.\1(damaged_tvalid)/' -e 's/^ *assign m_axis_tvalid = .*;//' \
	  -e 's/^endmodule/ assign m_axis_tvalid = 1'"'"'b0;\nendmodule/' $< > $@

# The stall flop with its D tied low, so that STATUS[4] never sets
$(SELFTEST)/no_stall.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	sed '/u_report\.stall_q\$$_/,/);/s/\.D([^)]*)/.D(1'"'"'b0)/' $< > $@
	@[ $$(diff $< $@ | grep -c '^>') -eq 1 ]

# A check passes the selftest when it runs and finds misses. Failing to run is not enough.
own-checks-selftest:
	@wrong=""; \
	for check in $(OWN_CHECKS); do \
	  name=$$(echo $$check | tr - _); echo "== $$name on a bad input"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$check || true; \
	  tail -1 $(SELFTEST)/$$name.rpt 2>/dev/null | grep -q "^$$name: FAIL ([0-9]* miss" || wrong="$$wrong $$name"; \
	done; \
	if [ -n "$$wrong" ]; then echo "not failed by a miss on the bad input:$$wrong"; exit 1; fi; \
	echo "every own check failed on its bad input"

.PHONY: selftest-stage-slack selftest-clock-report selftest-clock-slew selftest-current-density \
  selftest-scan-shift selftest-reset-xcheck selftest-gate-latency selftest-stall-gate

# Besides its bad constraints and reasons, it is timed at the 135 MHz period against the
# 120 MHz sign-off run.
selftest-stage-slack:
	$(call own_check,stage_slack,$(SELFTEST),$(call CHECKS_ENV,$(SELFTEST)) \
	  CHECK_CONSTRAINTS=$(BAD_INPUTS)/negative_slack CHECK_REASONS=$(BAD_INPUTS)/fanout_reasons_empty.tsv \
	  CLK_PERIOD_NS=$(word 2,$(GRADE_PERIODS)) $(CHECKS_OPENROAD) scripts/checks/stage_slack.tcl)

selftest-clock-report: $(SELFTEST)/damaged.floorplan.odb
	$(call own_check,clock_report,$(SELFTEST),$(call CHECKS_ENV,$(SELFTEST)) \
	  CHECK_FLOORPLAN_ODB=$(SELFTEST)/damaged.floorplan.odb $(CHECKS_OPENROAD) scripts/checks/clock_report.tcl)

selftest-clock-slew:
	$(call own_check,clock_slew,$(SELFTEST),$(call CHECKS_ENV,$(SELFTEST)) \
	  CHECK_CONSTRAINTS=$(BAD_INPUTS)/sharp_clocks CHECK_MODES=func $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl)

selftest-current-density: $(SELFTEST)/ir/VDD.current.csv
	$(call own_check,current_density,$(SELFTEST),python3 scripts/checks/current_density.py --odb $(CHECKS_ODB) \
	  --ir $(SELFTEST)/ir --lef $(TECH_LEF) --out $(SELFTEST) --timeout $(CHECKS_TIMEOUT))

selftest-scan-shift: $(SELFTEST)/no_scan_enable.v $(CHECKS)/models/sg13g2_stdcell.v
	$(call own_check,scan_shift,$(SELFTEST),python3 scripts/checks/scan_shift.py --netlist $(SELFTEST)/no_scan_enable.v \
	  --top $(DESIGN) --chains $(CHECKS_CHAINS) --models $(ICARUS_MODELS) --library $(KIT_SRAM_MODELS) \
	  --out $(SELFTEST) --timeout $(CHECKS_TIMEOUT))

selftest-reset-xcheck: $(SELFTEST)/no_tready.v $(CHECKS)/models/sg13g2_stdcell.v
	$(call own_check,reset_xcheck,$(SELFTEST),python3 scripts/checks/reset_xcheck.py --netlist $(SELFTEST)/no_tready.v \
	  --models $(ICARUS_MODELS) --library $(KIT_SRAM_MODELS) --out $(SELFTEST) --timeout $(CHECKS_TIMEOUT))

selftest-gate-latency: $(SELFTEST)/no_tvalid.v $(CHECKS)/models/sg13g2_liberty.v
	$(call own_check,gate_latency,$(SELFTEST),python3 scripts/checks/gate_latency.py --netlist $(SELFTEST)/no_tvalid.v \
	  --bench $(GATE_BENCH) $(GATE_PLUSARGS:%=--plusarg %) --period-ns $(CHECKS_PERIOD_NS) \
	  --models $(VERILATOR_MODELS) --library $(KIT_SRAM_MODELS) --out $(SELFTEST) --timeout $(CHECKS_TIMEOUT))

selftest-stall-gate: $(SELFTEST)/no_stall.v $(CHECKS)/models/sg13g2_liberty.v
	$(call own_check,stall_gate,$(SELFTEST),$(STALL_GATE) --netlist $(SELFTEST)/no_stall.v --out $(SELFTEST))

# Multiplier product registers against the RTL, for the compare points that the sign-off
# command's RTL check leaves undecided
OWN_CHECKS += multiplier-cones
CHECKS_POINTS ?= $(CHECKS_SIGNOFF)/rtl/points.txt
DAMAGED_PRODUCT ?= u_fft.u_tw3.product_rr_s1[12]
MULTIPLIER_CONES = python3 scripts/checks/multiplier_cones.py --top $(DESIGN) --liberty $(KIT_TYPICAL_LIB) \
  --rtl rtl --points $(CHECKS_POINTS) --jobs 4 --timeout $(CHECKS_TIMEOUT)
.PHONY: multiplier-cones selftest-multiplier-cones

multiplier-cones: $(CHECKS_NETLIST)
	$(call own_check,multiplier_cones,$(CHECKS),$(MULTIPLIER_CONES) --netlist $(CHECKS_NETLIST) --out $(CHECKS))

$(SELFTEST)/damaged_product.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	python3 $(BAD_INPUTS)/damage_product_cone.py --netlist $< --register '$(DAMAGED_PRODUCT)' --out $@

selftest-multiplier-cones: $(SELFTEST)/damaged_product.v
	$(call own_check,multiplier_cones,$(SELFTEST),$(MULTIPLIER_CONES) --netlist $(SELFTEST)/damaged_product.v --out $(SELFTEST))

# Power estimate of the placed block with the clock tree, on the workload. The activity is
# the sign-off command's own workload run on this netlist: its power check stops at
# extraction on a database without wires, after the activity is written. Wires are
# estimated from placement, which read 0.8 mW above sign-off on release 1.2's routed block.
# POWER_CONFIG names the sign-off configuration, and with it the grade's workload.
POWER_CONFIG ?= $(DESIGN)
POWER_PERIOD_NS ?= $(if $(filter %-135,$(POWER_CONFIG)),7.407,8.333)
POWER_PLACED ?= build/power_placed/$(POWER_CONFIG)
# The database is taken as it stands and never rebuilt here.
POWER_ODB ?= $(B)/5_cts.odb
power-placed:
	@[ -s $(POWER_ODB) ] || { echo "power-placed: no database $(POWER_ODB)"; false; }
	@rm -rf $(POWER_PLACED)
	@mkdir -p $(POWER_PLACED)/database
	ln -sf $(abspath $(POWER_ODB)) $(POWER_PLACED)/database/6_final.odb
	-signoff run signoff/$(POWER_CONFIG).toml --only power -D run=../$(POWER_PLACED)/database \
	  --out $(POWER_PLACED)/signoff > $(POWER_PLACED)/signoff.log 2>&1
	@[ -s $(POWER_PLACED)/signoff/activity/activity.tcl ] || { tail -5 $(POWER_PLACED)/signoff.log; \
	  echo "power-placed: no workload activity"; false; }
	POWER_PERIOD_NS=$(POWER_PERIOD_NS) POWER_ODB=$(POWER_ODB) POWER_ACTIVITY=$(POWER_PLACED)/signoff/activity/activity.tcl POWER_SPEF= \
	  POWER_DUMP=$(POWER_PLACED)/dump $(CHECKS_OPENROAD) scripts/runs/power_dump.tcl > $(POWER_PLACED)/dump.log 2>&1
	python3 scripts/runs/power_breakdown.py --period-ns $(POWER_PERIOD_NS) --dump $(POWER_PLACED)/dump --out $(POWER_PLACED)/breakdown.txt > /dev/null
	@head -8 $(POWER_PLACED)/breakdown.txt

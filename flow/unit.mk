# Unit benches, each built with Verilator from the RTL and the kit's cell models
# (clock gates and SRAMs), and passed only on a last line of BENCH PASS or 'N passed, 0 failed'

UNIT ?= build/unit
UNIT_BENCHES := acq_fft acq_fft_delay acq_code_mult acq_sram acq_report_out pagosa_acq_bank_reset
UNIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS := $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
  $(UNIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(UNIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach size,2P_512x32 2P_256x32 1P_512x32 1P_256x32,$(UNIT_SRAMS)/RM_IHPSG13_$(size)_c2_bm_bist.v)
UNIT_RTL := $(filter-out rtl/pagosa_acq.sv,$(RTL_FILES))
UNIT_RTL_pagosa_acq_bank_reset := $(RTL_FILES)
UNIT_PLUSARGS_acq_fft := +vectors=tests/cases/fft_unit
UNIT_PLUSARGS_pagosa_acq_bank_reset := +verilator+rand+reset+2 +verilator+seed+2

.PHONY: unit $(UNIT_BENCHES:%=unit-%)

unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  echo "== $$bench"; $(MAKE) --no-print-directory unit-$$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit benches failed:$$failed"; exit 1; fi; \
	echo "unit benches passed"

$(UNIT_BENCHES:%=unit-%): unit-%:
	@rm -rf $(UNIT)/$*
	@mkdir -p $(UNIT)/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 --top-module $*_tb \
	  --Mdir $(UNIT)/$* -o bench $(or $(UNIT_RTL_$*),$(UNIT_RTL)) tb/unit/$*_tb.sv $(UNIT_MODELS) > $(UNIT)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT)/$*/build.log; false; }
	$(UNIT)/$*/bench $(UNIT_PLUSARGS_$*) > $(UNIT)/$*/run.log 2>&1 || true
	@grep -v '^- ' $(UNIT)/$*/run.log | grep -v '^ *$$' | tail -3
	@grep -v '^- ' $(UNIT)/$*/run.log | grep -v '^ *$$' | tail -1 | grep -Eq '^(BENCH PASS|[0-9]+ passed, 0 failed)$$' \
	  || { echo "unit-$*: the bench did not pass"; false; }

# Equivalence proofs (SBY): the ring delays against shift registers, and the mutant survivors below
FORMAL ?= build/formal
FORMAL_DIR := $(abspath $(FORMAL))
FORMAL_TASKS := depth4 depth8 depth32 depth4_scan depth8_scan depth32_scan

.PHONY: formal formal-selftest formal-survivors formal-survivors-selftest

formal: formal-survivors
	@rm -rf $(FORMAL_DIR)/acq_fft_delay_*
	@mkdir -p $(FORMAL_DIR)
	cd tb/formal && timeout 900 sby -f -j 4 --prefix $(FORMAL_DIR)/acq_fft_delay acq_fft_delay.sby $(FORMAL_TASKS) \
	  > $(FORMAL_DIR)/acq_fft_delay.log 2>&1 || true
	@grep -E '\] (DONE|summary: Elapsed clock)' $(FORMAL_DIR)/acq_fft_delay.log
	@for task in $(FORMAL_TASKS); do \
	  grep -q '^PASS' $(FORMAL_DIR)/acq_fft_delay_$$task/status 2>/dev/null \
	    || { echo "formal: task $$task did not pass"; exit 1; }; \
	done; echo "formal: $(words $(FORMAL_TASKS)) tasks passed"

# The same proof on a copy whose pointer wraps one entry late must fail.
formal-selftest: formal-survivors-selftest
	@rm -rf $(FORMAL_DIR)/selftest
	@mkdir -p $(FORMAL_DIR)/selftest/rtl $(FORMAL_DIR)/selftest/tb
	cp -r tb/formal $(FORMAL_DIR)/selftest/tb/
	cp rtl/acq_clock_gate.sv $(FORMAL_DIR)/selftest/rtl/
	sed "s/pointer_q == PointerBits'(Entries - 1))/pointer_q == PointerBits'(Entries))/" rtl/acq_fft_delay.sv \
	  > $(FORMAL_DIR)/selftest/rtl/acq_fft_delay.sv
	@! cmp -s rtl/acq_fft_delay.sv $(FORMAL_DIR)/selftest/rtl/acq_fft_delay.sv \
	  || { echo "formal-selftest: the pointer wrap was not found in rtl/acq_fft_delay.sv"; false; }
	cd $(FORMAL_DIR)/selftest/tb/formal && timeout 900 sby -f -j 4 --prefix $(FORMAL_DIR)/selftest/acq_fft_delay acq_fft_delay.sby \
	  depth4 depth8 > $(FORMAL_DIR)/selftest/acq_fft_delay.log 2>&1 || true
	@grep -E '\] (DONE|.*Assert failed)' $(FORMAL_DIR)/selftest/acq_fft_delay.log
	@for task in depth4 depth8; do \
	  grep -q '^FAIL' $(FORMAL_DIR)/selftest/acq_fft_delay_$$task/status 2>/dev/null \
	    || { echo "formal-selftest: task $$task did not fail on the mutant"; exit 1; }; \
	done; echo "formal-selftest: the proof failed on the mutant, as it must"

# Mutants of the sign-off draw that no output shows, each proved against the RTL
# in a miter of two copies (SBY). A folder holds tb/formal and the unit, with
# the unit's copy changed by tb/formal/CHANGE.sed.
define changed_copy
	@rm -rf $(1)
	@mkdir -p $(1)/rtl $(1)/tb
	@cp -r tb/formal $(1)/tb/
	@cp rtl/acq_pkg.sv rtl/acq_clock_gate.sv rtl/$(2).sv $(1)/rtl/
	sed -e 's/^module $(2)\b/module $(2)_changed/' -f tb/formal/$(3).sed rtl/$(2).sv > $(1)/rtl/$(2)_changed.sv
	@if sed 's/^module $(2)_changed\b/module $(2)/' $(1)/rtl/$(2)_changed.sv | cmp -s - rtl/$(2).sv; then \
	  echo "$(3).sed found nothing to change in rtl/$(2).sv"; false; fi
endef

# Runs task $(3) of tb/formal/$(2).sby in folder $(1), which must end in $(4)
define survivor_proof
	cd $(1)/tb/formal && timeout 900 sby -f -j 4 $(2).sby $(3) > ../../$(2)_$(3).log 2>&1 || true
	@grep -E '\] (DONE|summary: Elapsed clock|.*Assert failed)' $(1)/$(2)_$(3).log
	@grep -q '^$(4)' $(1)/tb/formal/$(2)_$(3)/status 2>/dev/null \
	  || { echo "formal: $(2) $(3) on $(notdir $(1)) did not end in $(4)"; false; }
endef

formal-survivors:
	$(call changed_copy,$(FORMAL_DIR)/sequencer,acq_sequencer,acq_sequencer_survivor)
	$(call survivor_proof,$(FORMAL_DIR)/sequencer,acq_sequencer,prove,PASS)
	$(call changed_copy,$(FORMAL_DIR)/report_out,acq_report_out,acq_report_out_survivor)
	$(call survivor_proof,$(FORMAL_DIR)/report_out,acq_report_out,valid,PASS)
	@echo "formal: both survivors change no output that the interface defines"

# A nearby change that does reach an output must fail each proof, and the
# report survivor must fail once m_axis_tdata is compared while m_axis_tvalid is low.
formal-survivors-selftest:
	$(call changed_copy,$(FORMAL_DIR)/selftest_sequencer,acq_sequencer,acq_sequencer_selftest)
	$(call survivor_proof,$(FORMAL_DIR)/selftest_sequencer,acq_sequencer,outputs,FAIL)
	$(call changed_copy,$(FORMAL_DIR)/selftest_report_out,acq_report_out,acq_report_out_selftest)
	$(call survivor_proof,$(FORMAL_DIR)/selftest_report_out,acq_report_out,valid,FAIL)
	$(call changed_copy,$(FORMAL_DIR)/selftest_report_idle,acq_report_out,acq_report_out_survivor)
	$(call survivor_proof,$(FORMAL_DIR)/selftest_report_idle,acq_report_out,every_cycle,FAIL)
	@echo "formal-survivors-selftest: every proof failed on its bad copy, as it must"

# The locked top bench at the 135 MHz grade's period: every run of design.json on the RTL,
# with +period_ns appended, which the bench reads ahead of the sign-off command's own.
GRADE_BENCH ?= build/grade_bench
GRADE_PERIOD_NS ?= 7.407
GRADE_CASES ?= tests/cases
GRADE_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'

.PHONY: bench-grade bench-grade-selftest

$(GRADE_BENCH)/obj/bench: $(RTL_FILES) tb/pagosa_acq_tb.sv
	@rm -rf $(GRADE_BENCH)/obj
	@mkdir -p $(GRADE_BENCH)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps -j 4 \
	  --x-initial unique --x-assign unique --top-module pagosa_acq_tb -Itb --Mdir $(GRADE_BENCH)/obj -o bench \
	  $(RTL_FILES) tb/pagosa_acq_tb.sv $(UNIT_MODELS) > $(GRADE_BENCH)/build.log 2>&1 \
	  || { tail -20 $(GRADE_BENCH)/build.log; false; }

bench-grade: $(GRADE_BENCH)/obj/bench
	@failed=0; runs=0; \
	while read -r run; do \
	  runs=$$((runs + 1)); log=$(GRADE_BENCH)/run$$runs.log; \
	  $(GRADE_BENCH)/obj/bench $$run +cases=$(GRADE_CASES) +period_ns=$(GRADE_PERIOD_NS) > $$log 2>&1 || true; \
	  if grep -v '^- ' $$log | grep -v '^ *$$' | tail -1 | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$run"; \
	  else echo "FAIL $$run, see $$log"; failed=$$((failed + 1)); fi; \
	done < <($(GRADE_RUNS)); \
	[ $$runs -gt 0 ] || { echo "bench-grade: no runs read from $(DESIGN_JSON)"; exit 1; }; \
	echo "bench-grade: $$((runs - failed)) of $$runs runs passed at $(GRADE_PERIOD_NS) ns"; [ $$failed -eq 0 ]

# The same runs on a copy of the cases with one expected word of the workload changed must fail.
bench-grade-selftest: $(GRADE_BENCH)/obj/bench
	@rm -rf $(GRADE_BENCH)/bad_cases
	@cp -r $(GRADE_CASES) $(GRADE_BENCH)/bad_cases
	@sed -i '0,/^[0-9a-fA-F]/s/^\([0-9a-fA-F]*\)[0-9a-fA-F]$$/\1x/' $(GRADE_BENCH)/bad_cases/workload/expect.hex
	@sed -i '0,/x$$/s/x$$/0/' $(GRADE_BENCH)/bad_cases/workload/expect.hex
	@if cmp -s $(GRADE_CASES)/workload/expect.hex $(GRADE_BENCH)/bad_cases/workload/expect.hex; then \
	  echo "bench-grade-selftest: the damaged copy equals the cases"; exit 1; fi
	@if $(MAKE) --no-print-directory bench-grade GRADE_CASES=$(GRADE_BENCH)/bad_cases > $(GRADE_BENCH)/selftest.log 2>&1; then \
	  tail -3 $(GRADE_BENCH)/selftest.log; echo "bench-grade-selftest: the bench passed damaged cases"; exit 1; \
	else \
	  grep '^FAIL' $(GRADE_BENCH)/selftest.log | head -3; echo "bench-grade-selftest: the bench failed on damaged cases, as it must"; \
	fi

# The stall bench on the RTL at both grades' periods, and against hand-written mutants of
# REPORT_STALL at the first
STALL_MUTANTS ?= build/stall_mutants
STALL_MUTANT_JOBS ?= 3
STALL_MUTANT_SCRIPT = python3 scripts/checks/stall_mutants.py --config $(STALL_RUNS) \
  --models scripts/checks/clock_gate_models.v,$(SRAM_MODELS) --library $(KIT_SRAM_MODELS) \
  $(GRADE_PERIODS:%=--period-ns %) --jobs $(STALL_MUTANT_JOBS)

.PHONY: stall-mutants stall-mutants-selftest

stall-mutants:
	$(STALL_MUTANT_SCRIPT) . --work $(STALL_MUTANTS)

# The script must fail on a copy of the RTL whose STATUS[4] always reads 0.
stall-mutants-selftest:
	@rm -rf $(STALL_MUTANTS)/selftest
	@mkdir -p $(STALL_MUTANTS)/selftest
	@cp --parents design.json $(RTL_FILES) $(STALL_MUTANTS)/selftest/
	sed -i 's/3'"'"'d0, status_stall, status_report/3'"'"'d0, 1'"'"'b0, status_report/' \
	  $(STALL_MUTANTS)/selftest/rtl/acq_axil_regs.sv
	@! cmp -s rtl/acq_axil_regs.sv $(STALL_MUTANTS)/selftest/rtl/acq_axil_regs.sv \
	  || { echo "stall-mutants-selftest: the STATUS[4] read was not found in rtl/acq_axil_regs.sv"; false; }
	@if $(STALL_MUTANT_SCRIPT) $(STALL_MUTANTS)/selftest --work $(STALL_MUTANTS)/selftest/work --only no_reset \
	    > $(STALL_MUTANTS)/selftest/run.log 2>&1; then \
	  tail -3 $(STALL_MUTANTS)/selftest/run.log; echo "stall-mutants-selftest: the script passed that copy"; false; \
	elif grep '^original at .* FAIL' $(STALL_MUTANTS)/selftest/run.log | cut -c 1-200; then \
	  echo "stall-mutants-selftest: the unmutated copy failed the stall bench, as it must"; \
	else \
	  tail -3 $(STALL_MUTANTS)/selftest/run.log; echo "stall-mutants-selftest: the script stopped before any run"; false; \
	fi

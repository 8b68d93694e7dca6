# Hand-off views of the signed-off block, and their checks
# The views are read from the signed-off database and the sign-off run's parasitics, and
# nothing here depends on a flow stage, so that make never rebuilds the database for them.
# The LEF must equal the frozen abstract of release 4.0, which the chip's floorplan holds
# (frozen/). A missing frozen abstract fails view-lef-frozen.

VIEWS ?= build/views
VIEWS_DB ?= $(B)
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
VIEWS_FROZEN_LEF ?= frozen/$(DESIGN)-4.0.lef
VIEWS_TIMEOUT ?= 1800
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit
VIEWS_SELFTEST := $(VIEWS)/selftest
VIEW_CHECKS := view-lef view-liberty view-sdc view-lef-frozen

# Speed grades
# Each grade has its own SDC of each mode, named after its sign-off configuration. Its
# period is given explicitly, so that a CLK_PERIOD_NS left in the shell cannot reach it.
# One set of Liberty models, written from the 120 MHz SDC, serves both grades, because
# the period and the port budgets that the grades change enter no arc. view-liberty holds
# the models to flat timing under each grade's SDC, so a constraint that split them
# would fail there.
VIEWS_INPUTS = $(VIEWS_DB)/6_final.odb $(VIEWS_DB)/6_final.gds $(VIEWS_DB)/6_final.v \
  $(VIEWS_PARASITICS)/slow_1p08V_125C.spef $(VIEWS_PARASITICS)/fast_1p32V_m40C.spef
VIEWS_SDC = $(foreach grade,$(GRADE_NAMES),$(grade)_func.sdc $(grade)_shift.sdc)
VIEWS_FILES = $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(DESIGN)_slow.spef $(DESIGN)_fast.spef \
  $(VIEWS_SDC) $(DESIGN)_slow.lib $(DESIGN)_fast.lib

.PHONY: views view-checks view-checks-selftest $(VIEW_CHECKS) $(VIEW_CHECKS:%=selftest-%)

# $(call view_session,log name,settings): one openroad session of flow/views.tcl
define view_session
	@start=$$(date +%s); \
	  env VIEWS=$(VIEWS) VIEWS_DB=$(VIEWS_DB) VIEWS_PARASITICS=$(VIEWS_PARASITICS) $(2) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS)/logs/$(1).log"; false; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# $(call grade_sdc,name,period): the grade's SDC of each mode
define grade_sdc
$(call view_session,$(1)_sdc_func,VIEW=sdc MODE=func GRADE=$(1) CLK_PERIOD_NS=$(2))
$(call view_session,$(1)_sdc_shift,VIEW=sdc MODE=shift GRADE=$(1) CLK_PERIOD_NS=$(2))
endef

# The SDC comes before the Liberty models, which are written from it.
views:
	@for file in $(VIEWS_INPUTS); do [ -s $$file ] || { echo "views: missing $$file"; exit 1; }; done
	@rm -rf $(VIEWS)/work $(VIEWS)/logs $(VIEWS_FILES:%=$(VIEWS)/%)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	cp $(VIEWS_DB)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(VIEWS_DB)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(VIEWS_PARASITICS)/slow_1p08V_125C.spef $(VIEWS)/$(DESIGN)_slow.spef
	cp $(VIEWS_PARASITICS)/fast_1p32V_m40C.spef $(VIEWS)/$(DESIGN)_fast.spef
	$(call view_session,lef,VIEW=lef)
	$(call grade_sdc,$(word 1,$(GRADE_NAMES)),$(word 1,$(GRADE_PERIODS)))
	$(call grade_sdc,$(word 2,$(GRADE_NAMES)),$(word 2,$(GRADE_PERIODS)))
	$(call view_session,slews_slow,VIEW=slews CORNER=slow)
	$(call view_session,delays_slow,VIEW=delays CORNER=slow)
	$(call view_session,liberty_slow,VIEW=liberty CORNER=slow)
	$(call view_session,slews_fast,VIEW=slews CORNER=fast)
	$(call view_session,delays_fast,VIEW=delays CORNER=fast)
	$(call view_session,liberty_fast,VIEW=liberty CORNER=fast)
	@grep -h "^reference" $(VIEWS)/logs/$(DESIGN)_sdc_func.log
	@for file in $(VIEWS_FILES); do [ -s $(VIEWS)/$$file ] || { echo "views: $$file not written"; exit 1; }; done
	@ls $(VIEWS)

# $(call view_check,name,folder,command): a report that ends without a verdict is a failure too.
define view_check
	@mkdir -p $(2)
	@rm -f $(2)/$(1).rpt
	@status=0; CHECK_OUT=$(2) CHECK_TIMEOUT=$(VIEWS_TIMEOUT) $(3) > $(2)/$(1).out 2>&1 || status=$$?; \
	if tail -1 $(2)/$(1).rpt 2>/dev/null | grep -q '^$(1): \(PASS\|FAIL\)'; then \
	  cat $(2)/$(1).rpt; \
	else \
	  tail -5 $(2)/$(1).out; echo "$(1): FAIL, no verdict, see $(2)/$(1).out" | tee -a $(2)/$(1).rpt; \
	  [ $$status -ne 0 ] || status=1; \
	fi; \
	exit $$status
endef

VIEW_LEF_CHECK = $(VIEWS_OPENROAD) scripts/views/lef_pins.tcl
VIEW_LIBERTY_CHECK = CHECK_VIEWS=$(VIEWS) CHECK_GRADES="$(GRADE_NAMES)" CHECK_CORNERS="slow fast" \
  tclsh scripts/views/liberty_timing.tcl
VIEW_SDC_CHECK = CHECK_VIEWS=$(VIEWS) tclsh scripts/views/sdc_read.tcl

view-checks:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed"

view-lef:
	$(call view_check,view_lef,$(VIEWS)/checks,CHECK_LEF=$(VIEWS)/$(DESIGN).lef CHECK_ODB=$(VIEWS_DB)/6_final.odb $(VIEW_LEF_CHECK))

view-liberty:
	$(call view_check,view_liberty,$(VIEWS)/checks,CHECK_MODELS=$(VIEWS) $(VIEW_LIBERTY_CHECK))

view-sdc:
	$(call view_check,view_sdc,$(VIEWS)/checks,CHECK_SDC_DIR=$(VIEWS) \
	  CHECK_GRADES="$(join $(GRADE_NAMES),$(GRADE_PERIODS:%=:%))" CHECK_MODES="func shift" $(VIEW_SDC_CHECK))

VIEW_LEF_FROZEN_CHECK = tclsh scripts/views/lef_frozen.tcl
view-lef-frozen:
	$(call view_check,view_lef_frozen,$(VIEWS)/checks,CHECK_LEF=$(VIEWS)/$(DESIGN).lef \
	  CHECK_FROZEN_LEF=$(VIEWS_FROZEN_LEF) $(VIEW_LEF_FROZEN_CHECK))

# Each check once on a bad input, made from the views of $(VIEWS) in $(VIEWS_SELFTEST), so
# make views comes first. The selftest passes when every check runs and fails by finding misses.
view-checks-selftest:
	@wrong=""; \
	for check in $(VIEW_CHECKS); do \
	  name=$$(echo $$check | tr - _); echo "== $$name on a bad input"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$check || true; \
	  tail -1 $(VIEWS_SELFTEST)/$$name.rpt 2>/dev/null | grep -q "^$$name: FAIL ([0-9]* miss" || wrong="$$wrong $$name"; \
	done; \
	if [ -n "$$wrong" ]; then echo "not failed by a miss on the bad input:$$wrong"; exit 1; fi; \
	echo "every view check failed on its bad input"

# A LEF one row of sites short, with s_axis_tlast on Metal2
$(VIEWS_SELFTEST)/$(DESIGN).lef: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEWS_SELFTEST)
	awk '/^  SIZE / { printf "  SIZE %s BY %.3f ;\n", $$2, $$4 - 3.78; next } \
	  /^  PIN s_axis_tlast$$/ { pin = 1 } pin && /LAYER Metal3/ { sub(/Metal3/, "Metal2") } \
	  /^  END s_axis_tlast$$/ { pin = 0 } { print }' $< > $@

selftest-view-lef: $(VIEWS_SELFTEST)/$(DESIGN).lef
	$(call view_check,view_lef,$(VIEWS_SELFTEST),CHECK_LEF=$(VIEWS_SELFTEST)/$(DESIGN).lef \
	  CHECK_ODB=$(VIEWS_DB)/6_final.odb $(VIEW_LEF_CHECK))

# The same LEF, one row of sites short with s_axis_tlast on Metal2, against the release's
selftest-view-lef-frozen: $(VIEWS_SELFTEST)/$(DESIGN).lef
	$(call view_check,view_lef_frozen,$(VIEWS_SELFTEST),CHECK_LEF=$(VIEWS_SELFTEST)/$(DESIGN).lef \
	  CHECK_FROZEN_LEF=$(VIEWS_FROZEN_LEF) $(VIEW_LEF_FROZEN_CHECK))

# The models as write_timing_model gives them, without the block's derates in the setup
# and hold arcs
selftest-view-liberty:
	@mkdir -p $(VIEWS_SELFTEST)
	for corner in slow fast; do cp $(VIEWS)/work/$(DESIGN)_$${corner}_delays.lib $(VIEWS_SELFTEST)/$(DESIGN)_$$corner.lib; done
	$(call view_check,view_liberty,$(VIEWS_SELFTEST),CHECK_MODELS=$(VIEWS_SELFTEST) $(VIEW_LIBERTY_CHECK))

# A reference pin and a port that the netlist doesn't have, a line that sources a tool's
# file, and the 135 MHz clk period under the 120 MHz grade's name
selftest-view-sdc:
	@mkdir -p $(VIEWS_SELFTEST)
	sed -e '0,/\/CLK}\]/s//\/CK}]/' -e '0,/get_ports {m_axis_tready}/s//get_ports {m_axis_ready}/' \
	  -e 's/^\(create_clock -name clk -period\) [0-9.]*/\1 $(word 2,$(GRADE_PERIODS))/' \
	  -e '$$a source /opt/signoff/sdc.tcl' $(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS_SELFTEST)/$(DESIGN)_func.sdc
	$(call view_check,view_sdc,$(VIEWS_SELFTEST),CHECK_SDC_DIR=$(VIEWS_SELFTEST) \
	  CHECK_GRADES=$(word 1,$(GRADE_NAMES)):$(word 1,$(GRADE_PERIODS)) CHECK_MODES=func $(VIEW_SDC_CHECK))

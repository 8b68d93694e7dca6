# Spare cells of a layout: inventory, nearest free spares, and the reach check

SPARE_INVENTORY ?= $(B)/reports/spare_inventory.tsv
OWN_CHECKS += spare-reach

.PHONY: spare-inventory spare-nearest spare-reach selftest-spare-reach

spare-inventory spare-nearest: DATABASE ?= $(B)/6_final.odb
spare-nearest: COUNT ?= 5

spare-inventory:
	@mkdir -p $(dir $(SPARE_INVENTORY)) $(LOGS)
	@DATABASE=$(DATABASE) INVENTORY=$(SPARE_INVENTORY) $(OPENROAD) scripts/spares/inventory.tcl \
	  > $(LOGS)/spare_inventory.log 2>&1 || { tail -5 $(LOGS)/spare_inventory.log; false; }
	@tail -1 $(LOGS)/spare_inventory.log

# Instance names hold $ (entry_q\[3\]$_DFF_PN0_), so INSTANCE is passed unexpanded.
spare-nearest:
	@DATABASE=$(DATABASE) KIND='$(KIND)' INSTANCE='$(value INSTANCE)' POINT='$(POINT)' COUNT='$(COUNT)' \
	  $(OPENROAD) scripts/spares/nearest.tcl

spare-reach:
	$(call own_check,spare_reach,$(CHECKS),$(call CHECKS_ENV,$(CHECKS)) $(CHECKS_OPENROAD) scripts/checks/spare_reach.tcl)

$(SELFTEST)/no_spare_group.odb: $(CHECKS_ODB) $(BAD_INPUTS)/remove_spare_group.tcl scripts/spares/common.tcl
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_DAMAGED=$@ $(CHECKS_OPENROAD) $(BAD_INPUTS)/remove_spare_group.tcl > $(SELFTEST)/remove_spare_group.log 2>&1
	@grep '^removed' $(SELFTEST)/remove_spare_group.log

selftest-spare-reach: $(SELFTEST)/no_spare_group.odb
	$(call own_check,spare_reach,$(SELFTEST),$(call CHECKS_ENV,$(SELFTEST)) \
	  CHECK_ODB=$(SELFTEST)/no_spare_group.odb $(CHECKS_OPENROAD) scripts/checks/spare_reach.tcl)

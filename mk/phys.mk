# physical checks on the layout database, beyond what sign-off measures
PHYS_MK := $(lastword $(MAKEFILE_LIST))
FINAL_DIR ?= build/flow/results/ihp-sg13g2/rodna_dcd/base
ODB ?= $(FINAL_DIR)/6_final.odb
# sign-off's own extraction when a whole run has made it, else the flow's
SIGNOFF_PARASITICS ?= build/signoff/rodna_dcd/parasitics
SPEF ?= $(firstword $(wildcard $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef) $(wildcard $(FINAL_DIR)/6_final.spef))
SPEF_FAST ?= $(wildcard $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef)
PHYS_DIR ?= build/phys
PHYS_CHECKS = hold-area clock-tree floorplan-figures ir-bist correlate clock-share

.PHONY: phys-checks $(PHYS_CHECKS)

# a check passes only on exit status 0 with its own PASS as the last line of its log
define phys_check
	@mkdir -p $(PHYS_DIR)
	@ODB=$(ODB) $(if $(SPEF),SPEF=$(SPEF)) $(if $(SPEF_FAST),SPEF_FAST=$(SPEF_FAST)) \
	  openroad -exit -no_init -no_splash scripts/$(1).tcl > $(PHYS_DIR)/$(1).log 2>&1; \
	status=$$?; cat $(PHYS_DIR)/$(1).log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(PHYS_DIR)/$(1).log)" != "$(1): PASS" ]; then \
	  tail -n 1 $(PHYS_DIR)/$(1).log | grep -q '^$(1): FAIL' || echo "$(1): FAIL no verdict, exit status $$status"; \
	  exit 1; \
	fi
endef

hold-area:
	$(call phys_check,hold_area)

clock-tree:
	$(call phys_check,clock_tree)

floorplan-figures:
	$(call phys_check,floorplan_figures)

ir-bist:
	$(call phys_check,ir_bist)

# the clock's part of each failing setup path's slack
clock-share:
	$(call phys_check,clock_share)

# the flow's timing against sign-off's tables; it extracts on its own, so SPEF is dropped
correlate: export SIGNOFF = $(dir $(SIGNOFF_PARASITICS))
correlate: SPEF =
correlate: SPEF_FAST =
correlate:
	$(call phys_check,correlate)

phys-checks:
	@failed=""; \
	for check in $(PHYS_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(PHYS_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "phys-checks: FAIL$$failed"; exit 1; fi; \
	echo "phys-checks: PASS"

# hand-off views for chip integration, from the flow's final database, each
# checked on a fresh read (doc/integration.rst, "Timing model and hand-off
# checks"). make handoff FINAL=/path/to/results takes another results folder.
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
FINAL ?= build/flow/results/ihp-sg13g2/rodna_dcd/base
HANDOFF ?= build/handoff
# sign-off's output, whose layout netlists the hand-off netlists must match
HANDOFF_SIGNOFF ?= build/signoff/rodna_dcd
# make jobs, each openroad session on one thread
HANDOFF_JOBS ?= 3
# timing models: the first mode always, each other one where its port timing differs
HANDOFF_MODEL_MODES ?= func mbist
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
# the SDC modes of the sign-off configuration
HANDOFF_MODES = $(shell tclsh scripts/handoff_modes.tcl list)
HANDOFF_FIRST = $(firstword $(HANDOFF_MODEL_MODES))
HANDOFF_DELIVERED = $(shell cat $(HANDOFF)/model/modes.txt 2>/dev/null)

HANDOFF_ENV = HANDOFF_FINAL=$(abspath $(FINAL)) HANDOFF_OUT=$(abspath $(HANDOFF)) \
  HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) HANDOFF_THREADS=1
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash
HANDOFF_CHECKS = handoff-load handoff-agree handoff-netlist

.PHONY: handoff handoff-views handoff-models handoff-checks $(HANDOFF_CHECKS) handoff-load-one handoff-agree-one handoff-bad \
  $(addprefix handoff-,$(HANDOFF_BAD_CASES))

# a step runs into its log and passes on exit status 0 with its own PASS as the
# last line; (1) log name, (2) settings, (3) command, (4) lines shown on PASS
define handoff_step
	@mkdir -p $(HANDOFF)/log
	@$(HANDOFF_ENV) $(2) $(3) > $(HANDOFF)/log/$(1).log 2>&1; status=$$?; \
	last="$$(tail -n 1 $(HANDOFF)/log/$(1).log)"; \
	if [ $$status -ne 0 ] || ! printf '%s\n' "$$last" | grep -q ': PASS$$'; then \
	  grep -v '^\[INFO' $(HANDOFF)/log/$(1).log | tail -n 40; \
	  printf '%s\n' "$$last" | grep -q ': FAIL' || echo "$(1): FAIL no verdict, exit status $$status"; \
	  echo "see $(HANDOFF)/log/$(1).log"; exit 1; \
	fi; \
	grep -v '^\[INFO\|^\[WARNING STA-1140\]' $(HANDOFF)/log/$(1).log | tail -n $(4)
endef

handoff:
	@start=$$(date +%s); \
	rm -rf $(HANDOFF)/model $(HANDOFF)/lib $(HANDOFF)/sdc $(HANDOFF)/spef $(HANDOFF)/check $(HANDOFF)/log \
	  $(HANDOFF)/rodna_dcd.* $(HANDOFF)/.layout $(HANDOFF)/.extract; \
	echo "handoff: views from $(FINAL) into $(HANDOFF)"; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-views; views=$$?; \
	echo "handoff: views done after $$(( $$(date +%s) - start )) s"; \
	if [ $$views -eq 0 ]; then $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-checks; checks=$$?; else checks=1; fi; \
	echo "handoff: $$(( $$(date +%s) - start )) s"; \
	if [ $$views -ne 0 ] || [ $$checks -ne 0 ]; then echo "handoff: FAIL"; exit 1; fi; \
	echo "handoff: PASS"

# ---------------------------------------------------------------------------
# views

# in the order that keeps the longest chain (SDC, then the port timing of the
# first mode) going from the start
handoff-views:
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) -j$(HANDOFF_JOBS) $(HANDOFF)/.layout $(HANDOFF)/rodna_dcd.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/model/ports.$(HANDOFF_FIRST).$(corner).tsv) \
	  $(HANDOFF)/model/modes.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/rodna_dcd.$(mode).sdc)
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-models

# the delivered modes' models, once model/modes.txt has them
handoff-models:
	@test -s $(HANDOFF)/model/modes.txt || { echo "handoff: FAIL no $(HANDOFF)/model/modes.txt"; exit 1; }
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) -j$(HANDOFF_JOBS) \
	  $(foreach mode,$(HANDOFF_DELIVERED),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/rodna_dcd_$(mode)_$(corner).lib))

$(HANDOFF)/rodna_dcd.gds: $(FINAL)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/.layout: $(FINAL)/6_final.odb
	$(call handoff_step,layout,,$(HANDOFF_OPENROAD) scripts/handoff_layout.tcl,4)
	@touch $@

$(HANDOFF)/.extract: $(FINAL)/6_final.odb
	$(call handoff_step,extract,,$(HANDOFF_OPENROAD) scripts/handoff_extract.tcl,3)
	@touch $@

# the mode's resolved SDC and its model SDC
$(HANDOFF)/sdc/rodna_dcd.%.sdc: $(HANDOFF)/.extract
	$(call handoff_step,sdc.$*,HANDOFF_MODE=$*,$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,2)

$(HANDOFF)/model/modes.txt: $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/model/rodna_dcd_$(mode)_$(corner).raw.lib))
	$(call handoff_step,modes,HANDOFF_MODEL_MODES="$(HANDOFF_MODEL_MODES)",tclsh scripts/handoff_modes.tcl,3)

# (1) mode, (2) corner: write_timing_model, the block's port timing, and the derated model
define handoff_model_rules
$(HANDOFF)/model/rodna_dcd_$(1)_$(2).raw.lib: $(HANDOFF)/sdc/rodna_dcd.$(1).sdc
	$$(call handoff_step,model.$(1).$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2),$(HANDOFF_OPENROAD) scripts/handoff_model.tcl,1)

$(HANDOFF)/model/ports.$(1).$(2).tsv: $(HANDOFF)/sdc/rodna_dcd.$(1).sdc
	$$(call handoff_step,ports.$(1).$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_PORTS=$$(abspath $$@),$(HANDOFF_OPENROAD) scripts/handoff_ports.tcl,1)

$(HANDOFF)/lib/rodna_dcd_$(1)_$(2).lib: $(HANDOFF)/model/rodna_dcd_$(1)_$(2).raw.lib $(HANDOFF)/model/ports.$(1).$(2).tsv $(HANDOFF)/.layout
	@mkdir -p $(HANDOFF)/lib
	$$(call handoff_step,patch.$(1).$(2),HANDOFF_RAW=$$(abspath $$<) HANDOFF_PORTS=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_LIB=$$(abspath $$@) HANDOFF_LEF=$$(abspath $(HANDOFF)/rodna_dcd.lef),tclsh scripts/handoff_patch.tcl,1)

# the check reads the views as they are, whatever FINAL is now
$(HANDOFF)/check/ports.$(1).$(2).tsv: $(HANDOFF)/model/rodna_dcd.$(1).model.sdc $(HANDOFF)/spef/rodna_dcd.$(2).spef
	@mkdir -p $(HANDOFF)/check
	$$(call handoff_step,check.ports.$(1).$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_PORTS=$$(abspath $$@),$(HANDOFF_OPENROAD) scripts/handoff_ports.tcl,1)
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rules,$(mode),$(corner)))))

# ---------------------------------------------------------------------------
# checks: each prints its PASS or FAIL and fails on a FAIL

handoff-checks:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-checks: FAIL$$failed"; exit 1; fi; \
	echo "handoff-checks: PASS"

# the LEF abstract and each delivered model load beside the kit's views and link
handoff-load:
	@test -s $(HANDOFF)/model/modes.txt || { echo "handoff-load: FAIL no $(HANDOFF)/model/modes.txt: make handoff first"; exit 1; }
	@failed=""; \
	for mode in $(HANDOFF_DELIVERED); do for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-load-one MODE=$$mode CORNER=$$corner || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "handoff-load: FAIL$$failed"; exit 1; fi; \
	echo "handoff-load: PASS"

handoff-load-one:
	$(call handoff_step,load.$(MODE).$(CORNER),HANDOFF_MODE=$(MODE) HANDOFF_CORNER=$(CORNER),$(HANDOFF_OPENROAD) scripts/handoff_load.tcl,20)

# each delivered model's port timing against the block's own STA, measured afresh
handoff-agree:
	@test -s $(HANDOFF)/model/modes.txt || { echo "handoff-agree: FAIL no $(HANDOFF)/model/modes.txt: make handoff first"; exit 1; }
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) -j$(HANDOFF_JOBS) \
	  $(foreach mode,$(HANDOFF_DELIVERED),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check/ports.$(mode).$(corner).tsv)) \
	  || { echo "handoff-agree: FAIL the block's port timing was not measured"; exit 1; }
	@failed=""; \
	for mode in $(HANDOFF_DELIVERED); do for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-agree-one MODE=$$mode CORNER=$$corner \
	    PORTS=$(HANDOFF)/check/ports.$$mode.$$corner.tsv || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "handoff-agree: FAIL$$failed"; exit 1; fi; \
	echo "handoff-agree: PASS"

handoff-agree-one:
	$(call handoff_step,agree.$(MODE).$(CORNER),HANDOFF_MODE=$(MODE) HANDOFF_CORNER=$(CORNER) HANDOFF_PORTS=$(abspath $(PORTS)),$(HANDOFF_OPENROAD) scripts/handoff_agree.tcl,8)

# the netlists are the ones sign-off's lvs compared, and the GDS is the flow's
handoff-netlist:
	$(call handoff_step,netlist,,tclsh scripts/handoff_netlist.tcl,4)

# ---------------------------------------------------------------------------
# each check fed a broken view must FAIL; run after make handoff. Every case
# copies or links the good views into a folder of its own under HANDOFF_BAD
# and breaks one of them.
HANDOFF_BAD ?= $(HANDOFF)-bad
HANDOFF_BAD_MODE = $(HANDOFF_FIRST)
HANDOFF_BAD_CORNER = $(firstword $(HANDOFF_CORNERS))
HANDOFF_BAD_LIB = rodna_dcd_$(HANDOFF_BAD_MODE)_$(HANDOFF_BAD_CORNER)
HANDOFF_BAD_CASES = bad-load-supply bad-load-pin bad-agree-underated bad-agree-corner bad-agree-missing \
  bad-netlist-wire bad-netlist-unparsed bad-netlist-missing

# (1) case, (2) settings, (3) command: passes only if the check FAILs
define handoff_expect_fail
	@mkdir -p $(HANDOFF_BAD)/log
	@$(HANDOFF_ENV) HANDOFF_OUT=$(abspath $(HANDOFF_BAD)/$(1)) $(2) $(3) > $(HANDOFF_BAD)/log/$(1).log 2>&1; status=$$?; \
	last="$$(tail -n 1 $(HANDOFF_BAD)/log/$(1).log)"; echo "$(1): $$last"; \
	if [ $$status -ne 0 ] && printf '%s\n' "$$last" | grep -q ': FAIL'; then echo "$(1): failed, as it must"; \
	else echo "$(1): the check did not fail"; exit 1; fi
endef

# a folder with links to the good views, less the files named
define handoff_bad_folder
	@test -s $(HANDOFF)/model/modes.txt || { echo "$(1): no good views: make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD)/$(1); mkdir -p $(HANDOFF_BAD)/$(1)/lib $(HANDOFF_BAD)/$(1)/model
	@for file in rodna_dcd.gds rodna_dcd.lef rodna_dcd.v rodna_dcd.phys.v spef; do \
	  case " $(2) " in *" $$file "*) ;; *) ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_BAD)/$(1)/$$file;; esac; done
	@for file in $(HANDOFF)/lib/*.lib; do \
	  case " $(2) " in *" lib/$$(basename $$file) "*) ;; *) ln -s $(abspath $$file) $(HANDOFF_BAD)/$(1)/lib/;; esac; done
endef

handoff-bad:
	@failed=""; \
	for case in $(HANDOFF_BAD_CASES); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-bad: FAIL, these checks passed a broken view:$$failed"; exit 1; fi; \
	echo "handoff-bad: PASS, every check failed on its broken view"

HANDOFF_LOAD_BAD = HANDOFF_MODE=$(HANDOFF_BAD_MODE) HANDOFF_CORNER=$(HANDOFF_BAD_CORNER)
HANDOFF_AGREE_BAD = $(HANDOFF_LOAD_BAD) HANDOFF_PORTS=$(abspath $(HANDOFF)/check/ports.$(HANDOFF_BAD_MODE).$(HANDOFF_BAD_CORNER).tsv)

# the abstract without its VDD pins
handoff-bad-load-supply:
	$(call handoff_bad_folder,bad-load-supply,rodna_dcd.lef)
	@awk '/^  PIN VDD$$/ {skip = 1} !skip {print} /^  END VDD$$/ {skip = 0}' $(HANDOFF)/rodna_dcd.lef > $(HANDOFF_BAD)/bad-load-supply/rodna_dcd.lef
	$(call handoff_expect_fail,bad-load-supply,$(HANDOFF_LOAD_BAD),$(HANDOFF_OPENROAD) scripts/handoff_load.tcl)

# a model that lacks one input pin
handoff-bad-load-pin:
	$(call handoff_bad_folder,bad-load-pin,lib/$(HANDOFF_BAD_LIB).lib)
	@awk '/^    pin\("ed_valid"\) \{$$/ {skip = 1; depth = 0} \
	  skip {depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next} {print}' \
	  $(HANDOFF)/lib/$(HANDOFF_BAD_LIB).lib > $(HANDOFF_BAD)/bad-load-pin/lib/$(HANDOFF_BAD_LIB).lib
	$(call handoff_expect_fail,bad-load-pin,$(HANDOFF_LOAD_BAD),$(HANDOFF_OPENROAD) scripts/handoff_load.tcl)

# write_timing_model's own model, without the SDC's derates
handoff-bad-agree-underated:
	$(call handoff_bad_folder,bad-agree-underated,lib/$(HANDOFF_BAD_LIB).lib lib/$(HANDOFF_BAD_LIB).early.lib)
	@cp $(HANDOFF)/model/$(HANDOFF_BAD_LIB).raw.lib $(HANDOFF_BAD)/bad-agree-underated/lib/$(HANDOFF_BAD_LIB).lib
	@sed 's/^library (\(.*\)) {/library (\1_early) {/' $(HANDOFF)/model/$(HANDOFF_BAD_LIB).raw.lib \
	  > $(HANDOFF_BAD)/bad-agree-underated/lib/$(HANDOFF_BAD_LIB).early.lib
	$(call handoff_expect_fail,bad-agree-underated,$(HANDOFF_AGREE_BAD),$(HANDOFF_OPENROAD) scripts/handoff_agree.tcl)

# the other corner's model under this corner's name
handoff-bad-agree-corner:
	$(call handoff_bad_folder,bad-agree-corner,lib/$(HANDOFF_BAD_LIB).lib lib/$(HANDOFF_BAD_LIB).early.lib)
	@other=rodna_dcd_$(HANDOFF_BAD_MODE)_$(lastword $(HANDOFF_CORNERS)); \
	ln -s $(abspath $(HANDOFF))/lib/$$other.lib $(HANDOFF_BAD)/bad-agree-corner/lib/$(HANDOFF_BAD_LIB).lib; \
	ln -s $(abspath $(HANDOFF))/lib/$$other.early.lib $(HANDOFF_BAD)/bad-agree-corner/lib/$(HANDOFF_BAD_LIB).early.lib
	$(call handoff_expect_fail,bad-agree-corner,$(HANDOFF_AGREE_BAD),$(HANDOFF_OPENROAD) scripts/handoff_agree.tcl)

# no early companion
handoff-bad-agree-missing:
	$(call handoff_bad_folder,bad-agree-missing,lib/$(HANDOFF_BAD_LIB).early.lib)
	$(call handoff_expect_fail,bad-agree-missing,$(HANDOFF_AGREE_BAD),$(HANDOFF_OPENROAD) scripts/handoff_agree.tcl)

# one input of one cell moved to another net
handoff-bad-netlist-wire:
	$(call handoff_bad_folder,bad-netlist-wire,rodna_dcd.v)
	@awk '!done && /\.A\(net[0-9]+\)/ {sub(/\.A\(net/, ".A(netx"); done = 1} {print}' $(HANDOFF)/rodna_dcd.v \
	  > $(HANDOFF_BAD)/bad-netlist-wire/rodna_dcd.v
	$(call handoff_expect_fail,bad-netlist-wire,,tclsh scripts/handoff_netlist.tcl)

# a statement that is no port, wire or cell
handoff-bad-netlist-unparsed:
	$(call handoff_bad_folder,bad-netlist-unparsed,rodna_dcd.v)
	@awk '{print} /^ wire / && !done {print " specify_block x;"; done = 1}' $(HANDOFF)/rodna_dcd.v \
	  > $(HANDOFF_BAD)/bad-netlist-unparsed/rodna_dcd.v
	$(call handoff_expect_fail,bad-netlist-unparsed,,tclsh scripts/handoff_netlist.tcl)

# no netlist with the physical cells
handoff-bad-netlist-missing:
	$(call handoff_bad_folder,bad-netlist-missing,rodna_dcd.phys.v)
	$(call handoff_expect_fail,bad-netlist-missing,,tclsh scripts/handoff_netlist.tcl)

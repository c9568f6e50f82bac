# the kit's extra DRC rules (latch-up and the maximal deck), which sign-off
# leaves out above 10,000 cells: drc alone, from a copy of the configuration
# with them on and a longer time-out
EXTRA_DRC_WORK ?= build/flow
EXTRA_DRC_OUT ?= build/signoff/extra_drc
EXTRA_DRC_PATIENCE ?= 12

.PHONY: extra-drc

extra-drc:
	@mkdir -p build/extra_drc
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = $(EXTRA_DRC_PATIENCE)/' \
	  -e 's|^work = .*|work = "$(abspath $(EXTRA_DRC_WORK))"|' signoff/rodna_dcd.toml > build/extra_drc/rodna_dcd.toml
	@grep -q '^extra_rules = true$$' build/extra_drc/rodna_dcd.toml || { echo "extra-drc: FAIL the copy does not turn the extra rules on"; exit 1; }
	@grep -q '^patience = $(EXTRA_DRC_PATIENCE)$$' build/extra_drc/rodna_dcd.toml || { echo "extra-drc: FAIL the copy keeps its time-out"; exit 1; }
	signoff run build/extra_drc/rodna_dcd.toml --only drc --out $(EXTRA_DRC_OUT)

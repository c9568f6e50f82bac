SIGNOFF_CONFIG = signoff/rodna_dcd.toml
FLOW = $(MAKE) -f flow/Makefile
PLACED = build/flow/results/ihp-sg13g2/rodna_dcd/base/3_place.odb

.PHONY: all tables cases schedule model-check bench mutants xcheck synth floorplan place floorplan-check early ci clean

all: place

# generated sources
tables:
	tclsh model/gen_tables.tcl

cases:
	tclsh model/gen_cases.tcl

schedule:
	tclsh model/rodna_schedule.tcl
	mkdir -p build/schedule
	tclsh model/rodna_schedule.tcl -emit build/schedule/rodna_array_schedule_pkg.sv
	cmp build/schedule/rodna_array_schedule_pkg.sv rtl/rodna_array_schedule_pkg.sv

model-check:
	tclsh model/check_model.tcl

# testbench, four-state check and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

xcheck:
	tclsh scripts/xcheck.tcl

# flow through placement
synth floorplan place:
	$(FLOW) $@

floorplan-check:
	$(FLOW) check

early:
	$(FLOW) early

CI_STEPS = schedule model-check mutants place xcheck floorplan-check early

ci:
	tclsh scripts/run_steps.tcl $(CI_STEPS)

clean:
	rm -rf build/signoff build/schedule
	$(FLOW) clean

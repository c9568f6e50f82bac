SIGNOFF_CONFIG = signoff/rodna_dcd.toml
FLOW = $(MAKE) -f flow/Makefile
PLACED = build/flow/results/ihp-sg13g2/rodna_dcd/base/3_place.odb

.PHONY: all tables cases schedule model-check bench mutants xcheck synth floorplan place cts grt route final floorplan-check early ci signoff sign-off-run clean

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

# flow
synth floorplan place cts grt route final:
	$(FLOW) $@

floorplan-check:
	$(FLOW) check

early:
	$(FLOW) early

CI_STEPS = schedule model-check mutants coverage tap-status tap-status-bad place xcheck floorplan-check early

# the whole design to GDS, then sign-off and the project's own checks on the final database
SIGNOFF_STEPS = schedule model-check final sign-off-run scan-shift tap-table final-bist final-bist-fault scan-shift-fast phys-checks handoff

signoff:
	tclsh scripts/run_steps.tcl $(SIGNOFF_STEPS)

SIGNOFF_OUT = build/signoff/rodna_dcd

sign-off-run:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)

ci:
	tclsh scripts/run_steps.tcl $(CI_STEPS)

include $(wildcard mk/*.mk)

clean:
	rm -rf build/signoff build/schedule
	$(FLOW) clean

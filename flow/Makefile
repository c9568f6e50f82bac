PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK ?= $(PROJECT)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/rodna_dcd/base

# stand-ins for units not yet in rtl/, kept in the build folder only
STUB_UNITS ?=
STUBS := $(foreach stub,$(wildcard $(WORK)/stub/*.sv),$(if $(filter $(notdir $(stub)),$(STUB_UNITS))$(if $(wildcard $(PROJECT)/rtl/$(notdir $(stub))),,missing),$(stub)))

NUM_CORES ?= 8
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) EXTRA_VERILOG_FILES="$(STUBS)"

STAMPS = tclsh $(PROJECT)/scripts/stage_stamps.tcl

.PHONY: synth floorplan place cts grt route final eco-extra check timing image early clean

synth:
	$(STAMPS) check $(WORK)
	$(ORFS) synth
	$(STAMPS) record $(WORK)

floorplan: synth
	$(STAMPS) check $(WORK)
	$(ORFS) floorplan
	$(STAMPS) record $(WORK)

place: floorplan
	$(STAMPS) check $(WORK)
	$(ORFS) place
	$(STAMPS) record $(WORK)

cts: place
	$(STAMPS) check $(WORK)
	$(ORFS) cts
	$(STAMPS) record $(WORK)

grt: cts
	$(STAMPS) check $(WORK)
	$(ORFS) grt
	$(STAMPS) record $(WORK)

# the ECO's first and second rounds run once each on the router's database,
# each in a session of its own, ahead of the fill
route: grt
	$(STAMPS) check $(WORK)
	$(ORFS) $(RESULTS)/5_2_route.odb
	test -e $(RESULTS)/5_2_route_eco_1.done || { \
	  rm -f $(RESULTS)/5_2_route_eco_2.done && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_2_route_eco_1 ECO_MARK=5_2_route_eco_1 && \
	  test -e $(RESULTS)/5_2_route_eco_1.done; }
	test -e $(RESULTS)/5_2_route_eco_2.done || { \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_2_route_eco_2 ECO_MARK=5_2_route_eco_2 && \
	  test -e $(RESULTS)/5_2_route_eco_2.done; }
	$(ORFS) route
	$(STAMPS) record $(WORK)

# the ECO's third round starts from the fill stage's database, kept aside once;
# the fourth repairs, with extracted parasitics, what the third timed by
# estimate (pass-16), and runs again whenever the third does. The fifth, a
# stage of its own (finish), steps up drivers over their capacitance limit by
# the extraction, from the fourth's database kept aside once (pass-28)
final: route
	$(STAMPS) check $(WORK)
	test -e $(RESULTS)/5_route_eco_3.done || { \
	  rm -f $(RESULTS)/5_route_eco_4.done && \
	  { test -e $(RESULTS)/5_route_pre_eco.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb; } && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_final_round.tcl RUN_LOG_NAME_STEM=5_route_eco_3 && \
	  test -e $(RESULTS)/5_route_eco_3.done; }
	test -e $(RESULTS)/5_route_eco_4.done || { \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_extra_round.tcl RUN_LOG_NAME_STEM=5_route_eco_4 ECO_MARK=5_route_eco_4 && \
	  test -e $(RESULTS)/5_route_eco_4.done; }
	$(STAMPS) record $(WORK)
	test -e $(RESULTS)/5_route_eco_5.done || { \
	  { test -e $(RESULTS)/5_route_pre_eco_5.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco_5.odb; } && \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_capacitance.tcl RUN_LOG_NAME_STEM=5_route_eco_5 && \
	  test -e $(RESULTS)/5_route_eco_5.done; }
	$(ORFS) finish
	$(STAMPS) record $(WORK)

check:
	cd $(PROJECT) && ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

TIMING_STAGE ?= 3_place
timing:
	TIMING_STAGE=$(TIMING_STAGE) TIMING_TEXT=$(WORK)/place_timing.txt $(ORFS) run \
	  RUN_SCRIPT=$(PROJECT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# an extra ECO round on a finished run's routed database, then the final stage's
# steps alone (ORFS's own targets judge by date and would rebuild every stage)
eco-extra:
	test -e $(RESULTS)/5_route_eco_extra.done || { \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_extra_round.tcl RUN_LOG_NAME_STEM=5_route_eco_extra ECO_MARK=5_route_eco_extra && \
	  test -e $(RESULTS)/5_route_eco_extra.done; }
	$(ORFS) do-finish do-gds

image:
	RESULTS_DIR=$(RESULTS) IMAGE=$(WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(PROJECT)/flow/place_image.tcl

early:
	cd $(PROJECT) && signoff run signoff/rodna_dcd.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early

clean:
	$(ORFS) clean_all

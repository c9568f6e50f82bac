PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK := $(PROJECT)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/rodna_dcd/base

# stand-ins for units not yet in rtl/, kept in the build folder only
STUB_UNITS ?=
STUBS := $(foreach stub,$(wildcard $(WORK)/stub/*.sv),$(if $(filter $(notdir $(stub)),$(STUB_UNITS))$(if $(wildcard $(PROJECT)/rtl/$(notdir $(stub))),,missing),$(stub)))

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) \
  NUM_CORES=8 EXTRA_VERILOG_FILES="$(STUBS)"

.PHONY: synth floorplan place check timing image early clean

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

check:
	cd $(PROJECT) && ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

TIMING_STAGE ?= 3_place
timing:
	TIMING_STAGE=$(TIMING_STAGE) TIMING_TEXT=$(WORK)/place_timing.txt $(ORFS) run \
	  RUN_SCRIPT=$(PROJECT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

image:
	RESULTS_DIR=$(RESULTS) IMAGE=$(WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(PROJECT)/flow/place_image.tcl

early:
	cd $(PROJECT) && signoff run signoff/rodna_dcd.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early

clean:
	$(ORFS) clean_all

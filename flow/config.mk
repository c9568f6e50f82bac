export DESIGN_NAME = rodna_dcd
export DESIGN_NICKNAME = rodna_dcd
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export RODNA_ROOT := $(abspath $(FLOW_DIR)/..)

# sources
RTL_PACKAGES = $(RODNA_ROOT)/rtl/rodna_pkg.sv $(filter-out $(RODNA_ROOT)/rtl/rodna_pkg.sv,$(sort $(wildcard $(RODNA_ROOT)/rtl/*_pkg.sv)))
RTL_UNITS = $(filter-out $(RTL_PACKAGES) $(addprefix $(RODNA_ROOT)/rtl/,$(notdir $(EXTRA_VERILOG_FILES))),$(sort $(wildcard $(RODNA_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_PACKAGES) $(RTL_UNITS) $(EXTRA_VERILOG_FILES)
export SDC_FILE = $(RODNA_ROOT)/constraints/rodna_dcd.sdc

# macros and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export SKIP_REPORT_METRICS = 1
# glibc's maths library picks its exp, log, pow, sin and atan by the host's
# processor: with FMA and AVX2 usable it takes variants whose last bit can
# differ from the plain x86-64 ones (on the build machine, 200,000 such calls
# summed to other bits with FMA and AVX2 masked off). The tunable masks both
# features in every tool that the flow starts, so that no stage's result
# depends on whether a host has them. Synthesis to global placement gave the
# same databases, byte for byte, with and without the mask (pass-18 against
# the rebuild of release 1.0); runs/pass_18.rst says what the mask does to the
# timing ECO.
export GLIBC_TUNABLES = glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4
# estimates with sign-off's corner scaling of capacitance and the cut resistances
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
# the constant tables become ROMs of up to 6,144 bits, which map to gates
export SYNTH_MEMORY_MAX_BITS = 8192
export ABC_CLOCK_PERIOD_IN_PS = 7299
export REMOVE_ABC_BUFFERS = 1
# the rtl check pairs registers by name: memories stay plain registers, since opt_mem renumbers
# the bits behind a dropped constant lane, ROM lookups keep their registers in front of the ROM,
# and keep_registers.tcl stops merges and constant folds that leave an RTL register without a name
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_ARGS = -nordff
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/keep_registers.tcl

# floorplan: core 1.6 times as wide as tall at 52% of cells and macros
export CORE_ASPECT = 1.6
export CORE_UTILIZATION_PCT = 52
# area of sg13g2_sdfrbpq_1 over sg13g2_dfrbpq_1 in um2, since scan flops replace every register before placement
export SCAN_FLOP_GROWTH = 14.5152
export CORE_SIZE := $(shell tclsh $(FLOW_DIR)/core_size.tcl $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/synth_stat.txt)
export DIE_AREA = $(word 1,$(CORE_SIZE)) $(word 2,$(CORE_SIZE)) $(word 3,$(CORE_SIZE)) $(word 4,$(CORE_SIZE))
export CORE_AREA = $(word 5,$(CORE_SIZE)) $(word 6,$(CORE_SIZE)) $(word 7,$(CORE_SIZE)) $(word 8,$(CORE_SIZE))
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# pins by script, and no pad views with it
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/preserve.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/taps.tcl

# stage settings, each keyed with its stage's hooks
include $(FLOW_DIR)/place.mk $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk

# huila_sre synthesis settings

export DESIGN_NAME = huila_sre
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# Sources
ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
else
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/huila_sre_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SRAM macros
MACRO_NAMES = fakeregfile_128x64 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Mapping
# The flip-flops and clock buffers come from the first Vt. RVT stays loaded for
# the clock gate cell that sre_clock_gate instantiates and for the port driver.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# ORFS synthesis of xpc at the slow corner. The project's own OpenROAD
# stages under flow/ take over from the netlist.

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM = asap7
export DESIGN_NAME = xpc
export DESIGN_NICKNAME = xpc

# Sources come from design.json unless the caller names others.
XPC_VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export VERILOG_FILES = $(XPC_VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM and register-file macros
XPC_MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(XPC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(XPC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Slow corner, LVT first (flops and clock buffers), SLVT for the critical paths
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# The stock adder map (FAx1, HAxp5) leaves the multipliers short of the
# period, so adders go through ABC like the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Units stay as modules, so cell names carry the unit for reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# DONT_USE_CELLS must come on make's command line, since the platform sets it:
# the stock list plus DFFHQx4, which has no scan twin.

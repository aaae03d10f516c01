# mof on ASAP7

MOF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = mof
export DESIGN_NICKNAME = mof
export PLATFORM = asap7
export WORK_HOME = $(MOF_ROOT)/build/flow
export NUM_CORES = 8

# Expanded once: the flow's makefile exports it to every shell that it
# starts, and a recursive value would start Python for each of them.
export VERILOG_FILES := $(addprefix $(MOF_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MOF_ROOT)/design.json))
export SDC_FILE = $(MOF_ROOT)/constraints/mof_flow.sdc

# macro views; the kit has a typical view only, so both corners read it
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(MOF_ROOT)/flow/synth.mk
include $(MOF_ROOT)/flow/floorplan.mk
include $(MOF_ROOT)/flow/place.mk
include $(MOF_ROOT)/flow/cts.mk
include $(MOF_ROOT)/flow/route.mk

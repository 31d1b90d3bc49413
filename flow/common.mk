# ORFS settings shared by the slice and the top

export PLATFORM = asap7
export NUM_CORES ?= 6

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT ?= RVT LVT

# Synthesis maps at the slow corner. Later stages load both corners and ignore CORNER.
export CORNER = WC

# register files: one typical Liberty, loaded at both corners
SRAM_MASTERS = fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners for placement, repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# One flow stage of one level, run unconditionally; scripts/stage.sh decides when.
LEVEL ?= csb_slice
AREA = $(if $(filter csb_top,$(LEVEL)),top,slice)

# The platform overwrites DONT_USE_CELLS, so the project's list goes on the
# command line. DFFHQx4 is the one flop without a scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(AREA) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: do-synth do-floorplan do-gpl do-place do-cts do-grt do-route do-final do-run

do-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

do-floorplan:
	$(ORFS) do-floorplan

do-gpl:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

do-place:
	$(ORFS) do-place

do-cts:
	$(ORFS) do-cts

do-grt:
	$(ORFS) do-5_1_grt

do-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

do-final:
	$(ORFS) do-finish

# a script of our own in the flow's environment (RUN_SCRIPT=...)
do-run:
	$(ORFS) run RUN_SCRIPT=$(RUN_SCRIPT)

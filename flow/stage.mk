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

.PHONY: do-synth do-floorplan do-gpl do-place do-cts do-grt do-route do-final do-views do-run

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

# do-finish writes no GDS, so the merge runs after it. A level may repair its
# routed database between the fill and the final report (flow/LEVEL/final_eco.tcl),
# on parasitics extracted in a session of their own (flow/LEVEL/final_extract.tcl).
ECO_SCRIPT = $(wildcard $(CURDIR)/flow/$(LEVEL)/final_eco.tcl)
do-final:
	$(if $(ECO_SCRIPT),$(ORFS) do-6_1_fill do-6_1_fill.sdc \
		&& $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(LEVEL)/final_extract.tcl RUN_LOG_NAME_STEM=6_extract \
		&& $(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
		&& $(ORFS) do-6_final.sdc do-6_report elapsed,$(ORFS) do-finish)
	$(ORFS) do-gds

# The slice's abstract and timing views for the top, one session a corner: with
# several corners loaded the fast view gets the slow clock-to-output.
VIEWS_FROM ?= final
VIEWS_ODB_final = 6_final.odb
VIEWS_ODB_cts = 4_cts.odb
VIEWS_ODB_place = 3_place.odb
VIEWS_ODB_gpl = 3_3_place_gp.odb

do-views:
	for corner in slow typical fast; do \
		$(ORFS) WORK_HOME=$(CURDIR)/build/top/slice_views_run run \
			RUN_SCRIPT=$(CURDIR)/flow/csb_top/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			SLICE_ODB=$(CURDIR)/build/slice/results/asap7/csb_slice/base/$(VIEWS_ODB_$(VIEWS_FROM)) \
			SLICE_VIEWS=$(CURDIR)/build/top/slice_views || exit 1; \
	done

# a script of our own in the flow's environment (RUN_SCRIPT=...)
do-run:
	$(ORFS) run RUN_SCRIPT=$(RUN_SCRIPT)

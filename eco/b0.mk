# B0 steps of one level in the flow's environment, as flow variant b0; eco/b0.sh decides when.
include flow/stage.mk

A0_RESULTS = $(CURDIR)/build/$(AREA)/results/asap7/$(LEVEL)/base
B0_RESULTS = $(CURDIR)/build/$(AREA)/results/asap7/$(LEVEL)/b0
SLICE_B0_VIEWS = $(CURDIR)/build/top/slice_views_b0

# The top's B0 is built against the slice's B0 views and layout.
ifeq ($(LEVEL),csb_top)
B0_OVERLAY = $(CURDIR)/eco/b0.sdc $(CURDIR)/eco/csb_top_b0.sdc
B0_SLICE = SLICE_VIEWS=$(SLICE_B0_VIEWS) \
	ADDITIONAL_GDS=$(CURDIR)/build/slice/results/asap7/csb_slice/b0/6_final.gds
else
B0_OVERLAY = $(CURDIR)/eco/b0.sdc
B0_SLICE =
endif
B0 = $(ORFS) FLOW_VARIANT=b0 $(B0_SLICE)

.PHONY: do-b0 do-b0-views

# Three rounds. The first starts from A0's final database and sign-off
# parasitics, each later one from the round before and its own extraction.
# Repair times the nets that it changes on placement estimates, which read
# setup 17 to 28 ps better and transition up to 8% lower than their
# extraction (runs/301 to 303), so each round mends what the last one's
# extraction shows, and the third touches few nets. Each database is removed
# first, so that a stale one is never taken for a new one.
A0_SIGNOFF = $(CURDIR)/build/signoff/$(LEVEL)/parasitics
ECO_RUN = $(B0) run ECO_OVERLAY="$(B0_OVERLAY)" RUN_SCRIPT=$(CURDIR)/eco/$(LEVEL)_b0.tcl
ECO_EXTRACT = $(B0) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl
do-b0:
	mkdir -p $(B0_RESULTS)
	rm -f $(B0_RESULTS)/6_b0_round*.* $(B0_RESULTS)/6_1_fill.* $(B0_RESULTS)/6_final.*
	cp $(A0_RESULTS)/scan_chains.txt $(B0_RESULTS)/
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_b0_round1 ECO_START=$(A0_RESULTS)/6_final.odb \
		ECO_SPEF_SLOW=$(A0_SIGNOFF)/SS.spef ECO_SPEF_FAST=$(A0_SIGNOFF)/FF.spef ECO_PREFIX=b0_ ECO_OUT=6_b0_round1
	test -f $(B0_RESULTS)/6_b0_round1.odb
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_b0_extract1 EXTRACT_NAME=6_b0_round1
	test -f $(B0_RESULTS)/6_b0_round1.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_b0_round2 ECO_START=$(B0_RESULTS)/6_b0_round1.odb \
		ECO_SPEF_SLOW=$(B0_RESULTS)/6_b0_round1.spef ECO_SPEF_FAST=$(B0_RESULTS)/6_b0_round1.spef \
		ECO_PREFIX=b0_second_ ECO_OUT=6_b0_round2
	test -f $(B0_RESULTS)/6_b0_round2.odb
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_b0_extract2 EXTRACT_NAME=6_b0_round2
	test -f $(B0_RESULTS)/6_b0_round2.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_b0_round3 ECO_START=$(B0_RESULTS)/6_b0_round2.odb \
		ECO_SPEF_SLOW=$(B0_RESULTS)/6_b0_round2.spef ECO_SPEF_FAST=$(B0_RESULTS)/6_b0_round2.spef \
		ECO_PREFIX=b0_third_ ECO_OUT=6_1_fill
	test -f $(B0_RESULTS)/6_1_fill.odb
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/5_route.sdc
	$(B0) do-6_final.sdc do-6_report do-gds
	test -f $(B0_RESULTS)/6_final.odb
	test -f $(B0_RESULTS)/6_final.gds

# the slice's B0 views for the top, one session a corner
do-b0-views:
	for corner in slow typical fast; do \
		$(ORFS) WORK_HOME=$(CURDIR)/build/top/slice_views_b0_run run \
			RUN_SCRIPT=$(CURDIR)/flow/csb_top/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			SLICE_ODB=$(B0_RESULTS)/6_final.odb SLICE_VIEWS=$(SLICE_B0_VIEWS) || exit 1; \
		test -f $(SLICE_B0_VIEWS)/csb_slice_$$corner.lib || exit 1; \
	done
	test -f $(SLICE_B0_VIEWS)/csb_slice.lef

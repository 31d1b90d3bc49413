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

# Four rounds. The first starts from A0's final database and sign-off
# parasitics, each later one from the round before and its own extraction.
# Repair times the nets that it changes on placement estimates, which read
# setup 17 to 28 ps better and transition up to 8% lower than their
# extraction (runs/301 to 303), so each round mends what the last one's
# extraction shows. The fourth repairs setup to a 15 ps margin (ECO_LAST, see
# each level's script). B0_RESUME=N starts at round N from the databases and
# extractions of the rounds before it, which must be there; every database
# from round N on is removed first, so that a stale one is never taken for a
# new one.
A0_SIGNOFF = $(CURDIR)/build/signoff/$(LEVEL)/parasitics
ECO_RUN = $(B0) run ECO_OVERLAY="$(B0_OVERLAY)" RUN_SCRIPT=$(CURDIR)/eco/$(LEVEL)_b0.tcl
ECO_EXTRACT = $(B0) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl
B0_RESUME ?= 1
do-b0:
	mkdir -p $(B0_RESULTS)
	cp $(A0_RESULTS)/scan_chains.txt $(B0_RESULTS)/
	rm -f $(B0_RESULTS)/6_1_fill.* $(B0_RESULTS)/6_final.*
	set -e; \
	start=$(A0_RESULTS)/6_final.odb; slow=$(A0_SIGNOFF)/SS.spef; fast=$(A0_SIGNOFF)/FF.spef; \
	for round in 1 2 3 4; do \
		name=6_b0_round$$round; \
		out=$$([ $$round = 4 ] && echo 6_1_fill || echo $$name); \
		prefix=$$(echo b0_ b0_second_ b0_third_ b0_fourth_ | cut -d' ' -f$$round); \
		if [ $$round -ge $(B0_RESUME) ]; then \
			rm -f $(B0_RESULTS)/$$name.*; \
			$(ECO_RUN) RUN_LOG_NAME_STEM=$$name ECO_START=$$start ECO_SPEF_SLOW=$$slow ECO_SPEF_FAST=$$fast \
				ECO_PREFIX=$$prefix ECO_OUT=$$out ECO_LAST=$$([ $$round = 4 ] && echo 1 || echo 0); \
		fi; \
		test -f $(B0_RESULTS)/$$out.odb; \
		[ $$round = 4 ] && break; \
		if [ $$round -ge $(B0_RESUME) ]; then \
			$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_b0_extract$$round EXTRACT_NAME=$$name; \
		fi; \
		test -f $(B0_RESULTS)/$$name.spef; \
		start=$(B0_RESULTS)/$$name.odb; slow=$(B0_RESULTS)/$$name.spef; fast=$$slow; \
	done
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

# Lyndon-CSB: flow stages, sign-off, hand-off views and protocol models

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_OUT = build/signoff

.PHONY: ci ci-flow model bench bench-top bench-slice mutants slice-views slice-check top-check top-timing signoff handoff clean

# protocol models, outside CI
model:
	bash model/run.sh

# flow stages, each rerun when the content of its inputs changes
SLICE_STAGES = synth floorplan gpl place cts grt route final
TOP_STAGES = synth floorplan gpl place cts grt route final

.PHONY: $(addprefix slice-,$(SLICE_STAGES)) $(addprefix top-,$(TOP_STAGES))

slice-synth:
	scripts/stage.sh csb_slice synth
slice-floorplan: slice-synth
	scripts/stage.sh csb_slice floorplan
slice-gpl: slice-floorplan
	scripts/stage.sh csb_slice gpl
slice-place: slice-floorplan
	scripts/stage.sh csb_slice place
slice-cts: slice-place
	scripts/stage.sh csb_slice cts
slice-grt: slice-cts
	scripts/stage.sh csb_slice grt
slice-route: slice-grt
	scripts/stage.sh csb_slice route
slice-final: slice-route
	scripts/stage.sh csb_slice final

top-synth:
	scripts/stage.sh csb_top synth
top-floorplan: top-synth
	scripts/stage.sh csb_top floorplan
top-gpl: top-floorplan
	scripts/stage.sh csb_top gpl
top-place: top-floorplan
	scripts/stage.sh csb_top place
top-cts: top-place
	scripts/stage.sh csb_top cts
top-grt: top-cts
	scripts/stage.sh csb_top grt
top-route: top-grt
	scripts/stage.sh csb_top route
top-final: top-route
	scripts/stage.sh csb_top final

# slice views for the top, from the slice database of stage VIEWS_FROM (final by default)
VIEWS_FROM ?= final
export VIEWS_FROM
slice-views: slice-$(VIEWS_FROM)
	scripts/stage.sh csb_slice views

top-synth: slice-views

# floorplan and scan targets of the placed levels (CHECK_ODB names another database)
SLICE_RESULTS = build/slice/results/asap7/csb_slice/base
TOP_RESULTS = build/top/results/asap7/csb_top/base
slice-check:
	$(MAKE) --no-print-directory -f flow/stage.mk LEVEL=csb_slice do-run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl

# It runs outside the flow's run target, whose pipe to tee would hide the exit status.
top-check:
	TOP_ODB=$(or $(CHECK_ODB),$(TOP_RESULTS)/3_place.odb) MAX_ROUTING_LAYER=M7 \
	openroad -exit -no_init flow/csb_top/check_floorplan.tcl

# slow-corner timing of the placed top in each signed-off mode
top-timing:
	for mode in func shift; do \
		$(MAKE) --no-print-directory -f flow/stage.mk LEVEL=csb_top do-run RUN_SCRIPT=$(CURDIR)/flow/csb_top/report_timing.tcl \
			RUN_LOG_NAME_STEM=timing_$$mode TIMING_STAGE=3_place SIGNOFF_MODE=$$mode || exit 1; \
	done

# sign-off checks that need only the sources
bench: bench-top bench-slice

bench-top:
	signoff run signoff/csb_top.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/csb_top.bench

bench-slice:
	signoff run signoff/csb_slice.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/csb_slice.bench

mutants:
	signoff run signoff/csb_top.toml --only mutants -j 6 --out $(SIGNOFF_OUT)/csb_top.mutants

# CI: the slice through detailed placement (its pin channels are clear only once
# the cells are legal), slice views from it for the top's synthesis, the early
# sign-off of both levels and the slice's floorplan check
ci-flow:
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory VIEWS_FROM=place top-synth
	signoff run signoff/csb_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/csb_slice.early
	signoff run signoff/csb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/csb_top.early
	$(MAKE) --no-print-directory slice-check

ci:
	$(MAKE) --no-print-directory -j4 bench-top bench-slice mutants ci-flow
	@echo "ci: 4 passed, 0 failed"

# every level from the sources to GDS, then the full sign-off of the slice and the top
signoff:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory VIEWS_FROM=final top-final
	signoff run signoff/csb_slice.toml --out $(SIGNOFF_OUT)/csb_slice
	signoff run signoff/csb_top.toml --out $(SIGNOFF_OUT)/csb_top

# hand-off views of both levels: GDS, abstract, timing views, netlist, parasitics, constraints
HANDOFF = build/handoff/A0
handoff: signoff
	mkdir -p $(HANDOFF)/csb_slice $(HANDOFF)/csb_top
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.sdc $(HANDOFF)/csb_slice/
	cp build/top/slice_views/csb_slice.lef build/top/slice_views/csb_slice_*.lib $(HANDOFF)/csb_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/csb_top/
	cp $(SIGNOFF_OUT)/csb_slice/parasitics/*.spef $(HANDOFF)/csb_slice/
	cp $(SIGNOFF_OUT)/csb_top/parasitics/*.spef $(HANDOFF)/csb_top/

clean:
	rm -rf build/slice build/top build/signoff build/handoff

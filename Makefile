# Lyndon-CSB: flow stages, sign-off, hand-off views and protocol models

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_OUT = build/signoff

.PHONY: all ci model bench mutants early check signoff handoff clean

all: signoff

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
bench:
	signoff run signoff/csb_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/csb_top.bench
	signoff run signoff/csb_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/csb_slice.bench

mutants:
	signoff run signoff/csb_top.toml --only mutants --out $(SIGNOFF_OUT)/csb_top.mutants

# CI: the slice through global placement, slice views from it for the top's
# synthesis, the early sign-off of both levels and the slice's floorplan check
ci-flow:
	$(MAKE) --no-print-directory slice-gpl
	$(MAKE) --no-print-directory VIEWS_FROM=gpl top-synth
	signoff run signoff/csb_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/csb_slice.early
	signoff run signoff/csb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/csb_top.early
	$(MAKE) --no-print-directory slice-check CHECK_ODB=$(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb

ci-function: bench mutants

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@echo "ci: 2 passed, 0 failed"

clean:
	rm -rf build/slice build/top build/signoff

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

# Coverage runs in CI from the RTL freeze on.
bench-slice:
	signoff run signoff/csb_slice.toml --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/csb_slice.bench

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

# the project's own checks beside the sign-off, on the databases of stage CHECK_STAGE
CHECK_STAGE ?= 6_final
.PHONY: checks check-four-state check-scan check-targets check-targets-eco check-flat-timing
check-four-state:
	checks/four_state.sh --top csb_top
	checks/four_state.sh --top csb_slice --netlist build/signoff/csb_slice/layout/final.v --out build/checks/four_state_slice
	checks/four_state.sh --top csb_top --netlist build/signoff/csb_top/layout/final.v --netlist build/signoff/csb_slice/layout/final.v --out build/checks/four_state_top
check-scan:
	python3 checks/scan_shift.py --top csb_slice --odb $(SLICE_RESULTS)/$(CHECK_STAGE).odb --chains $(SLICE_RESULTS)/scan_chains.txt --out build/checks/scan_shift_slice
	python3 checks/scan_shift.py --top csb_top --odb $(TOP_RESULTS)/$(CHECK_STAGE).odb --chains $(TOP_RESULTS)/scan_chains.txt --netlist build/checks/scan_shift_slice/csb_slice.v --block csb_slice=$(SLICE_RESULTS)/scan_chains.txt --out build/checks/scan_shift_top
check-targets:
	TARGETS_ODB=$(SLICE_RESULTS)/$(CHECK_STAGE).odb openroad -exit -no_init -threads 3 checks/targets.tcl
	HOLD_PREFIXES=route_hold_ TARGETS_ODB=$(TOP_RESULTS)/$(CHECK_STAGE).odb openroad -exit -no_init -threads 3 checks/targets.tcl
check-flat-timing:
	sta -no_splash -exit checks/flat_timing.tcl
checks: check-four-state check-scan check-targets check-flat-timing

# every level from the sources to GDS, then the full sign-off of the slice and the top
signoff:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory VIEWS_FROM=final top-final
	signoff run signoff/csb_slice.toml --out $(SIGNOFF_OUT)/csb_slice
	signoff run signoff/csb_top.toml --out $(SIGNOFF_OUT)/csb_top
	$(MAKE) --no-print-directory checks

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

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

# the same checks on revision B0, against A0 where they compare; the chain files stay A0's
SLICE_RESULTS_B0 = build/slice/results/asap7/csb_slice/b0
TOP_RESULTS_B0 = build/top/results/asap7/csb_top/b0
SLICE_SIGNOFF_B0 = $(SIGNOFF_OUT)/csb_slice_b0
TOP_SIGNOFF_B0 = $(SIGNOFF_OUT)/csb_top_b0
OVERLAY_B0 = eco/b0.sdc eco/csb_top_b0.sdc
CHECKS_OUT_B0 = build/checks
.PHONY: checks-b0 check-four-state-b0 check-scan-b0 check-targets-b0 check-flat-timing-b0
check-four-state-b0:
	checks/four_state.sh --top csb_slice --netlist $(SLICE_SIGNOFF_B0)/layout/final.v --out $(CHECKS_OUT_B0)/four_state_slice_b0
	checks/four_state.sh --top csb_top --netlist $(TOP_SIGNOFF_B0)/layout/final.v --netlist $(SLICE_SIGNOFF_B0)/layout/final.v --out $(CHECKS_OUT_B0)/four_state_top_b0
check-scan-b0:
	python3 checks/scan_shift.py --top csb_slice --odb $(SLICE_RESULTS_B0)/6_final.odb --chains $(SLICE_RESULTS)/scan_chains.txt --out $(CHECKS_OUT_B0)/scan_shift_slice_b0
	python3 checks/scan_shift.py --top csb_top --odb $(TOP_RESULTS_B0)/6_final.odb --chains $(TOP_RESULTS)/scan_chains.txt --netlist $(CHECKS_OUT_B0)/scan_shift_slice_b0/csb_slice.v --block csb_slice=$(SLICE_RESULTS)/scan_chains.txt --out $(CHECKS_OUT_B0)/scan_shift_top_b0
check-targets-b0:
	HOLD_PREFIXES=b0_hold_ ECO_START=$(SLICE_RESULTS)/6_final.odb ECO_FINAL=$(SLICE_RESULTS_B0)/6_final.odb openroad -exit -no_init -threads 3 checks/eco_targets.tcl
	HOLD_PREFIXES="route_hold_ b0_hold_" ECO_START=$(TOP_RESULTS)/6_final.odb ECO_FINAL=$(TOP_RESULTS_B0)/6_final.odb openroad -exit -no_init -threads 3 checks/eco_targets.tcl
# B0's clock trees are frozen, so their pins keep A0's 150 ps.
check-flat-timing-b0:
	FLAT_TOP_NETLIST=$(TOP_SIGNOFF_B0)/layout/final.v FLAT_SLICE_NETLIST=$(SLICE_SIGNOFF_B0)/layout/final.v \
	FLAT_TOP_PARASITICS=$(TOP_SIGNOFF_B0)/parasitics FLAT_SLICE_PARASITICS=$(SLICE_SIGNOFF_B0)/parasitics \
	FLAT_OVERLAY="$(OVERLAY_B0)" FLAT_CLOCK_SLEW=150 FLAT_OUT=$(CHECKS_OUT_B0)/flat_timing_b0 sta -no_splash -exit checks/flat_timing.tcl
checks-b0: check-four-state-b0 check-scan-b0 check-targets-b0 check-flat-timing-b0

# Every level of both revisions from the sources to GDS, the four sign-offs and
# the project's own checks. B0 starts from A0's routed databases and sign-off
# parasitics. With -j3 the slice's sign-offs run beside the top's builds, the
# top's ECO beside the slice's B0 sign-off, and A0's checks beside B0.
# A sign-off's exit status goes to build/signoff/NAME.exit, beside its folder
# (each run empties that), so that one miss does not stop the other levels,
# B0 or the checks; `make signoff` then exits 1 if any of them failed.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS = csb_slice csb_top csb_slice_b0 csb_top_b0
define signoff_run
	rm -f $(SIGNOFF_OUT)/$(1).exit
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(1); echo $$? > $(SIGNOFF_OUT)/$(1).exit
endef
.PHONY: signoff-csb_slice signoff-csb_top signoff-csb_slice_b0 signoff-csb_top_b0 signoff-verdicts
.PHONY: signoff-slice-b0 signoff-top-b0 signoff-checks signoff-checks-b0
signoff-csb_slice: slice-final
	$(call signoff_run,csb_slice,6)
signoff-csb_top: top-final
	$(call signoff_run,csb_top,8)
# each level's ECO, once its A0 sign-off has written the parasitics it starts from
signoff-slice-b0: signoff-csb_slice
	eco/b0.sh csb_slice eco
signoff-top-b0: signoff-csb_top signoff-slice-b0
	eco/b0.sh csb_slice views
	eco/b0.sh csb_top eco
signoff-csb_slice_b0: signoff-slice-b0
	$(call signoff_run,csb_slice_b0,6)
signoff-csb_top_b0: signoff-top-b0 signoff-csb_slice_b0
	$(call signoff_run,csb_top_b0,8)
# the own checks of each revision once its sign-offs have written the netlists they read
signoff-checks: signoff-csb_slice signoff-csb_top
	rm -f $(SIGNOFF_OUT)/checks.exit
	$(MAKE) --no-print-directory -k checks; echo $$? > $(SIGNOFF_OUT)/checks.exit
signoff-checks-b0: signoff-csb_slice_b0 signoff-csb_top_b0
	rm -f $(SIGNOFF_OUT)/checks-b0.exit
	$(MAKE) --no-print-directory -k checks-b0; echo $$? > $(SIGNOFF_OUT)/checks-b0.exit

# each sign-off's verdict line and exit status, and the checks' status; exit 1 on any miss
signoff-verdicts:
	@fail=0; for name in $(SIGNOFF_CONFIGS); do \
		status=$$(cat $(SIGNOFF_OUT)/$$name.exit 2>/dev/null || echo "not run"); \
		verdict=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1])).get("verdict","no verdict"))' $(SIGNOFF_OUT)/$$name/report.json 2>/dev/null || echo "no report"); \
		echo "signoff $$name: $$verdict (exit $$status)"; \
		[ "$$status" = 0 ] || fail=1; \
	done; \
	for name in checks checks-b0; do \
		status=$$(cat $(SIGNOFF_OUT)/$$name.exit 2>/dev/null || echo "not run"); \
		echo "make $$name: exit $$status"; \
		[ "$$status" = 0 ] || fail=1; \
	done; exit $$fail

signoff: signoff-csb_slice signoff-csb_top signoff-csb_slice_b0 signoff-csb_top_b0 signoff-checks signoff-checks-b0
	$(MAKE) --no-print-directory signoff-verdicts

# hand-off folders build/handoff/A0 and B0, with each level's database, GDS,
# abstract, timing views, netlist, parasitics, constraints and a manifest
HANDOFF_REVISIONS ?= A0 B0
.PHONY: handoff-views port-slack boundary-classes slice-port-slack
handoff: signoff
	$(MAKE) --no-print-directory handoff-views

# the same from what is built and signed off, building nothing
handoff-views:
	for revision in $(HANDOFF_REVISIONS); do scripts/handoff.sh $$revision || exit 1; done

# worst slack at the top's ports per interface, from the top's sign-off run
# In openroad the script reads the sign-off's database, and its figures are the sign-off's.
port-slack:
	for revision in $(HANDOFF_REVISIONS); do \
		PORT_SLACK_REVISION=$$revision openroad -no_init -no_splash -threads 3 -exit scripts/port_slack.tcl || exit 1; \
	done

# worst slack per port group of the slice, from its sign-off runs
slice-port-slack:
	for revision in $(HANDOFF_REVISIONS); do \
		SLICE_PORT_SLACK_REVISION=$$revision openroad -no_init -no_splash -threads 3 -exit scripts/slice_port_slack.tcl || exit 1; \
	done

# slack and slew at the slices' boundary by class, the top's sign-off (slice
# views) against flat timing (both netlists and parasitics)
# A negative slack fails port_slack.tcl but still gives its table, which the comparison reads.
boundary-classes:
	for revision in $(HANDOFF_REVISIONS); do \
		PORT_SLACK_REVISION=$$revision openroad -no_init -no_splash -threads 3 -exit scripts/port_slack.tcl; \
		PORT_SLACK_REVISION=$$revision PORT_SLACK_FLAT=1 sta -no_splash -exit scripts/port_slack.tcl; \
		python3 scripts/boundary_classes.py build/checks/port_slack/$$revision-openroad/port_slack.txt \
			build/checks/port_slack/$$revision-flat/port_slack.txt > build/checks/port_slack/$$revision-classes.txt; \
		status=$$?; cat build/checks/port_slack/$$revision-classes.txt; [ $$status = 0 ] || exit 1; \
	done

clean:
	rm -rf build/slice build/top build/signoff build/handoff

# revision B0: the ECO of each routed A0 level, after A0's sign-off (eco/)
.PHONY: slice-b0 slice-b0-views top-b0
slice-b0: slice-final
	eco/b0.sh csb_slice eco
slice-b0-views: slice-b0
	eco/b0.sh csb_slice views
top-b0: top-final slice-b0-views
	eco/b0.sh csb_top eco

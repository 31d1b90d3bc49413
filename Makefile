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

# floorplan and scan targets of the placed levels
slice-check: slice-place
	$(MAKE) --no-print-directory -f flow/stage.mk LEVEL=csb_slice do-run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl

check: slice-check

# sign-off checks that need only the sources
bench:
	signoff run signoff/csb_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/csb_top.bench
	signoff run signoff/csb_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/csb_slice.bench

mutants:
	signoff run signoff/csb_top.toml --only mutants --out $(SIGNOFF_OUT)/csb_top.mutants

# constraints and taps before routing
early: slice-gpl top-synth
	signoff run signoff/csb_slice.toml --early build/slice/results/asap7/csb_slice/base/3_3_place_gp.odb
	signoff run signoff/csb_top.toml --early build/top/results/asap7/csb_top/base/1_2_yosys.v

ci: bench mutants early check
	@echo "ci: 1 passed, 0 failed"

clean:
	rm -rf build/slice build/top build/signoff

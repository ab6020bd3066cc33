THREADS ?= 8
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
# The flow configuration reads it before the flow's own Makefile sets it
export FLOW_HOME

# OUTLINE
# release builds release 1.1's die (design cardamom); compact builds the derivative cardamom_compact
# on the narrower die, in flow variants of its own and with its own checks and sign-off folders.
OUTLINE ?= release
export OUTLINE
include flow/outline.mk
ifeq ($(OUTLINE),compact)
DESIGN_LABEL := cardamom_compact
FLOW_VARIANT ?= compact
ECO_VARIANT := compact_eco
ECO_SCRIPT := flow/eco_final.tcl
OUTLINE_BUILD := build/compact
OUTLINE_ARG := OUTLINE=compact
HANDOFF_DOCS := doc/compact
HANDOFF_VIEWS := views/compact
else
DESIGN_LABEL := cardamom
FLOW_VARIANT ?= base
ECO_VARIANT := eco
ECO_SCRIPT := flow/eco.tcl
OUTLINE_BUILD := build
OUTLINE_ARG :=
HANDOFF_DOCS := doc
HANDOFF_VIEWS := views
endif
SIGNOFF_CONFIG := signoff/$(DESIGN_LABEL).toml

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cardamom/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/cardamom/$(FLOW_VARIANT)
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
        FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS)

SRAM_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS := $(foreach cell,$(SRAM_CELLS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(WORK_HOME)/views/$(cell)_$(corner).lib))

TEST_OUT ?= build/ci

.PHONY: test test-release test-compact all synth floorplan place cts route final signoff signoff-compact ci model picture congestion clean-flow check-floorplan check-floorplan-fault

all: final

# FLOW STAGES
# Each stage starts from the database that the stage before saved under build/flow/.

synth: $(SRAM_VIEWS)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# SRAM VIEWS
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which stops repair_design.
# The flow reads copies with 0.064 pF, where the pin's delay tables end.

$(WORK_HOME)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# CHECKS

# CI runs the flow through global placement and stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply
ci: floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
	  CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets on a placed database; items listed in signoff/pending print as open
CHECK_ODB ?= $(RESULTS)/3_place.odb
ROUTING_LAYERS := $(foreach end,MIN MAX,$(end)_ROUTING_LAYER=$(shell sed -n 's/^export $(end)_ROUTING_LAYER = //p' flow/config.mk))
FLOORPLAN_CHECK := $(ROUTING_LAYERS) openroad -exit -no_init -threads $(THREADS) flow/floorplan_check.tcl

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(FLOORPLAN_CHECK)

# The same check on a deliberately broken copy must fail on the macro orientation
check-floorplan-fault:
	mkdir -p $(WORK_HOME)/checks
	CHECK_ODB=$(CHECK_ODB) FAULT_ODB=$(WORK_HOME)/checks/fault.odb openroad -exit -no_init flow/floorplan_fault.tcl
	! CHECK_ODB=$(WORK_HOME)/checks/fault.odb $(FLOORPLAN_CHECK) > $(WORK_HOME)/checks/fault.log 2>&1
	grep -q "^FAIL  macro_orientation" $(WORK_HOME)/checks/fault.log

# The landing test: lock, design, bench and mutants, then the flow through global placement with
# its checks and the early sign-off, for both outlines side by side. The release's placement then
# goes on to legal positions, where the floorplan targets are judged, since the halos hold only
# once cells are legalized.
test:
	signoff run signoff/cardamom.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(TEST_OUT)/function
	signoff run signoff/cardamom_compact.toml --only lock,design --out $(TEST_OUT)/compact
	$(MAKE) $(SRAM_VIEWS)
	mkdir -p $(TEST_OUT)
	$(MAKE) test-compact THREADS=$(THREADS) > $(TEST_OUT)/compact.log 2>&1 & compact=$$!; \
	  $(MAKE) test-release THREADS=$(THREADS); release=$$?; \
	  wait $$compact; status=$$?; \
	  echo "compact outline:"; cat $(TEST_OUT)/compact.log; \
	  test $$release -eq 0 -a $$status -eq 0

test-release:
	$(MAKE) ci OUTLINE=release THREADS=$(THREADS)
	$(MAKE) place check-floorplan check-floorplan-fault OUTLINE=release THREADS=$(THREADS)

test-compact:
	$(MAKE) ci OUTLINE=compact THREADS=$(THREADS)

# The full sign-off from the routed ECO's design: the finished GDS, every check of signoff in both
# modes, then the project's own checks and their fault targets, which run whatever the verdict was
OWN_CHECKS := check-floorplan check-floorplan-fault check-scan check-scan-fault check-reset-x \
  check-reset-x-fault check-utilization check-utilization-fault check-insertion check-insertion-fault \
  check-current check-current-fault check-latency check-latency-fault check-signal-layers \
  check-signal-layers-fault check-pad-map check-pad-map-fault

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: eco
	$(MAKE) gds-final FLOW_VARIANT=$(ECO_VARIANT)
	mkdir -p $(OUTLINE_BUILD)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) -j $(THREADS) $(SIGNOFF_ARGS) > $(OUTLINE_BUILD)/signoff.log 2>&1; status=$$?; \
	  tail -1 $(OUTLINE_BUILD)/signoff.log; \
	  $(MAKE) -k $(OWN_CHECKS) CHECK_ODB=$(ECO_RESULTS)/6_final.odb SCAN_ODB=$(ECO_RESULTS)/6_final.odb \
	    ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(SLOW_SPEF) THREADS=$(THREADS) > $(OUTLINE_BUILD)/own_checks.log 2>&1; own=$$?; \
	  grep -E "^(PASS|FAIL|OPEN)|PASS$$|FAIL:" $(OUTLINE_BUILD)/own_checks.log; \
	  test $$status -eq 0 -a $$own -eq 0

# The derivative's full sign-off
signoff-compact:
	$(MAKE) signoff OUTLINE=compact THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# OTHER

model:
	$(MAKE) -C model

PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE_PNG ?= $(REPORTS)/layout.png

picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(PICTURE_PNG:.png=.boxes) openroad -exit -no_init flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(PICTURE_PNG:.png=.boxes) $(PICTURE_PNG)

# Global-route overflow by region, drawn over the layout's boxes (horizontal left, vertical right)
CONGESTION_RPT ?= $(REPORTS)/congestion.rpt

congestion: picture
	$(PYTHON_EXE) flow/congestion.py $(CONGESTION_RPT) $(PICTURE_PNG:.png=.boxes) $(dir $(PICTURE_PNG))congestion.png

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

include mk/checks.mk
include mk/layout_checks.mk
include mk/gds.mk
include mk/eco.mk
include mk/pad_map.mk
include mk/board_timing.mk
include mk/views.mk

# LAYOUT CHECKS
# Utilization, core clock insertion delay, current density and pad-to-pad latency, the targets
# that sign-off does not measure. Each has a fault target that plants a bad input in a copy and
# requires the check to fail.

LAYOUT_CHECKS ?= $(CHECKS)/layout
SIGNOFF_OUT ?= build/signoff/$(DESIGN_LABEL)
SLOW_SPEF := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_TCL = CHECK_ODB=$(abspath $(1)) CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(2) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_init -threads $(THREADS)

.PHONY: check-utilization check-utilization-fault check-insertion check-insertion-fault \
  check-current check-current-fault check-latency check-latency-fault

# UTILIZATION

check-utilization: ODB ?= $(RESULTS)/4_cts.odb
check-utilization:
	$(call CHECK_TCL,$(ODB)) flow/checks/utilization.tcl

check-utilization-fault: ODB ?= $(RESULTS)/4_cts.odb
check-utilization-fault:
	mkdir -p $(LAYOUT_CHECKS)
	CHECK_ODB=$(ODB) FAULT_ODB=$(LAYOUT_CHECKS)/utilization_fault.odb openroad -exit -no_init flow/checks/utilization_fault.tcl
	! $(call CHECK_TCL,$(LAYOUT_CHECKS)/utilization_fault.odb) flow/checks/utilization.tcl > $(LAYOUT_CHECKS)/utilization_fault.log 2>&1
	grep "macros\|^UTILIZATION" $(LAYOUT_CHECKS)/utilization_fault.log
	grep -q "(8 macros)" $(LAYOUT_CHECKS)/utilization_fault.log
	grep -q "^UTILIZATION FAIL: [0-9.]*% of the free core area" $(LAYOUT_CHECKS)/utilization_fault.log

# CORE CLOCK INSERTION DELAY
# Placement parasitics unless SPEF names an extracted file

check-insertion: ODB ?= $(RESULTS)/4_cts.odb
check-insertion:
	$(call CHECK_TCL,$(ODB),$(SPEF)) flow/checks/insertion.tcl

check-insertion-fault: ODB ?= $(RESULTS)/4_cts.odb
check-insertion-fault:
	mkdir -p $(LAYOUT_CHECKS)
	CHECK_ODB=$(ODB) FAULT_ODB=$(LAYOUT_CHECKS)/insertion_fault.odb openroad -exit -no_init flow/checks/insertion_fault.tcl
	! $(call CHECK_TCL,$(LAYOUT_CHECKS)/insertion_fault.odb) flow/checks/insertion.tcl > $(LAYOUT_CHECKS)/insertion_fault.log 2>&1
	grep "^core_clk registers\|^INSERTION" $(LAYOUT_CHECKS)/insertion_fault.log
	grep -q "^INSERTION FAIL: [0-9.]* ns to the latest core_clk register" $(LAYOUT_CHECKS)/insertion_fault.log

# CURRENT DENSITY
# Sign-off's IR analysis leaves one file of segment currents for each supply net

CSV_DIR ?= $(SIGNOFF_OUT)/ir

check-current: ODB ?= $(RESULTS)/6_final.odb
check-current:
	CSV_DIR=$(CSV_DIR) CHECK_ODB=$(ODB) FLOW_HOME=$(FLOW_HOME) openroad -python -exit flow/checks/current_density.py

# One Metal1 segment of the first net is given 1 A in a copy of the files
check-current-fault: ODB ?= $(RESULTS)/6_final.odb
check-current-fault:
	rm -rf $(LAYOUT_CHECKS)/current_fault
	mkdir -p $(LAYOUT_CHECKS)/current_fault
	cp $(CSV_DIR)/*.current.csv $(LAYOUT_CHECKS)/current_fault/
	planted=$$(ls $(LAYOUT_CHECKS)/current_fault/*.current.csv | head -1); \
	  awk -F, -v OFS=, '!done && $$1 == "Metal1" && $$4 == "Metal1" && $$3 == $$6 { $$7 = "1.000e+00"; done = 1 } 1' \
	  $(CSV_DIR)/$$(basename $$planted) > $$planted; \
	  ! cmp -s $(CSV_DIR)/$$(basename $$planted) $$planted
	! CSV_DIR=$(LAYOUT_CHECKS)/current_fault CHECK_ODB=$(ODB) FLOW_HOME=$(FLOW_HOME) \
	  openroad -python -exit flow/checks/current_density.py > $(LAYOUT_CHECKS)/current_fault.log 2>&1
	grep "^Metal1 \|^CURRENT" $(LAYOUT_CHECKS)/current_fault.log
	grep -q "^CURRENT FAIL: over the technology LEF's DC limit on .*Metal1" $(LAYOUT_CHECKS)/current_fault.log

# PAD-TO-PAD LATENCY
# The sustained run's RTL figure plus the pad and tree delays of both ends, on the routed database
# with sign-off's slow extraction where it exists

BENCH_FIGURE ?= $(SIGNOFF_OUT)/report.json

check-latency: ODB ?= $(RESULTS)/6_final.odb
check-latency: SPEF ?= $(wildcard $(SLOW_SPEF))
check-latency:
	BENCH_FIGURE=$(BENCH_FIGURE) $(call CHECK_TCL,$(ODB),$(SPEF)) flow/checks/latency.tcl

# The RTL figure is raised to 12.5 cycles in a copy of the bench report
check-latency-fault: ODB ?= $(RESULTS)/6_final.odb
check-latency-fault: SPEF ?= $(wildcard $(SLOW_SPEF))
check-latency-fault:
	mkdir -p $(LAYOUT_CHECKS)
	sed -E 's/("bench_(max_)?latency_core_cycles": *)[0-9.]+/\112.5/; s/(FIGURE latency_core_cycles )[0-9.]+/\112.5/' \
	  $(BENCH_FIGURE) > $(LAYOUT_CHECKS)/latency_fault_figure
	! cmp -s $(BENCH_FIGURE) $(LAYOUT_CHECKS)/latency_fault_figure
	! BENCH_FIGURE=$(LAYOUT_CHECKS)/latency_fault_figure $(call CHECK_TCL,$(ODB),$(SPEF)) flow/checks/latency.tcl \
	  > $(LAYOUT_CHECKS)/latency_fault.log 2>&1
	grep "RTL, sustained run\|^LATENCY" $(LAYOUT_CHECKS)/latency_fault.log
	grep -q "^LATENCY FAIL: [0-9.]* core cycles" $(LAYOUT_CHECKS)/latency_fault.log

# SIGNAL LAYERS
# Stands in for the port part of sign-off's routing top_layer item, which counts the pad nets'
# bond-pad ports on TopMetal2 as signal routing above Metal5

.PHONY: check-signal-layers check-signal-layers-fault

check-signal-layers: ODB ?= $(RESULTS)/6_final.odb
check-signal-layers:
	CHECK_ODB=$(ODB) openroad -exit -no_init -threads $(THREADS) flow/checks/signal_layers.tcl

check-signal-layers-fault: ODB ?= $(RESULTS)/6_final.odb
check-signal-layers-fault:
	mkdir -p $(LAYOUT_CHECKS)
	CHECK_ODB=$(ODB) FAULT_ODB=$(LAYOUT_CHECKS)/signal_layers_fault.odb openroad -exit -no_init flow/checks/signal_layers_fault.tcl
	! CHECK_ODB=$(LAYOUT_CHECKS)/signal_layers_fault.odb openroad -exit -no_init -threads $(THREADS) \
	  flow/checks/signal_layers.tcl > $(LAYOUT_CHECKS)/signal_layers_fault.log 2>&1
	grep "^wire above\|^SIGNAL LAYERS" $(LAYOUT_CHECKS)/signal_layers_fault.log
	grep -q "^SIGNAL LAYERS FAIL: [1-9][0-9]* nets with a wire or via above Metal5" $(LAYOUT_CHECKS)/signal_layers_fault.log

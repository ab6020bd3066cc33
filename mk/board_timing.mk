# BOARD TIMING
# Pad timing tables of the hand-off from sign-off's flat netlist and extracted parasitics, one
# session for each mode and corner. BOARD_TIMING_ODB=X.odb takes an unrouted database with
# estimated parasitics instead, for trials; such tables say so and never go into doc/.

BOARD_TIMING := $(OUTLINE_BUILD)/board_timing
BOARD_CORNERS := slow_1p08V_125C fast_1p32V_m40C
BOARD_THREADS ?= 2
BOARD_TIMING_RUN ?=
BOARD_TIMING_COMMIT ?= $(shell git rev-parse --short HEAD)
BOARD_TIMING_ODB ?=
BOARD_TIMING_PARASITICS ?= global_routing
BOARD_TIMING_TITLE = Cardamom-ERT $(if $(OUTLINE_ARG),compact )board timing
BOARD_ENV = BOARD_SDC=constraints/$$mode.sdc BOARD_CONFIG=signoff/chip.toml BOARD_VIEWS=$(WORK_HOME)/views \
  FLOW_HOME=$(FLOW_HOME)

# The shell's $mode and $corner pick the session
ifeq ($(BOARD_TIMING_ODB),)
BOARD_INPUTS = $(SIGNOFF_OUT)/layout/final.v $(foreach corner,$(BOARD_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef) \
  $(BENCH_FIGURE) $(ECO_RESULTS)/6_final.odb
BOARD_SOURCE = BOARD_NETLIST=$(SIGNOFF_OUT)/layout/final.v BOARD_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
  sta -no_splash -exit -threads $(BOARD_THREADS)
BOARD_LATENCY = ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(SLOW_SPEF)
else
BOARD_INPUTS = $(BOARD_TIMING_ODB) $(BENCH_FIGURE)
BOARD_SOURCE = BOARD_ODB=$(abspath $(BOARD_TIMING_ODB)) BOARD_PARASITICS=$(BOARD_TIMING_PARASITICS) \
  openroad -exit -no_init -threads $(BOARD_THREADS)
# check-latency estimates from placement when it has no SPEF
BOARD_LATENCY = ODB=$(BOARD_TIMING_ODB) SPEF=
endif

.PHONY: board-timing board-timing-inputs board-timing-doc board-timing-fault

board-timing-inputs:
	@missing=""; \
	  for file in $(BOARD_INPUTS) constraints/func.sdc constraints/shift.sdc; do test -f $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "BOARD TIMING FAIL: missing$$missing"; exit 1; fi
	@test -n "$(BOARD_TIMING_RUN)" || { echo "BOARD TIMING FAIL: BOARD_TIMING_RUN names no run"; exit 1; }

board-timing: board-timing-inputs $(SRAM_VIEWS)
	rm -rf $(BOARD_TIMING)/rows
	mkdir -p $(BOARD_TIMING)/rows

# ROWS BY MODE AND CORNER
	for mode in func shift; do for corner in $(BOARD_CORNERS); do \
	  rows=$(BOARD_TIMING)/rows/$${mode}_$$corner; \
	  BOARD_MODE=$$mode BOARD_CORNER=$$corner BOARD_ROWS=$$rows.txt $(BOARD_ENV) $(BOARD_SOURCE) flow/board_timing.tcl \
	    > $$rows.log 2>&1 || { tail -3 $$rows.log; exit 1; }; \
	  tail -1 $$rows.log; \
	done; done

# PAD-TO-PAD LATENCY
# check-latency's own run. A miss still prints its figure, and a report without one fails the tables.
	-$(MAKE) --no-print-directory check-latency $(BOARD_LATENCY) BENCH_FIGURE=$(BENCH_FIGURE) THREADS=$(BOARD_THREADS) \
	  > $(BOARD_TIMING)/latency.log 2>&1
	grep "^LATENCY" $(BOARD_TIMING)/latency.log

# TABLES
	$(PYTHON_EXE) flow/board_timing_doc.py $(BOARD_TIMING)/rows/*.txt --limits signoff/$(DESIGN_LABEL).limits.toml \
	  --sdc constraints/func.sdc constraints/shift.sdc --latency $(BOARD_TIMING)/latency.log \
	  --scan-lengths $(SCAN)/lengths.txt --scan-trace $(SCAN)/trace.log \
	  --run "$(BOARD_TIMING_RUN)" --commit $(BOARD_TIMING_COMMIT) \
	  --command "$(strip make board-timing-doc $(OUTLINE_ARG)) BOARD_TIMING_RUN=$(BOARD_TIMING_RUN)" --out $(BOARD_TIMING)/board_timing.rst \
	  --title "$(BOARD_TIMING_TITLE)"

# Tables from estimated parasitics stay in the build folder
board-timing-doc: board-timing
	@! grep -l "kind=estimate" $(BOARD_TIMING)/rows/*.txt || \
	  { echo "BOARD TIMING FAIL: estimated figures are not written to doc/"; exit 1; }
	mkdir -p $(HANDOFF_DOCS)
	cp $(BOARD_TIMING)/board_timing.rst $(HANDOFF_DOCS)/board_timing.rst

# The west bus loses its minimum input delay in a copy of the functional SDC, which must stop the rows
board-timing-fault: board-timing-inputs $(SRAM_VIEWS)
	mkdir -p $(BOARD_TIMING)/fault
	sed '/set_input_delay -clock link_clk -min/d' constraints/func.sdc > $(BOARD_TIMING)/fault/func.sdc
	! cmp -s constraints/func.sdc $(BOARD_TIMING)/fault/func.sdc
	mode=func; corner=$(firstword $(BOARD_CORNERS)); \
	  ! BOARD_MODE=$$mode BOARD_CORNER=$$corner BOARD_ROWS=$(BOARD_TIMING)/fault/rows.txt $(BOARD_ENV) \
	  BOARD_SDC=$(BOARD_TIMING)/fault/func.sdc $(BOARD_SOURCE) flow/board_timing.tcl > $(BOARD_TIMING)/fault/rows.log 2>&1
	grep "^BOARD FAIL" $(BOARD_TIMING)/fault/rows.log
	grep -q "^BOARD FAIL: no timed min path at west_" $(BOARD_TIMING)/fault/rows.log

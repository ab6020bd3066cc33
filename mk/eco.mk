# ROUTED ECO
# The routed design of the flow variant is repaired on its extracted parasitics by flow/eco.tcl,
# and the result becomes the detailed route of the eco variant. Fill cells, the final report and
# the GDS are then ORFS's own stages, run in that variant. The derivative's ECO script
# (flow/eco_final.tcl) runs the same repair and then a final round in the same session.

ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cardamom/$(ECO_VARIANT)
# Antenna rounds stop as soon as none is left; run r13 stopped at three with one net over the
# ratio (151, 12, 2, then 1). Two full repair rounds: the second repairs what the nets routed again
# in the first show on their own extraction. A sizing round and a second set of antenna rounds
# follow them.
ECO_ANTENNA_ROUNDS ?= 6
ECO_REPAIR_ROUNDS ?= 2
# Drive buffers: on every path with less setup slack than the margin, a driver with no larger size
# whose own stage takes longer than the delay gets a buffer beside it (ns, slow corner).
ECO_DRIVE_MARGIN ?= 0.1
ECO_DRIVE_DELAY ?= 0.5
# Final round: hold margin in shift mode at the fast corner, the insertion above which a
# falling-edge latch takes its clock from its clock gate (ns, the specification's 3.5 ns less 0.15),
# and the Manhattan distance that each buf_8 on that clock path drives at most (um; run r23's
# single buffer drove 783 um to scan_lockup_0_2 and broke the clock slew limit)
ifeq ($(ECO_SCRIPT),flow/eco_final.tcl)
ECO_SCRIPT_ARGS := ECO_FINAL_HOLD_MARGIN=0.03 ECO_FINAL_INSERTION=3.35 ECO_FINAL_LATCH_SPAN=300
endif
ORFS_ECO := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
            FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(THREADS)

.PHONY: eco

eco: final
	$(MAKE) $(ECO_RESULTS)/6_final.gds THREADS=$(THREADS)

# The flow's run target pipes its log through tee, so the stage is judged by the database it writes
$(ECO_RESULTS)/5_2_route.odb: $(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc flow/eco.tcl $(ECO_SCRIPT) \
  flow/clock_slew_repair.tcl flow/layer_rc.tcl flow/link_clock_balance.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_FROM=$(FLOW_VARIANT) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	  ECO_DRIVE_MARGIN=$(ECO_DRIVE_MARGIN) ECO_DRIVE_DELAY=$(ECO_DRIVE_DELAY) $(ECO_SCRIPT_ARGS)
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_2_route.odb
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

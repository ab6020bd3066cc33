# GDS FINISHING
# The routed GDS gets the kit's seal ring and the density fill, all in the design's top cell.
# The result is written under build/gds, so the flow's own 6_final.gds stays as the flow wrote it.

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_DIR = $(CURDIR)/build/gds/$(FLOW_VARIANT)
GDS_INPUT ?= $(RESULTS)/6_final.gds
GDS_OUTPUT ?= $(GDS_DIR)/6_final_filled.gds
DIE_SIZE := $(wordlist 3,4,$(DIE_AREA))

.PHONY: gds-final gds-placed

gds-final: $(GDS_OUTPUT)

# The seal ring cell lays its width along y, so the die's height is passed as its width
$(GDS_DIR)/sealring.gds: flow/outline.mk
	mkdir -p $(GDS_DIR)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) -rd output=$@

$(GDS_OUTPUT): $(GDS_INPUT) $(GDS_DIR)/sealring.gds flow/gds_finish.py
	$(PYTHON_EXE) flow/gds_finish.py --input $< --sealring $(GDS_DIR)/sealring.gds --output $@ --threads 4

# PREVIEW ON A PLACED DATABASE
# The placed database gets its row fill and is streamed by the flow's own recipe. Then run
# make gds-final FLOW_VARIANT=placed GDS_INPUT=$(PREVIEW_GDS)

PLACED_ODB ?= $(RESULTS)/3_place.odb
PREVIEW_HOME = $(CURDIR)/build/gds/stream
PREVIEW_RESULTS = $(PREVIEW_HOME)/results/ihp-sg13g2/cardamom/placed
PREVIEW_GDS = $(PREVIEW_RESULTS)/6_final.gds
FILL_CELL_NAMES := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)

gds-placed:
	mkdir -p $(PREVIEW_RESULTS) $(PREVIEW_HOME)/logs/ihp-sg13g2/cardamom/placed
	PLACED_ODB=$(PLACED_ODB) PLACED_DEF=$(PREVIEW_RESULTS)/6_final.def FILL_CELLS="$(FILL_CELL_NAMES)" \
	  openroad -exit -no_init -threads 4 flow/gds_placed.tcl
	$(ORFS) WORK_HOME=$(PREVIEW_HOME) FLOW_VARIANT=placed NUM_CORES=4 do-gds

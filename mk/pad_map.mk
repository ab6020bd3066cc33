# PAD MAP
# The pad table of the pad map document is printed from a database by pad-table. The check holds
# the document to the database, and its fault target swaps two signal pads in a copy.

PAD_MAP_OUT = $(CHECKS)/pad_map
PAD_MAP_DOC ?= $(HANDOFF_DOCS)/pad_map.rst
PAD_MAP_CHECK = CHECK_ODB=$(CHECK_ODB) PAD_MAP=$(1) openroad -exit -no_init -threads $(THREADS) flow/checks/pad_map.tcl

.PHONY: pad-table check-pad-map check-pad-map-fault

pad-table:
	mkdir -p $(PAD_MAP_OUT)
	CHECK_ODB=$(CHECK_ODB) openroad -exit -no_init -threads $(THREADS) flow/checks/pad_table.tcl > $(PAD_MAP_OUT)/pad_table.log
	sed -n '/^====/,$$p' $(PAD_MAP_OUT)/pad_table.log > $(PAD_MAP_OUT)/pad_table.rst
	test -s $(PAD_MAP_OUT)/pad_table.rst
	cat $(PAD_MAP_OUT)/pad_table.rst

check-pad-map:
	$(call PAD_MAP_CHECK,$(PAD_MAP_DOC))

# west_data[4] and west_data[5] trade rows in the pad table of a copy
check-pad-map-fault:
	mkdir -p $(PAD_MAP_OUT)
	sed -E '/^[0-9]+ +``[^`]*`` +[a-z]/{s/``west_data\[4\]``/``SWAP``/; s/``west_data\[5\]``/``west_data[4]``/; s/``SWAP``/``west_data[5]``/}' \
	  $(PAD_MAP_DOC) > $(PAD_MAP_OUT)/fault_pad_map.rst
	! cmp -s $(PAD_MAP_DOC) $(PAD_MAP_OUT)/fault_pad_map.rst
	! $(call PAD_MAP_CHECK,$(PAD_MAP_OUT)/fault_pad_map.rst) > $(PAD_MAP_OUT)/fault.log 2>&1
	grep "^FAIL\|^PAD MAP" $(PAD_MAP_OUT)/fault.log
	grep "^PAD MAP FAIL:" $(PAD_MAP_OUT)/fault.log | grep -qF "west_data[4]"
	grep "^PAD MAP FAIL:" $(PAD_MAP_OUT)/fault.log | grep -qF "west_data[5]"

# SCAN SHIFT
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_FAULTS = $(SCAN_SHIFT_DIR)/faults
SCAN_SHIFT = python3 scripts/scan_shift.py

.PHONY: check-scan-shift check-fault-scan-shift

check-scan-shift:
	$(LISTED) scan_shift -- $(SCAN_SHIFT) $(CHECK_SCAN_DB) $(CHECK_SCAN_LIST) --work $(SCAN_SHIFT_DIR)

# A flop bypassed in the database shortens chain 3 by one, so its scan_out
# comes a shift early and with the other polarity. Two neighbours swapped in
# the list leave the shift intact, and only the flop states show it. That
# run shares the Verilator model of check-scan-shift. A lockup latch of
# chain 3 removed from the database is missing from the traced path.
check-fault-scan-shift:
	rm -rf $(SCAN_SHIFT_FAULTS)
	mkdir -p $(SCAN_SHIFT_FAULTS)
	cp $(CHECK_SCAN_DB) $(SCAN_SHIFT_FAULTS)/bypass.odb
	$(OPENROAD_PYTHON) tests/faults/damage_scan_chain.py bypass $(SCAN_SHIFT_FAULTS)/bypass.odb $(CHECK_SCAN_LIST)
	$(EXPECT_FAILURE) $(SCAN_SHIFT_FAULTS)/bypass.log "chain 3 .*scan_out repeats scan_in at a delay of" \
	  $(SCAN_SHIFT) $(SCAN_SHIFT_FAULTS)/bypass.odb $(CHECK_SCAN_LIST) --work $(SCAN_SHIFT_FAULTS)/bypass
	cp $(CHECK_SCAN_LIST) $(SCAN_SHIFT_FAULTS)/swap.txt
	python3 tests/faults/damage_scan_chain.py swap $(SCAN_SHIFT_FAULTS)/swap.txt
	$(EXPECT_FAILURE) $(SCAN_SHIFT_FAULTS)/swap.log "chain 3 .*flop 500 .* has QN" \
	  $(SCAN_SHIFT) $(CHECK_SCAN_DB) $(SCAN_SHIFT_FAULTS)/swap.txt --work $(SCAN_SHIFT_FAULTS)/swap --model $(SCAN_SHIFT_DIR)/obj
	cp $(CHECK_SCAN_DB) $(SCAN_SHIFT_FAULTS)/lockup.odb
	$(OPENROAD_PYTHON) tests/faults/damage_scan_chain.py lockup $(SCAN_SHIFT_FAULTS)/lockup.odb $(CHECK_SCAN_LIST)
	$(EXPECT_FAILURE) $(SCAN_SHIFT_FAULTS)/lockup.log "chain 3 .*lockup latch lockup_3_[0-9]* .*is not in the traced path" \
	  $(SCAN_SHIFT) $(SCAN_SHIFT_FAULTS)/lockup.odb $(CHECK_SCAN_LIST) --work $(SCAN_SHIFT_FAULTS)/lockup

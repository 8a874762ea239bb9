# HAND-OFF VIEWS
# Each timing model has a session of its own (MODE/CORNER); a handoff session
# writes the mode's constraints, and in mode func the layout views.
VIEW_SDC = constraints/edec_views_func.sdc constraints/edec_views_shift.sdc
VIEW_SESSIONS = func/ss func/tt func/ff shift/ff func/handoff shift/handoff
VIEW_NAMES = edec.lef edec_func_ss.lib edec_func_tt.lib edec_func_ff.lib edec_shift_ff.lib \
             edec.v edec_pg.v edec_func.sdc edec_shift.sdc edec.spef edec.gds setup_kit.py
VIEW_FILES = $(addprefix $(BUILD)/views/,$(VIEW_NAMES))

# Sign-off holds the committed LEF and Liberty views equal to the rebuilt ones.
signoff: views

# VIEWS CHECK
CHECK_VIEWS_DIR ?= $(BUILD)/views
CHECK_VIEWS_DEF ?= $(BUILD)/6_final.def
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py
VIEW_FAULTS = $(CHECKS_DIR)/views_faults

.PHONY: check-views check-fault-views

checks-final: check-views

check-views:
	$(LISTED) views -- $(CHECK_VIEWS) $(CHECK_VIEWS_DIR) --def $(CHECK_VIEWS_DEF) --kit $(CHECK_KIT)

# The damaged copies link to the clean GDS and SPEF, which are too large to copy.
check-fault-views:
	rm -rf $(VIEW_FAULTS)
	mkdir -p $(VIEW_FAULTS)/keepout $(VIEW_FAULTS)/withdrawn
	for name in $(VIEW_NAMES); do \
	  ln -s $(abspath $(CHECK_VIEWS_DIR))/$$name $(VIEW_FAULTS)/keepout/$$name && \
	  ln -s $(abspath $(CHECK_VIEWS_DIR))/$$name $(VIEW_FAULTS)/withdrawn/$$name || exit 1; done
	rm $(VIEW_FAULTS)/keepout/edec.lef $(VIEW_FAULTS)/withdrawn/edec_func_tt.lib
	cp $(CHECK_VIEWS_DIR)/edec.lef $(VIEW_FAULTS)/keepout/edec.lef
	python3 tests/faults/damage_view.py keepout $(VIEW_FAULTS)/keepout/edec.lef
	$(EXPECT_FAILURE) $(VIEW_FAULTS)/keepout.log "keep-out opening .*covered on M1" \
	  $(CHECK_VIEWS) $(VIEW_FAULTS)/keepout --def $(CHECK_VIEWS_DEF) --kit $(CHECK_KIT)
	cp $(CHECK_VIEWS_DIR)/edec_func_tt.lib $(VIEW_FAULTS)/withdrawn/edec_func_tt.lib
	python3 tests/faults/damage_view.py withdrawn $(VIEW_FAULTS)/withdrawn/edec_func_tt.lib
	$(EXPECT_FAILURE) $(VIEW_FAULTS)/withdrawn.log "withdrawn .*edec_func_tt.lib: 1 mentions" \
	  $(CHECK_VIEWS) $(VIEW_FAULTS)/withdrawn --def $(CHECK_VIEWS_DEF) --kit $(CHECK_KIT)

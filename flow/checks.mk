# PROJECT CHECKS
THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD_PYTHON = openroad -no_splash -no_init -python -exit
# A failing item passes here only while it is listed in signoff/pending.
LISTED = python3 scripts/run_check.py

CHECKS_DIR = build/checks
FAULTS_DIR = $(CHECKS_DIR)/faults
CHECK_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECK_GPL_DB ?= $(BUILD)/3_1_gpl.odb
CHECK_PLACE_DB ?= $(BUILD)/3_place.odb
CHECK_SCAN_DB ?= $(CHECK_GPL_DB)
CHECK_SCAN_LIST ?= $(BUILD)/reports/scan_chains.txt
CHECK_FLOORPLAN_REPORT ?= $(BUILD)/reports/floorplan.txt
CHECK_SYNTH_NETLIST ?= $(BUILD)/1_synth.v
CHECK_FINAL_NETLIST ?= $(BUILD)/6_final.v
CHECK_FINAL_DB ?= $(BUILD)/6_final.odb
CHECK_FINAL_GDS ?= $(BUILD)/6_final.gds
CHECK_KIT ?= build/kit

.PHONY: checks checks-final check-floorplan check-gpl check-placed check-routed check-scan check-withdrawn \
        check-withdrawn-final check-vt check-vt-final check-xprop check-latency check-scan-shift-final check-bench-lanes8 check-faults check-fault-xprop check-fault-latency ci

checks: check-floorplan check-gpl check-scan check-scan-shift check-withdrawn check-vt check-xprop

# On the routed database, for the whole sign-off run. The chains there carry
# the hold buffers of the shift paths.
checks-final: check-routed check-withdrawn-final check-vt-final check-xprop check-latency check-scan-shift-final check-bench-lanes8

check-scan-shift-final:
	$(MAKE) check-scan-shift CHECK_SCAN_DB=$(CHECK_FINAL_DB) CHECK_SCAN_LIST=$(FINAL_SCAN_LIST) SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_final

# Six-cycle bound from latent address to blended probability
check-latency:
	$(LISTED) latency -- bash scripts/check_latency.sh

# Merge round-robin and the zeros floor at eight lanes, in a bench build of its own
check-bench-lanes8:
	BENCH_LANES=8 bash scripts/bench.sh

# Four-state simulation: no control output unknown after reset
check-xprop:
	bash scripts/xprop.sh

check-floorplan:
	$(LISTED) floorplan -- $(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_FLOORPLAN_DB) --stage floorplan --report $(CHECK_FLOORPLAN_REPORT)

check-gpl:
	$(LISTED) floorplan -- $(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_GPL_DB) --stage global --report $(CHECK_FLOORPLAN_REPORT)

check-routed:
	$(LISTED) floorplan -- $(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_FINAL_DB) --stage routed --report $(CHECK_FLOORPLAN_REPORT)

check-placed:
	$(LISTED) floorplan -- $(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_PLACE_DB) --stage placed --report $(CHECK_FLOORPLAN_REPORT)

check-scan:
	$(LISTED) scan -- $(OPENROAD_PYTHON) scripts/check_scan.py $(CHECK_SCAN_LIST) $(CHECK_SCAN_DB)

check-withdrawn:
	$(LISTED) withdrawn -- $(PYTHON_EXE) scripts/check_withdrawn.py $(CHECK_SYNTH_NETLIST) $(CHECK_KIT)

check-withdrawn-final:
	$(LISTED) withdrawn -- $(PYTHON_EXE) scripts/check_withdrawn.py $(CHECK_SYNTH_NETLIST) $(CHECK_FINAL_NETLIST) $(CHECK_FINAL_GDS) $(CHECK_KIT)

check-vt:
	$(LISTED) vt -- python3 scripts/check_vt.py $(CHECK_SYNTH_NETLIST)

check-vt-final:
	$(LISTED) vt -- python3 scripts/check_vt.py $(CHECK_FINAL_NETLIST)

include flow/checks_scan.mk

# FAULTS
# Each check runs on a damaged copy of its real input and must fail with its
# own message, so the clean inputs have to be built first.
EXPECT_FAILURE = tests/faults/expect_failure.sh

check-faults:
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)
	cp $(CHECK_FLOORPLAN_DB) $(FAULTS_DIR)/east_strip.odb
	$(OPENROAD_PYTHON) tests/faults/damage_floorplan.py $(FAULTS_DIR)/east_strip.odb east_strip
	$(EXPECT_FAILURE) $(FAULTS_DIR)/east_strip.log "east strip" \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FAULTS_DIR)/east_strip.odb --report $(CHECK_FLOORPLAN_REPORT)
	cp $(CHECK_FLOORPLAN_DB) $(FAULTS_DIR)/keepout_core.odb
	$(OPENROAD_PYTHON) tests/faults/damage_floorplan.py $(FAULTS_DIR)/keepout_core.odb keepout_core
	$(EXPECT_FAILURE) $(FAULTS_DIR)/keepout_core.log "keep-out margin" \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FAULTS_DIR)/keepout_core.odb --report $(CHECK_FLOORPLAN_REPORT)
	cp $(CHECK_FLOORPLAN_DB) $(FAULTS_DIR)/macro_r90.odb
	$(OPENROAD_PYTHON) tests/faults/damage_floorplan.py $(FAULTS_DIR)/macro_r90.odb macro_r90
	$(EXPECT_FAILURE) $(FAULTS_DIR)/macro_r90.log "macro orientation" \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FAULTS_DIR)/macro_r90.odb --report $(CHECK_FLOORPLAN_REPORT)
	cp $(CHECK_SCAN_LIST) $(FAULTS_DIR)/scan_chains.txt
	python3 tests/faults/damage_scan_list.py $(FAULTS_DIR)/scan_chains.txt
	$(EXPECT_FAILURE) $(FAULTS_DIR)/scan.log "every scan flop listed" \
	  $(OPENROAD_PYTHON) scripts/check_scan.py $(FAULTS_DIR)/scan_chains.txt $(CHECK_SCAN_DB)
	cp $(CHECK_SCAN_DB) $(FAULTS_DIR)/lockup.odb
	$(OPENROAD_PYTHON) tests/faults/damage_scan_chain.py lockup $(FAULTS_DIR)/lockup.odb $(CHECK_SCAN_LIST)
	$(EXPECT_FAILURE) $(FAULTS_DIR)/lockup.log "chain 3 lockup .*with no lockup latch" \
	  $(OPENROAD_PYTHON) scripts/check_scan.py $(CHECK_SCAN_LIST) $(FAULTS_DIR)/lockup.odb
	cp $(CHECK_SYNTH_NETLIST) $(FAULTS_DIR)/withdrawn.v
	python3 tests/faults/damage_netlist.py $(FAULTS_DIR)/withdrawn.v withdrawn
	$(EXPECT_FAILURE) $(FAULTS_DIR)/withdrawn.log "1 mentions of fakeram_256x128" \
	  $(PYTHON_EXE) scripts/check_withdrawn.py $(FAULTS_DIR)/withdrawn.v
	cp $(CHECK_SYNTH_NETLIST) $(FAULTS_DIR)/slvt.v
	python3 tests/faults/damage_netlist.py $(FAULTS_DIR)/slvt.v slvt
	$(EXPECT_FAILURE) $(FAULTS_DIR)/slvt.log "slvt share" \
	  python3 scripts/check_vt.py $(FAULTS_DIR)/slvt.v

# The four-state run on a copy whose reset synchronizers never assert must
# fail, because every control output then stays unknown.
check-fault-xprop:
	rm -rf $(FAULTS_DIR)/xprop_rtl
	mkdir -p $(FAULTS_DIR)
	cp -r rtl $(FAULTS_DIR)/xprop_rtl
	sed -i 's/assign rst = test_mode ? ~rst_n_pin : sync;/assign rst = 1'"'"'b0;/' $(FAULTS_DIR)/xprop_rtl/edec_reset_sync.sv
	grep -q "assign rst = 1'b0;" $(FAULTS_DIR)/xprop_rtl/edec_reset_sync.sv
	if bash scripts/xprop.sh $(FAULTS_DIR)/xprop_rtl > $(FAULTS_DIR)/xprop.log 2>&1; then \
	  echo "FAIL  fault not caught: the four-state run passed without a reset"; exit 1; fi
	grep -m1 "XPROP FAIL" $(FAULTS_DIR)/xprop.log

# A copy whose first table read of a word is granted a cycle late must miss
# the bound.
check-fault-latency:
	rm -rf $(FAULTS_DIR)/latency_rtl
	mkdir -p $(FAULTS_DIR)
	cp -r rtl $(FAULTS_DIR)/latency_rtl
	python3 tests/faults/damage_latency.py $(FAULTS_DIR)/latency_rtl/edec_lane_lookup.sv
	$(EXPECT_FAILURE) $(FAULTS_DIR)/latency.log "claimed 7 cycles after its address register" \
	  bash scripts/check_latency.sh $(FAULTS_DIR)/latency_rtl $(FAULTS_DIR)/latency

# CONTINUOUS INTEGRATION
# Placement stops after global placement here, so the scan and floorplan
# checks read the globally placed database.
ci:
	@date +"ci: %T lock"
	signoff lock
	@date +"ci: %T function"
	signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(THREADS)
	@date +"ci: %T synthesis, floorplan, global placement"
	$(MAKE) synth floorplan gpl
	@date +"ci: %T early sign-off"
	signoff run signoff/edec.toml --early $(CHECK_GPL_DB) -j $(THREADS)
	@date +"ci: %T project checks"
	$(MAKE) checks
	@date +"ci: %T project checks on damaged inputs"
	$(MAKE) check-faults check-fault-xprop check-fault-scan-shift
	@date +"ci: %T done"

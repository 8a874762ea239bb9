# REGISTER SKEW
# Spread of the clk arrival over the domain's flip-flops on the final
# extraction, clock-gate and macro pins aside.
CHECK_FINAL_SPEF ?= $(BUILD)/6_final.spef
SKEW_LIMIT = 60
SKEW_CHECK = openroad -no_splash -no_init -exit -threads $(THREADS) scripts/check_skew.tcl

.PHONY: check-skew check-fault-skew

checks-final: check-skew

check-skew:
	SKEW_DB=$(CHECK_FINAL_DB) SKEW_SPEF=$(CHECK_FINAL_SPEF) SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(LISTED) skew -- $(SKEW_CHECK)

# One leaf net of the ungated tree with its wire resistance raised 200 times
# makes its flops late by far more than the limit.
check-fault-skew:
	mkdir -p $(FAULTS_DIR)
	python3 tests/faults/damage_spef.py $(CHECK_FINAL_SPEF) $(FAULTS_DIR)/skew.spef 'clknet_leaf_*_clk' 200
	SKEW_DB=$(CHECK_FINAL_DB) SKEW_SPEF=$(FAULTS_DIR)/skew.spef SKEW_LIMIT=$(SKEW_LIMIT) SKEW_REPORT=$(FAULTS_DIR)/skew.txt \
	  $(EXPECT_FAILURE) $(FAULTS_DIR)/skew.log "register skew" $(SKEW_CHECK)

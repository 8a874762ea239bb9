THREADS ?= 8
export THREADS

# A second build folder (make BUILD=...) lets a trial run beside the main one.
BUILD ?= build/edec
export BUILD_DIR = $(BUILD)
KIT = build/kit
OPENROAD = openroad -no_splash -no_init -exit -threads $(THREADS)

RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/edec_func.sdc constraints/edec_shift.sdc
KIT_STAMP = $(KIT)/manifest.txt
ORFS_INPUTS = flow/common.tcl $(SDC) $(KIT_STAMP)

.PHONY: kit synth floorplan gpl place cts grt route eco final gds views test signoff early

# STAGE RUNNER
# A stage runs only when the hash of its inputs and command differs from the
# one kept at its last success, or an output is missing. File dates play no
# part, so a fresh checkout of the same sources redoes nothing.
# Arguments: name, inputs, outputs, command.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@hash=$$( { sha256sum $(sort $(2)); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1; then \
	    echo $$hash > $$stamp; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(BUILD)/logs/$(1).log; \
	    echo "$(1): FAILED, see $(BUILD)/logs/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

# KIT
# The kit view is rebuilt if its script changed or a copied file differs
# from the manifest.
kit:
	@mkdir -p $(BUILD)
	@if [ -f $(KIT_STAMP) ] && ! sha256sum --quiet --check $(KIT_STAMP) > /dev/null 2>&1; then \
	  echo "kit: files differ from the manifest"; rm -f $(BUILD)/0_kit.stamp; fi
	$(call stage,0_kit,flow/setup_kit.py,$(KIT)/kit.tcl $(KIT)/kit.mk $(KIT_STAMP),python3 flow/setup_kit.py $(KIT) && echo FLOW_HOME=$(FLOW_HOME))

# SYNTHESIS
# ABC writes its temporary files under TMPDIR.
ABC_SCRIPT ?= delay

synth: kit
	$(call stage,1_synth,$(RTL) flow/1_synth.tcl $(KIT_STAMP),$(BUILD)/1_synth.v $(BUILD)/reports/synth_area.txt,TMPDIR=/tmp ABC_SCRIPT=$(ABC_SCRIPT) RTL_FILES="$(RTL)" yosys -c flow/1_synth.tcl)
	$(call stage,1_synth_timing,$(BUILD)/1_synth.v flow/1_synth_timing.tcl $(ORFS_INPUTS),$(BUILD)/reports/synth_timing_func.txt $(BUILD)/reports/synth_timing_shift.txt,MODE=func $(OPENROAD) flow/1_synth_timing.tcl && MODE=shift $(OPENROAD) flow/1_synth_timing.tcl)
	@grep -h -E "^worst slack|^tns" $(BUILD)/reports/synth_timing_func.txt
	@grep -h -E "Chip area for module|cells$$" $(BUILD)/reports/synth_stat.txt | tail -n 2

# FLOORPLAN AND PLACEMENT
floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/1_synth.v $(BUILD)/reports/synth_area.txt $(wildcard flow/2_*.tcl) $(ORFS_INPUTS),$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/2_floorplan.tcl)

# Global placement ends with the scan chains stitched. Its log must show no
# constraint that matched nothing.
UNMATCHED = test "$$(grep -c -E 'STA-[0-9]+.* not found' $(BUILD)/logs/3_1_gpl.log)" = 0

gpl: floorplan
	$(call stage,3_1_gpl,$(BUILD)/2_floorplan.odb flow/3_1_gpl.tcl flow/scan_stitch.tcl flow/clock_groups.tcl $(ORFS_INPUTS),$(BUILD)/3_1_gpl.odb $(BUILD)/reports/scan_chains.txt,$(OPENROAD) flow/3_1_gpl.tcl && $(UNMATCHED))

place: gpl
	$(call stage,3_2_place,$(BUILD)/3_1_gpl.odb flow/3_2_place.tcl flow/layout_png.py $(ORFS_INPUTS),$(BUILD)/3_place.odb,$(OPENROAD) flow/3_2_place.tcl)

# CLOCK TREE AND ROUTING
cts: place
	$(call stage,4_cts,$(BUILD)/3_place.odb flow/4_cts.tcl flow/clock_groups.tcl $(ORFS_INPUTS),$(BUILD)/4_cts.odb,$(OPENROAD) flow/4_cts.tcl)

grt: cts
	$(call stage,5_1_grt,$(BUILD)/4_cts.odb flow/5_1_grt.tcl $(ORFS_INPUTS),$(BUILD)/5_1_grt.odb,$(OPENROAD) flow/5_1_grt.tcl)

# The detailed route runs alone on the machine, since it holds about 34 GB
# whatever its thread count. At 8 threads its six passes took 5 h 17 min on
# the fourth route and were on course for 6 h 40 min on the fifth, longer
# than a working session, so the route stage has a thread count of its own.
ROUTE_THREADS ?= 12

route: grt
	$(call stage,5_2_route,$(BUILD)/5_1_grt.odb flow/5_2_route.tcl $(ORFS_INPUTS),$(BUILD)/5_route.odb,THREADS=$(ROUTE_THREADS) openroad -no_splash -no_init -exit -threads $(ROUTE_THREADS) flow/5_2_route.tcl)

# Slew, hold and setup are repaired on extracted parasitics. The extraction
# runs in a session of its own, because it rewrites the wires and drops the
# router's patches. The repair stage removes the wires of the nets that it
# changes, and the ECO route stage removes the rest and routes the block
# again from the saved guides. Setup that the
# second route loses is won back by threshold swaps, which keep every wire
# (runs/eco_stage.rst).
eco: route
	$(call stage,5_3_eco,$(BUILD)/5_route.odb $(BUILD)/reports/scan_chains.txt flow/5_3_extract.tcl flow/5_3_eco.tcl flow/eco_figures.tcl flow/clock_groups.tcl $(ORFS_INPUTS),$(BUILD)/5_3_eco.odb $(BUILD)/reports/5_3_eco_repair.txt $(BUILD)/reports/5_3_eco_scan_chains.txt,$(OPENROAD) flow/5_3_extract.tcl && $(OPENROAD) flow/5_3_eco.tcl)
	$(call stage,5_4_eco_route,$(BUILD)/5_3_eco.odb $(BUILD)/reports/5_3_eco_repair.txt flow/5_4_eco_route.tcl flow/eco_figures.tcl $(ORFS_INPUTS),$(BUILD)/5_4_eco_route.odb $(BUILD)/reports/5_4_eco_route.txt,THREADS=$(ROUTE_THREADS) openroad -no_splash -no_init -exit -threads $(ROUTE_THREADS) flow/5_4_eco_route.tcl)
	$(call stage,5_5_eco_vt,$(BUILD)/5_4_eco_route.odb $(BUILD)/5_4_eco_route.spef flow/5_5_eco_vt.tcl flow/eco_figures.tcl $(ORFS_INPUTS),$(BUILD)/5_5_eco_vt.odb $(BUILD)/reports/5_5_eco_vt.txt,$(OPENROAD) flow/5_5_eco_vt.tcl)

# FINAL DATABASE AND GDS
# The macros have LEF abstracts only, so their cells stay empty in the GDS.
CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

# ECO=no lets the final stage read the first route's database.
ECO ?= yes
FINAL_INPUT = $(if $(filter yes,$(ECO)),$(BUILD)/5_5_eco_vt.odb,$(BUILD)/5_route.odb)
FINAL_SCAN_LIST = $(if $(filter yes,$(ECO)),$(BUILD)/reports/5_3_eco_scan_chains.txt,$(BUILD)/reports/scan_chains.txt)

# The final DEF must hold the router's patch shapes, which an extraction
# in the session before a database is written removes.
PATCHED = test "$$(sed -n '/^NETS/,/^END NETS/p' $(BUILD)/6_final.def | grep -c ' RECT ')" -gt 0

final: $(if $(filter yes,$(ECO)),eco,route)
	$(call stage,6_final,$(FINAL_INPUT) flow/6_final.tcl flow/layout_png.py $(ORFS_INPUTS),$(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.def,FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/6_final.tcl && $(PATCHED))

# The stream must not join a path's short end segment, which loses metal.
UNJOINED = test "$$(grep -c 'Joining path' $(BUILD)/logs/6_gds.log)" = 0

gds: final
	$(call stage,6_gds,$(BUILD)/6_final.def flow/6_gds.py $(KIT_STAMP),$(BUILD)/6_final.gds,$(PYTHON_EXE) flow/6_gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds --lef $$(sed -n "s/^KIT_[A-Z_]*LEFS* = //p" $(KIT)/kit.mk) --cells $(CELL_GDS) && $(UNJOINED))

# HAND-OFF VIEWS
# GDS, netlists, SPEF, SDC a mode, abstract LEF, Liberty models and the kit
# set-up script (sessions and file list in flow/checks_views.mk).
views: gds
	$(call stage,7_views,$(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.spef flow/7_views.tcl flow/setup_kit.py $(SDC) $(VIEW_SDC) $(KIT_STAMP),$(VIEW_FILES),for session in $(VIEW_SESSIONS); do VIEW_SESSION=$$session $(OPENROAD) flow/7_views.tcl || exit 1; done)

# CHECKS
include flow/checks.mk
include flow/checks_views.mk
include flow/checks_skew.mk

test: ci

# The whole run rebuilds to the hand-off views first, since the command
# holds the committed views equal to the rebuilt ones. Its verdict is kept, so
# that the project's own checks run and report even when it fails, and
# each of them runs even when one before it fails.
SIGNOFF_JOBS ?= $(THREADS)

signoff: views
	signoff run signoff/edec.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > build/signoff.status
	$(MAKE) -k checks-final check-faults check-fault-xprop check-fault-scan-shift check-fault-latency check-fault-views check-fault-skew
	test "$$(cat build/signoff.status)" = 0

# Constraints and taps on the latest database (or the netlist)
EARLY_INPUT ?= $(firstword $(wildcard $(BUILD)/3_place.odb $(BUILD)/2_floorplan.odb) $(BUILD)/1_synth.v)

early:
	signoff run signoff/edec.toml --early $(EARLY_INPUT) -j $(THREADS)

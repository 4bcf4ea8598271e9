# ==========================================================================
# Makefile
# Build, flow and checks of opp_slice
# ==========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/flow
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/opp_slice/base
ORFS         := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(abspath $(BUILD))/orfs
OPENROAD     := openroad -exit -no_init -threads 4
SDC          := constraints/func.sdc

export PLATFORM_DIR SDC

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

# The platform overwrites DONT_USE_CELLS unless it comes from the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all ci ci-signoff ci-early ci-flow synth floorplan place route clean FORCE
.DELETE_ON_ERROR:

all: place

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
# The sign-off checks that need only the sources come first, so a broken
# bench fails CI before the flow starts. SIGNOFF OPEN (items listed in the
# pending files) exits 0, SIGNOFF FAIL and ERROR do not.
ci: ci-signoff ci-flow ci-early

ci-signoff:
	signoff run signoff/opp_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-early: ci-flow
	signoff run signoff/opp_slice.toml --early $(BUILD)/8_global_place.odb


ci-flow: $(BUILD)/checks.pass $(BUILD)/floorplan_check.pass

# --------------------------------------------------------------------------
# Content hashes
# --------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changed.
# Each hash file is rewritten only then, so make compares contents rather
# than dates.
define inputs
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

RTL := $(sort $(wildcard rtl/*.sv))

$(eval $(call inputs,synth,$(RTL) flow/config.mk))
$(eval $(call inputs,floorplan,$(BUILD)/1_synth.odb flow/floorplan.tcl flow/lib.tcl))
$(eval $(call inputs,regions,$(BUILD)/2_floorplan.odb flow/regions.tcl flow/lib.tcl))
$(eval $(call inputs,macros,$(BUILD)/3_regions.odb flow/macros.tcl flow/lib.tcl))
$(eval $(call inputs,pins,$(BUILD)/4_macros.odb flow/pins.tcl flow/lib.tcl))
$(eval $(call inputs,pdn,$(BUILD)/5_pins.odb flow/pdn.tcl flow/lib.tcl))
$(eval $(call inputs,taps,$(BUILD)/6_pdn.odb flow/taps.tcl flow/lib.tcl))
$(eval $(call inputs,global_place,$(BUILD)/7_taps.odb flow/global_place.tcl flow/scan_chains.tcl flow/lib.tcl $(SDC)))
$(eval $(call inputs,detail_place,$(BUILD)/8_global_place.odb flow/detail_place.tcl flow/lib.tcl $(SDC)))
$(eval $(call inputs,checks,$(BUILD)/8_global_place.odb flow/checks.tcl flow/lib.tcl $(SDC)))
$(eval $(call inputs,floorplan_check,$(BUILD)/8_global_place.odb scripts/floorplan_check.tcl flow/lib.tcl))
$(eval $(call inputs,floorplan_check_final,$(BUILD)/9_detail_place.odb scripts/floorplan_check.tcl flow/lib.tcl))
$(eval $(call inputs,report,$(BUILD)/9_detail_place.odb flow/report.tcl flow/lib.tcl $(SDC)))
$(eval $(call inputs,cts,$(BUILD)/9_detail_place.odb flow/cts.tcl flow/clock_trees.tcl flow/lib.tcl $(SDC)))
$(eval $(call inputs,global_route,$(BUILD)/10_cts.odb flow/global_route.tcl flow/clock_trees.tcl flow/lib.tcl $(SDC)))
$(eval $(call inputs,detail_route,$(BUILD)/11_global_route.odb $(BUILD)/11_global_route.guide flow/detail_route.tcl flow/lib.tcl))
$(eval $(call inputs,eco,$(BUILD)/12_detail_route.odb $(BUILD)/12_detail_route.drc.rpt $(BUILD)/11_global_route.guide flow/eco.tcl flow/eco_repair.tcl flow/lib.tcl $(SDC)))
$(eval $(call inputs,final,$(BUILD)/13_eco.odb flow/final.tcl flow/lib.tcl))

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(BUILD)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" synth
	cp $(ORFS_RESULTS)/1_synth.odb $@

# --------------------------------------------------------------------------
# Floorplan stages
# --------------------------------------------------------------------------
floorplan: $(BUILD)/7_taps.odb

# Bits between the parser's slices, the table that the field split of the
# floorplan stage rests on (specification floorplan record, section 2)
.PHONY: connectivity
connectivity: $(BUILD)/1_synth.odb
	IN=$< OUT=doc/connectivity.rst $(OPENROAD) scripts/connectivity.tcl

define stage
$(BUILD)/$(2).odb: $(BUILD)/$(1).hash
	@mkdir -p $(BUILD)/logs
	IN=$(BUILD)/$(3).odb OUT=$$@ $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

SHELL := /bin/bash

$(eval $(call stage,floorplan,2_floorplan,1_synth))
$(eval $(call stage,regions,3_regions,2_floorplan))
$(eval $(call stage,macros,4_macros,3_regions))
$(eval $(call stage,pins,5_pins,4_macros))
$(eval $(call stage,pdn,6_pdn,5_pins))
$(eval $(call stage,taps,7_taps,6_pdn))

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
place: $(BUILD)/report.pass $(BUILD)/floorplan_check_final.pass

$(eval $(call stage,global_place,8_global_place,7_taps))
$(eval $(call stage,detail_place,9_detail_place,8_global_place))

# --------------------------------------------------------------------------
# Scan, clock tree and routing
# --------------------------------------------------------------------------
# Detailed routing takes its own thread count, pinned so that runs repeat.
export ROUTE_THREADS ?= 8
FINAL := $(BUILD)/final

route: $(FINAL)/opp_slice.gds

$(eval $(call stage,cts,10_cts,9_detail_place))
$(eval $(call stage,global_route,11_global_route,10_cts))
$(eval $(call stage,detail_route,12_detail_route,11_global_route))

$(BUILD)/11_global_route.guide: $(BUILD)/11_global_route.odb

$(BUILD)/12_detail_route.drc.rpt: $(BUILD)/12_detail_route.odb

# Threshold swaps on the routed database, chosen with extracted parasitics
# in one session and applied to the routed database in another, which then
# routes the changed nets and those of the detailed route's violations
# again. The database is written with any violation that this route
# leaves, and the eco_route check of make signoff fails on it.
$(BUILD)/13_eco.odb: $(BUILD)/eco.hash
	@mkdir -p $(BUILD)/logs
	rm -f $(BUILD)/13_eco.violations
	IN=$(BUILD)/12_detail_route.odb OUT=$@ STEP=choose $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
	IN=$(BUILD)/12_detail_route.odb OUT=$@ STEP=repair GUIDE=$(BUILD)/11_global_route.guide \
	  DRC=$(BUILD)/12_detail_route.drc.rpt $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The GDS is streamed by the flow's own KLayout step from the DEF that the
# final stage writes into the flow's results folder.
$(FINAL)/opp_slice.odb: $(BUILD)/final.hash
	@mkdir -p $(FINAL) $(ORFS_RESULTS) $(BUILD)/logs
	IN=$(BUILD)/13_eco.odb OUT=$@ DEF=$(ORFS_RESULTS)/6_final.def NETLIST=$(FINAL)/opp_slice.v \
	  $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log; test $${PIPESTATUS[0]} -eq 0

# The kit ships the SRAMs as LEF only, so they stream as empty cells and
# stand as black boxes in the decks.
$(FINAL)/opp_slice.gds: $(FINAL)/opp_slice.odb
	@mkdir -p $(BUILD)/orfs/logs/asap7/opp_slice/base
	$(ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
# A pass file is written only when its check exits cleanly.
define check
$(BUILD)/$(1).pass: $(BUILD)/$(1).hash
	@mkdir -p $(BUILD)/logs
	rm -f $$@
	IN=$(BUILD)/$(2).odb $(OPENROAD) $(3) 2>&1 | tee $(BUILD)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
	touch $$@
endef

$(eval $(call check,checks,8_global_place,flow/checks.tcl))
$(eval $(call check,floorplan_check,8_global_place,scripts/floorplan_check.tcl))
$(eval $(call check,report,9_detail_place,flow/report.tcl))
$(eval $(call check,floorplan_check_final,9_detail_place,scripts/floorplan_check.tcl))

# --------------------------------------------------------------------------
# Early sign-off
# --------------------------------------------------------------------------
# Constraints of every mode and the tap rule on the globally placed
# design. The best verdict of an early run is PARTIAL, and anything but a
# verdict line (a crash or time-out) fails too.
.PHONY: early
early: $(BUILD)/8_global_place.odb
	@mkdir -p $(BUILD)/logs
	signoff run signoff/opp_slice.toml --early $< 2>&1 | tee $(BUILD)/logs/early.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' $(BUILD)/logs/early.log

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# The whole sign-off run and the project's own checks of the final layout.
# Every check runs (make -k) and leaves a pass file only when it passed.
# As with SIGNOFF OPEN, an own check that measured a miss listed in
# signoff/pending is OPEN (scripts/own_checks.sh), and the target fails on
# any other failure. Pass files and logs are cleared first, so that every
# check is judged on this run.
CHECKS := $(BUILD)/checks

# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv, which the
# record check compares against.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run own-checks views
signoff: route
	rm -f $(CHECKS)/*.pass $(CHECKS)/*.log $(VIEW_CHECK)/*.pass $(VIEW_CHECK)/*/*.log build/checks/*.log
	@status=0; \
	$(MAKE) -k signoff-run views || status=1; \
	$(MAKE) -k own-checks || true; \
	BUILD=$(BUILD) bash scripts/own_checks.sh || status=1; \
	exit $$status

signoff-run: $(FINAL)/opp_slice.gds
	@mkdir -p $(BUILD)/logs
	signoff run signoff/opp_slice.toml --out build/signoff/opp_slice $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/logs/signoff.log; \
	  test $${PIPESTATUS[0]} -eq 0
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/logs/signoff.log

own-checks: $(CHECKS)/eco_route.pass $(CHECKS)/sram_clock_lead.pass $(CHECKS)/cell_checks.pass \
            $(CHECKS)/floorplan_final.pass $(CHECKS)/xcheck.pass $(CHECKS)/powerdown.pass \
            $(CHECKS)/scan_shift.pass $(CHECKS)/power_ir.pass view-check

# Violations left by the ECO stage's incremental route, from the count
# that the stage writes beside its database
$(CHECKS)/eco_route.pass: $(BUILD)/13_eco.odb
	@mkdir -p $(CHECKS)
	rm -f $@
	@line=$$(cat $(BUILD)/13_eco.violations) || exit 1; \
	  if [[ ! $$line =~ ^violations\ ([0-9]+)$$ ]]; then \
	    echo "eco_route: cannot read the count '$$line' in $(BUILD)/13_eco.violations" | tee $(CHECKS)/eco_route.log; exit 1; \
	  fi; \
	  if (( BASH_REMATCH[1] > 0 )); then \
	    echo "eco_route: FAIL $${BASH_REMATCH[1]} violations after the ECO's incremental route ($(BUILD)/13_eco.drc.rpt)" | tee $(CHECKS)/eco_route.log; exit 1; \
	  fi; \
	  echo "eco_route: PASS 0 violations after the ECO's incremental route" | tee $(CHECKS)/eco_route.log
	touch $@

$(FINAL)/opp_slice.v: $(FINAL)/opp_slice.odb

# Netlist simulations of the final layout: four-state reset, power-down
# with the parser's outputs forced unknown, and shift through every chain
$(CHECKS)/xcheck.pass: $(FINAL)/opp_slice.v scripts/xcheck_sim.sh tb/opp_slice_xcheck.sv
	@mkdir -p $(CHECKS)
	rm -f $@
	bash scripts/xcheck_sim.sh $<
	touch $@

$(CHECKS)/powerdown.pass: $(FINAL)/opp_slice.v $(FINAL)/opp_slice.odb scripts/powerdown_sim.sh tb/opp_slice_powerdown.sv tests/cases/powerdown_cases.py
	@mkdir -p $(CHECKS)
	rm -f $@
	bash scripts/powerdown_sim.sh $< $(FINAL)/opp_slice.odb
	touch $@

$(CHECKS)/scan_shift.pass: $(FINAL)/opp_slice.v scripts/scan_shift_sim.sh
	@mkdir -p $(CHECKS)
	rm -f $@
	bash scripts/scan_shift_sim.sh $<
	touch $@

# Power and static IR per rail with maps, from a trace of the peak workload
# on the final netlist. The analysis has 30 minutes, and a run that reaches
# the limit fails.
$(CHECKS)/workload/opp_slice.vcd: $(FINAL)/opp_slice.v scripts/workload_vcd.sh tb/opp_slice_tb.sv tb/opp_slice_trace.sv
	@mkdir -p $(CHECKS)
	NETLIST=$< WORK=$(CHECKS)/workload bash scripts/workload_vcd.sh

$(CHECKS)/power_ir.pass: $(FINAL)/opp_slice.odb $(CHECKS)/workload/opp_slice.vcd scripts/power_ir.tcl upf/opp_slice.upf
	@mkdir -p $(CHECKS)
	rm -f $@
	ODB=$< VCD=$(CHECKS)/workload/opp_slice.vcd OUT=$(CHECKS)/power_ir \
	  timeout 1800 $(OPENROAD) scripts/power_ir.tcl 2>&1 | tee $(CHECKS)/power_ir.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# The same on the placed database, to judge the grid before routing
.PHONY: power-place
power-place: $(BUILD)/9_detail_place.odb scripts/workload_vcd.sh scripts/power_ir.tcl
	@mkdir -p build/power/place
	IN=$< OUT=build/power/place/opp_slice.v $(OPENROAD) <(echo 'read_db $$::env(IN); write_verilog $$::env(OUT)')
	NETLIST=build/power/place/opp_slice.v WORK=build/power/place bash scripts/workload_vcd.sh
	ODB=$< VCD=build/power/place/opp_slice.vcd OUT=build/power/place/ir \
	  timeout 1800 $(OPENROAD) scripts/power_ir.tcl 2>&1 | tee build/power/place/power_ir.log; test $${PIPESTATUS[0]} -eq 0

$(CHECKS)/sram_clock_lead.pass: $(FINAL)/opp_slice.odb scripts/sram_clock_lead.tcl flow/lib.tcl
	@mkdir -p $(CHECKS)
	rm -f $@
	IN=$< $(OPENROAD) scripts/sram_clock_lead.tcl 2>&1 | tee $(CHECKS)/sram_clock_lead.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

$(CHECKS)/cell_checks.pass: $(FINAL)/opp_slice.odb scripts/cell_checks.tcl flow/lib.tcl
	@mkdir -p $(CHECKS)
	rm -f $@
	IN=$< SYNTH=$(BUILD)/1_synth.odb $(OPENROAD) scripts/cell_checks.tcl 2>&1 | tee $(CHECKS)/cell_checks.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

$(CHECKS)/floorplan_final.pass: $(FINAL)/opp_slice.odb scripts/floorplan_check.tcl flow/lib.tcl
	@mkdir -p $(CHECKS)
	rm -f $@
	IN=$< $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(CHECKS)/floorplan_final.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# GDS, netlist, power intent, abstract, parasitics, a timing model for
# each corner and the constraints of each mode with the port budgets
# resolved against the routed tree
VIEWS := $(BUILD)/views
MODES := func iso shift

views: $(VIEWS)/opp_slice.gds $(VIEWS)/opp_slice.v $(VIEWS)/opp_slice.upf $(VIEWS)/opp_slice.lef \
       $(VIEWS)/opp_slice.spef $(foreach c,ss tt ff,$(VIEWS)/opp_slice_$(c).lib) \
       $(foreach m,$(MODES),$(VIEWS)/opp_slice_$(m).sdc)

$(VIEWS)/opp_slice.gds: $(FINAL)/opp_slice.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/opp_slice.v: $(FINAL)/opp_slice.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/opp_slice.upf: upf/opp_slice.upf
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/opp_slice.lef: $(FINAL)/opp_slice.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	IN=$< OUT=$@ VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/lef.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/opp_slice.spef: $(FINAL)/opp_slice.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	IN=$< OUT=$@ VIEW=spef $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/spef.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/opp_slice_%.lib: $(VIEWS)/opp_slice.spef $(FINAL)/opp_slice.odb flow/views.tcl $(SDC)
	IN=$(FINAL)/opp_slice.odb OUT=$@ VIEW=lib CORNER=$(shell echo $* | tr a-z A-Z) SPEF=$< \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/lib_$*.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/opp_slice_%.sdc: $(VIEWS)/opp_slice.spef $(FINAL)/opp_slice.odb flow/views.tcl constraints/%.sdc
	IN=$(FINAL)/opp_slice.odb OUT=$@ VIEW=sdc SDC=constraints/$*.sdc SPEF=$< \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

# Abstract and timing model of each corner against the routed block: the
# block's pins, bumps and port slacks in one session, the abstract's in a
# second. Every corner runs, and the target fails if any fails.
VIEW_CHECK := $(VIEWS)/check

.PHONY: view-check
view-check:
	$(MAKE) -k $(foreach c,ss tt ff,$(VIEW_CHECK)/$(c).pass)

$(VIEW_CHECK)/%.pass: $(VIEWS)/opp_slice_%.lib $(VIEWS)/opp_slice.lef $(VIEWS)/opp_slice.spef \
                      $(FINAL)/opp_slice.odb scripts/view_check.tcl flow/lib.tcl
	@mkdir -p $(VIEW_CHECK)/$*
	rm -f $@
	SIDE=block IN=$(FINAL)/opp_slice.odb SPEF=$(VIEWS)/opp_slice.spef LEF=$(VIEWS)/opp_slice.lef \
	  SDC=$<.sdc CORNER=$(shell echo $* | tr a-z A-Z) OUT=$(VIEW_CHECK)/$* \
	  timeout 1800 $(OPENROAD) scripts/view_check.tcl 2>&1 | tee $(VIEW_CHECK)/$*/block.log; \
	  block=$${PIPESTATUS[0]}; \
	SIDE=abstract LEF=$(VIEWS)/opp_slice.lef LIB=$< CORNER=$(shell echo $* | tr a-z A-Z) OUT=$(VIEW_CHECK)/$* \
	  timeout 1800 $(OPENROAD) scripts/view_check.tcl 2>&1 | tee $(VIEW_CHECK)/$*/abstract.log; \
	  test $${PIPESTATUS[0]} -eq 0 -a $$block -eq 0
	touch $@

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------
clean:
	rm -rf $(BUILD)

FORCE:

# ============================================================================
# Makefile : dce implementation flow
# ============================================================================

NUM_THREADS ?= 8
BUILD       ?= build/dce
KIT         ?= build/kit
RTL_OVERLAY ?=
PLATFORM    := /opt/orfs/flow/platforms/asap7
FLOW_ROOT   := $(CURDIR)
DR_LOCK     ?= $(BUILD)/droute.lock
export NUM_THREADS BUILD KIT RTL_OVERLAY FLOW_ROOT

RTL         := $(wildcard rtl/*.sv) design.json $(if $(RTL_OVERLAY),$(wildcard $(RTL_OVERLAY)/*.sv))
CONSTRAINTS := $(wildcard constraints/*)
OPENROAD    := openroad -exit -no_init -threads $(NUM_THREADS)

MODES       := func mbist shift
MODE_CHECKS  = $(foreach mode,$(MODES),$(BUILD)/check_setup_$(mode).rpt)

.PHONY: kit synth floorplan pdn scan place stitch repair spares cts hold groute route eco finish gds picture modes check check-cases clean

# A stage that fails leaves no output behind for the next run to trust.
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Stages depend on a checksum of each source file, rewritten only when the
# content changes, so that a fresh checkout of the same files rebuilds nothing.
SUMS := $(BUILD)/sums
sums  = $(patsubst %,$(SUMS)/%.md5,$(1))

$(SUMS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Run-time kit copies
# ----------------------------------------------------------------------------
kit: $(KIT)/.done $(KIT)/.typical

# The SRAM views lose their internal power groups, so each SRAM counts its estimate alone.
$(KIT)/.done:
	mkdir -p $(KIT)/lib
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*.lib.gz $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_FF_*.lib.gz; do \
	  gunzip -c $$file > $(KIT)/lib/$$(basename $$file .gz); done
	cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib $(KIT)/lib/
	for macro in fakeregfile_128x64 fakeram7_128x64; do \
	  python3 scripts/strip_internal_power.py $(PLATFORM)/lib/NLDM/$$macro.lib $(KIT)/lib/$$macro.lib; done
	touch $@

# Typical corner, where the clock pin slew limit is judged
$(KIT)/.typical:
	mkdir -p $(KIT)/lib
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_TT_*.lib.gz; do \
	  gunzip -c $$file > $(KIT)/lib/$$(basename $$file .gz); done
	cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib $(KIT)/lib/
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# OpenROAD reads a script as it runs it, so an edit under a running stage
# breaks it. Each stage runs from its own copy of the flow scripts.
stage = mkdir -p $(BUILD)/flow/$(1) && cp flow/*.tcl $(BUILD)/flow/$(1)/ && \
  /usr/bin/time -f "$(1) %e s" -o $(BUILD)/$(1).time $(OPENROAD) -log $(BUILD)/$(1).log $(BUILD)/flow/$(1)/$(2)
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb $(BUILD)/check_floorplan.done
stitch: $(BUILD)/stitch.odb
repair: $(BUILD)/repair.odb $(BUILD)/check_repair.done
spares: $(BUILD)/spares.odb
cts: $(BUILD)/cts.odb
hold: $(BUILD)/hold.odb
groute: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/synth.v: $(KIT)/.done $(call sums,$(RTL) flow/synth.tcl flow/config.tcl)
	mkdir -p $(BUILD)
	/usr/bin/time -f "synth %e s" -o $(BUILD)/synth.time yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(call sums,flow/floorplan.tcl $(CONSTRAINTS))
	$(call stage,floorplan,floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(call sums,flow/pdn.tcl)
	$(call stage,pdn,pdn.tcl)

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(call sums,flow/scan_swap.tcl)
	$(call stage,scan,scan_swap.tcl)

$(BUILD)/place.odb: $(BUILD)/scan.odb $(call sums,flow/place.tcl)
	$(call stage,place,place.tcl)

$(BUILD)/stitch.odb: $(BUILD)/place.odb $(call sums,flow/scan_stitch.tcl)
	$(call stage,stitch,scan_stitch.tcl)

$(BUILD)/repair.odb: $(BUILD)/stitch.odb $(BUILD)/check_floorplan.done $(MODE_CHECKS) $(call sums,flow/place_repair.tcl)
	$(call stage,repair,place_repair.tcl)

$(BUILD)/spares.odb: $(BUILD)/repair.odb $(BUILD)/check_repair.done $(call sums,flow/spares.tcl flow/config.tcl)
	$(call stage,spares,spares.tcl)

$(BUILD)/cts.odb: $(BUILD)/spares.odb $(KIT)/.typical $(call sums,flow/cts.tcl)
	$(call stage,cts,cts.tcl)

$(BUILD)/hold.odb: $(BUILD)/cts.odb $(call sums,flow/hold_shift.tcl)
	$(call stage,hold,hold_shift.tcl)

$(BUILD)/global_route.odb: $(BUILD)/hold.odb $(call sums,flow/groute.tcl)
	$(call stage,groute,groute.tcl)

# Detailed routing peaks near 29 GB, so two routers never run side by side.
$(BUILD)/route.odb: $(BUILD)/global_route.odb $(call sums,flow/droute.tcl)
	flock $(DR_LOCK) $(MAKE) --no-print-directory droute-locked

.PHONY: droute-locked
droute-locked:
	$(call stage,route,droute.tcl)

# The eco stage repairs on extracted parasitics and runs the router, so it
# takes the detailed route's lock.
$(BUILD)/eco.odb: $(BUILD)/route.odb $(call sums,flow/eco.tcl)
	flock $(DR_LOCK) $(MAKE) --no-print-directory eco-locked

.PHONY: eco-locked
eco-locked:
	$(call stage,eco,eco.tcl)

$(BUILD)/final.odb: $(BUILD)/eco.odb $(BUILD)/eco_after.spef $(call sums,flow/finish.tcl)
	$(call stage,finish,finish.tcl)

$(BUILD)/final.v: $(BUILD)/final.odb

$(BUILD)/eco_after.spef: $(BUILD)/eco.odb

$(BUILD)/final.gds: $(BUILD)/final.odb $(call sums,scripts/stream_gds.py)
	klayout -zz -r scripts/stream_gds.py -rd def_file=$(BUILD)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(LEFS)" \
	  -rd gds="$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)"

LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef

# Unit map of the routed block, committed as runs/layout.png
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/final.odb $(call sums,scripts/layout_picture.py)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.def $@ --lef $(LEFS)

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
modes: $(MODE_CHECKS)

# A constraint that matches nothing is only a warning in OpenSTA, so the log is searched for it.
$(BUILD)/check_setup_%.rpt: $(BUILD)/place.odb $(call sums,flow/modes.tcl $(CONSTRAINTS))
	MODE=$* $(OPENROAD) -log $(BUILD)/modes_$*.log flow/modes.tcl
	! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(BUILD)/modes_$*.log

$(BUILD)/check_floorplan.done: $(BUILD)/place.odb $(call sums,scripts/check_floorplan.tcl flow/config.tcl)
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl
	touch $@

$(BUILD)/check_repair.done: $(BUILD)/repair.odb $(call sums,scripts/check_floorplan.tcl flow/config.tcl)
	CHECK_ODB=$(BUILD)/repair.odb CHECK_STAGE=repair $(OPENROAD) -log $(BUILD)/check_repair.log scripts/check_floorplan.tcl
	touch $@

check: $(BUILD)/check_floorplan.done modes

# Expected failures: the target passes only when check_floorplan rejects the broken copy, for all four
# reasons, and the placed design's starting utilization once signoff/pending no longer lists it.
check-cases: $(BUILD)/stitch.odb
	$(OPENROAD) -log $(BUILD)/case_bad.log tests/cases/bad_floorplan.tcl
	if CHECK_ODB=$(BUILD)/case_bad.odb CHECK_STAGE=stitch $(OPENROAD) -log $(BUILD)/case_check.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a rotated macro and a moved pin"; exit 1; fi
	grep -q "stands R90" $(BUILD)/case_check.log
	grep -q "cmd_data\[0\] is on the south edge" $(BUILD)/case_check.log
	grep -q "chain 7 forks" $(BUILD)/case_check.log
	grep -q "is not the frozen outline" $(BUILD)/case_check.log
	if PENDING=/dev/null $(OPENROAD) -log $(BUILD)/case_utilization.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed the starting utilization without its pending row"; exit 1; fi
	grep -q "FAIL utilization" $(BUILD)/case_utilization.log

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Whole sign-off, outside CI
# ----------------------------------------------------------------------------
.PHONY: signoff

signoff: $(BUILD)/final.gds script-cases views views-cases
	python3 scripts/scan_shift.py $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan_sim
	python3 scripts/four_state.py $(BUILD)/final.v $(BUILD)/reset_sim
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) -log $(BUILD)/cell_shares.log scripts/cell_shares.tcl
	CHECK_ODB=$(BUILD)/final.odb PLACED=$(BUILD)/spares_placed.txt $(OPENROAD) -log $(BUILD)/check_spares.log scripts/check_spares.tcl
	CHECK_ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(OPENROAD) -log $(BUILD)/clock_groups.log scripts/clock_groups.tcl
	CHECK_ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(OPENROAD) -log $(BUILD)/sram_clock_lead.log scripts/sram_clock_lead.tcl
	CHECK_ODB=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt SOURCES=$(BUILD)/power_sources.toml \
	  REPORT=$(BUILD)/shift_ir.rpt $(OPENROAD) -log $(BUILD)/shift_ir.log scripts/shift_ir.tcl
	signoff run signoff/dce.toml --record --out $(SIGNOFF_OUT)

# Expected failures of the project's own scripts: a chain listing one flop
# short, a netlist whose core reset pin drives nothing, a copy with two in five
# cells moved to SLVT, a copy with 9% of its area in delay cells, a copy with a
# delay cell at the root of group 3, one bump pair in a corner for the shift
# IR drop, and copies without the egress NTX spares, with a group short of a
# cell, with a spare moved and with a spare in use.
.PHONY: script-cases

CASES := $(BUILD)/script_cases

script-cases: $(BUILD)/final.v $(BUILD)/final.odb
	mkdir -p $(CASES)
	awk '$$1 != 5 || seen++' $(BUILD)/scan_chains.txt > $(CASES)/short_chains.txt
	if python3 scripts/scan_shift.py $(BUILD)/final.v $(CASES)/short_chains.txt $(CASES)/scan; then \
	  echo "scan_shift.py passed a chain listing one flop short"; exit 1; fi
	sed 's/(\.A(rst_n)/(.A(1'"'"'b1)/' $(BUILD)/final.v > $(CASES)/no_reset.v
	! cmp -s $(BUILD)/final.v $(CASES)/no_reset.v
	if python3 scripts/four_state.py $(CASES)/no_reset.v $(CASES)/reset; then \
	  echo "four_state.py passed a netlist without its core reset"; exit 1; fi
	CHECK_ODB=$(BUILD)/final.odb BAD_ODB=$(CASES)/shares.odb $(OPENROAD) -log $(CASES)/shares_copy.log tests/cases/bad_shares.tcl
	if CHECK_ODB=$(CASES)/shares.odb $(OPENROAD) -log $(CASES)/shares.log scripts/cell_shares.tcl; then \
	  echo "cell_shares.tcl passed a copy with 40% SLVT cells"; exit 1; fi
	grep -q "FAIL a cell share is over its limit" $(CASES)/shares.log
	CHECK_ODB=$(BUILD)/final.odb BAD_ODB=$(CASES)/hold_share.odb $(OPENROAD) -log $(CASES)/hold_share_copy.log tests/cases/bad_hold_share.tcl
	if CHECK_ODB=$(CASES)/hold_share.odb $(OPENROAD) -log $(CASES)/hold_share.log scripts/cell_shares.tcl; then \
	  echo "cell_shares.tcl passed a copy with 9% of its area in delay cells"; exit 1; fi
	grep -q "FAIL a cell share is over its limit" $(CASES)/hold_share.log
	CHECK_ODB=$(BUILD)/final.odb BAD_ODB=$(CASES)/groups.odb $(OPENROAD) -log $(CASES)/groups_copy.log tests/cases/bad_groups.tcl
	if BUILD=$(CASES) CHECK_ODB=$(CASES)/groups.odb SPEF=$(BUILD)/final.spef $(OPENROAD) -log $(CASES)/groups.log scripts/clock_groups.tcl; then \
	  echo "clock_groups.tcl passed a copy with a delay cell at a group root"; exit 1; fi
	grep -q "FAIL group trees differ" $(CASES)/groups.log
	if CHECK_ODB=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt SOURCES=tests/cases/shift_ir_bad_sources.toml \
	  REPORT=$(CASES)/shift_ir.rpt $(OPENROAD) -log $(CASES)/shift_ir.log scripts/shift_ir.tcl; then \
	  echo "shift_ir.tcl passed a single bump pair in the south-west corner"; exit 1; fi
	grep -q "VDD drop .* is at or over 3.0%" $(CASES)/shift_ir.rpt
	for case in region incomplete moved used; do \
	  CASE=$$case CHECK_ODB=$(BUILD)/final.odb BAD_ODB=$(CASES)/spares_$$case.odb \
	    $(OPENROAD) -log $(CASES)/spares_$${case}_copy.log tests/cases/bad_spares.tcl || exit 1; \
	  if CHECK_ODB=$(CASES)/spares_$$case.odb PLACED=$(BUILD)/spares_placed.txt \
	    $(OPENROAD) -log $(CASES)/spares_$$case.log scripts/check_spares.tcl; then \
	    echo "check_spares.tcl passed the copy of case $$case"; exit 1; fi; \
	done
	grep -q "FAIL region egress_ntx has no complete group" $(CASES)/spares_region.log
	grep -q "FAIL incomplete group" $(CASES)/spares_incomplete.log
	grep -q "FAIL spare moved" $(CASES)/spares_moved.log
	grep -q "FAIL spare used" $(CASES)/spares_used.log

# Hand-off report excerpts of the whole sign-off run, committed in runs/.
# The broken copy must be rejected first. RUN and COMMIT name the run.
RUN    ?= dce
COMMIT ?= $(shell git rev-parse --short HEAD)
SIGNOFF_OUT := build/signoff/dce

.PHONY: excerpts
excerpts:
	bash tests/cases/excerpts_bad.sh $(SIGNOFF_OUT) $(BUILD) $(BUILD)/excerpts_case
	python3 scripts/report_excerpts.py --signoff $(SIGNOFF_OUT) --build $(BUILD) --run $(RUN) \
	  --commit $(COMMIT) --out runs/reports_$(RUN).rst

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci ci-function ci-flow

ci: ci-function ci-flow

ci-function: kit
	signoff run signoff/dce.toml --only lock,design,bench,mutants,coverage --out build/ci/function

CI_FLOW := build/ci/flow

ci-flow:
	$(MAKE) place stitch check check-cases BUILD=$(CI_FLOW) NUM_THREADS=$(NUM_THREADS)
	signoff run signoff/dce.toml --early $(CI_FLOW)/stitch.odb --out $(CI_FLOW)/early

include model/Makefile.inc
include flow/views.mk

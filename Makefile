# ============================================================================
# Makefile : dce implementation flow
# ============================================================================

NUM_THREADS ?= 8
BUILD       ?= build/dce
KIT         ?= build/kit
PLATFORM    := /opt/orfs/flow/platforms/asap7
export NUM_THREADS BUILD KIT

RTL         := $(wildcard rtl/*.sv) design.json
CONSTRAINTS := $(wildcard constraints/*)
OPENROAD    := openroad -exit -no_init -threads $(NUM_THREADS)

.PHONY: kit synth floorplan pdn scan place repair check clean

# ----------------------------------------------------------------------------
# Run-time kit copies
# ----------------------------------------------------------------------------
kit: $(KIT)/.done

# The SRAM views lose their internal power groups, so each SRAM counts its estimate alone.
$(KIT)/.done:
	mkdir -p $(KIT)/lib
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*.lib.gz $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_FF_*.lib.gz; do \
	  gunzip -c $$file > $(KIT)/lib/$$(basename $$file .gz); done
	cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib $(KIT)/lib/
	for macro in fakeregfile_128x64 fakeram7_128x64; do \
	  python3 scripts/strip_internal_power.py $(PLATFORM)/lib/NLDM/$$macro.lib $(KIT)/lib/$$macro.lib; done
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
repair: $(BUILD)/repair.odb

$(BUILD)/synth.v: $(KIT)/.done $(RTL) flow/synth.tcl flow/config.tcl
	mkdir -p $(BUILD)
	/usr/bin/time -f "synth %e s" -o $(BUILD)/synth.time yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(CONSTRAINTS)
	/usr/bin/time -f "floorplan %e s" -o $(BUILD)/floorplan.time $(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl
	/usr/bin/time -f "pdn %e s" -o $(BUILD)/pdn.time $(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scan_swap.tcl
	/usr/bin/time -f "scan %e s" -o $(BUILD)/scan.time $(OPENROAD) -log $(BUILD)/scan.log flow/scan_swap.tcl

$(BUILD)/place.odb: $(BUILD)/scan.odb flow/place.tcl
	/usr/bin/time -f "place %e s" -o $(BUILD)/place.time $(OPENROAD) -log $(BUILD)/place.log flow/place.tcl
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

$(BUILD)/repair.odb: $(BUILD)/place.odb flow/place_repair.tcl
	/usr/bin/time -f "repair %e s" -o $(BUILD)/repair.time $(OPENROAD) -log $(BUILD)/repair.log flow/place_repair.tcl

check: $(BUILD)/place.odb
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci

ci:
	signoff run signoff/dce.toml --only lock,design,bench --out build/ci/function

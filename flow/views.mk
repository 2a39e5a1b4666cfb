# ============================================================================
# views.mk : hand-off views of the final database
# ============================================================================

VIEWS        := $(BUILD)/views
VIEW_WORK    := $(BUILD)/views_work
VIEW_CORNERS := SS FF TT
VIEW_COMMON   = $(call sums,flow/views.tcl flow/config.tcl)

VIEW_FILES := $(VIEWS)/dce.gds $(VIEWS)/dce.lef $(VIEWS)/lef_check.rpt $(VIEWS)/dce.v $(VIEWS)/dce_power.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dce_$(corner).spef $(VIEWS)/dce_$(corner).lib $(VIEWS)/dce_$(corner)_early.lib) \
  $(VIEWS)/model_check.rpt $(foreach mode,$(MODES),$(VIEWS)/dce_$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)

$(BUILD)/final_power.v: $(BUILD)/final.odb

# ----------------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------------
$(VIEWS)/dce.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dce.v: $(BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dce_power.v: $(BUILD)/final_power.v
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
$(VIEWS)/dce.lef: $(BUILD)/final.odb $(call sums,flow/views_lef.tcl) $(VIEW_COMMON)
	$(call stage,views_lef,views_lef.tcl)

# The read-back fails the target when the abstract cannot be placed legally.
$(VIEWS)/lef_check.rpt: $(VIEWS)/dce.lef $(call sums,flow/views_lef_check.tcl) $(VIEW_COMMON)
	$(call stage,views_lef_check,views_lef_check.tcl)

# ----------------------------------------------------------------------------
# Parasitics and timing models, one session a corner
# ----------------------------------------------------------------------------
$(VIEWS)/dce_%.spef: $(BUILD)/final.odb $(call sums,flow/views_spef.tcl) $(VIEW_COMMON)
	export VIEW_CORNER=$*; $(call stage,views_spef_$*,views_spef.tcl)

# With several corners in one session the fast model would get the slow clock-to-output.
$(VIEWS)/dce_%.lib $(VIEWS)/dce_%_early.lib $(VIEW_WORK)/flat_%.tcl: $(VIEWS)/dce_%.spef $(KIT)/.done $(KIT)/.typical \
    $(call sums,flow/views_lib.tcl $(CONSTRAINTS)) $(VIEW_COMMON)
	export VIEW_CORNER=$*; $(call stage,views_lib_$*,views_lib.tcl)

# The check fails the target when a model figure leaves the tolerance.
$(VIEWS)/model_check.rpt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dce_$(corner).lib $(VIEWS)/dce_$(corner)_early.lib) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/flat_$(corner).tcl) $(VIEWS)/dce.v $(VIEWS)/dce.lef \
    $(call sums,flow/views_model_check.tcl $(CONSTRAINTS)) $(VIEW_COMMON)
	$(call stage,views_model_check,views_model_check.tcl)

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# Each file is read back alone with the netlist view, and must find every object it names.
$(VIEWS)/dce_%.sdc: $(BUILD)/final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dce_$(corner).spef) $(VIEWS)/dce.v \
    $(KIT)/.done $(KIT)/.typical $(call sums,flow/views_sdc.tcl flow/views_sdc_check.tcl $(CONSTRAINTS)) $(VIEW_COMMON)
	export VIEW_MODE=$*; $(call stage,views_sdc_$*,views_sdc.tcl)
	export VIEW_MODE=$*; $(call stage,views_sdc_check_$*,views_sdc_check.tcl)
	! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(BUILD)/views_sdc_check_$*.log

# Expected failure: the read-back passes only when it rejects the abstract as write_abstract_lef gives it.
.PHONY: views-cases
views-cases: $(VIEWS)/dce.lef
	export VIEW_LEF=$(VIEW_WORK)/dce_abstract.lef; if $(call stage,views_case_abstract,views_lef_check.tcl); then \
	  echo "views_lef_check.tcl passed the abstract without its fix-ups"; exit 1; fi
	grep -q "FAIL VDD POWER pin" $(BUILD)/views_case_abstract.log
	grep -q "FAIL obstruction on M8 short of the outline" $(BUILD)/views_case_abstract.log

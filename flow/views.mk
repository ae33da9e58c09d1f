# ============================================================================
# views.mk
# Hand-off views of a run and their integration check
# ============================================================================

VIEWS       := $(RUN)/views
INTEGRATION := $(RUN)/reports/integration
STA         := sta -no_init -no_splash -exit -threads $(THREADS)

# Modes of the sign-off configuration, the first being the main one. An
# ECO's run names its own configuration.
VIEW_CONFIG ?= signoff/$(BLOCK).toml
VIEW_MODES  := $(shell $(PYTHON) -c 'import tomllib; \
    print(" ".join(mode["name"] for mode in tomllib.load(open("$(VIEW_CONFIG)", "rb"))["mode"]))')
VIEW_MAIN   := $(firstword $(VIEW_MODES))

# Corners of the sign-off. Where neither configuration lists one, it takes
# the kit's SS, TT and FF.
VIEW_CORNERS := $(shell $(PYTHON) -c 'import tomllib; \
    files = [tomllib.load(open(name, "rb")) for name in ("$(VIEW_CONFIG)", "signoff/$(BLOCK).limits.toml")]; \
    print(" ".join([corner["name"] for file in files for corner in file.get("corner", [])] or ["SS", "TT", "FF"]))')

# An unread configuration stops only the targets that need it
ifneq ($(filter views integration-check integration-check-fault signoff,$(MAKECMDGOALS)),)
ifeq ($(and $(VIEW_MODES),$(VIEW_CORNERS)),)
$(error no modes or corners read from $(VIEW_CONFIG))
endif
endif

VIEW_FILES := $(VIEWS)/$(BLOCK).gds \
              $(VIEWS)/$(BLOCK).lef \
              $(VIEWS)/$(BLOCK).v \
              $(VIEWS)/$(BLOCK)_power.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib $(VIEWS)/$(BLOCK)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc)

.PHONY: views integration-check integration-check-fault

# The views and both outcomes of the integration check join make signoff,
# wherever this file is included
VIEW_CHECKS := views integration-check integration-check-fault
signoff: PROJECT_CHECKS += $(VIEW_CHECKS)

# ----------------------------------------------------------------------------
# Views from the final database
# ----------------------------------------------------------------------------

# The final files are inputs here and are never remade by these rules, so
# the GDS, whose rule would rerun the flow, is only tested for.
views: $(VIEW_FILES)

$(VIEWS):
	@mkdir -p $@ $(RUN)/logs $(RUN)/reports

$(VIEWS)/$(BLOCK).gds: | $(VIEWS)
	@test -s $(RUN)/final.gds || { echo "$(RUN)/final.gds is missing"; exit 1; }
	ln -sfn ../final.gds $@

$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_power.v &: $(RUN)/final.odb flow/lib/views.tcl | $(VIEWS)
	$(call run_log,$(OPENROAD) flow/lib/views.tcl,views_abstract)

$(VIEWS)/$(BLOCK).v: $(RUN)/final.v | $(VIEWS)
	cp $< $@

$(VIEWS)/$(BLOCK)_%.sdc: constraints/%.sdc /opt/signoff/sdc.tcl $(RUN)/final.odb $(RUN)/final.spef \
                         flow/lib/view_constraints.tcl | $(VIEWS)
	$(call run_log,VIEW_MODE=$* VIEW_CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/lib/view_constraints.tcl,views_$*_sdc)

$(VIEWS)/$(BLOCK)_%.lib: $(VIEWS)/$(BLOCK)_$(VIEW_MAIN).sdc $(RUN)/final.v $(RUN)/final.spef flow/lib/timing_model.tcl
	$(call run_log,VIEW_MODE=$(VIEW_MAIN) VIEW_CORNER=$* $(STA) flow/lib/timing_model.tcl,views_$*_lib)

# One set of extraction rules serves every corner of the kit, so each
# corner's parasitics are those of the final extraction
$(VIEWS)/$(BLOCK)_%.spef: $(RUN)/final.spef | $(VIEWS)
	ln -sfn ../final.spef $@

# ----------------------------------------------------------------------------
# Integration check
# ----------------------------------------------------------------------------

INTEGRATION_VIEWS := $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_$(VIEW_MAIN).sdc \
                     $(VIEWS)/$(BLOCK)_SS.lib $(VIEWS)/$(BLOCK)_FF.lib

integration-check: $(INTEGRATION_VIEWS)
	$(call check_log,VIEWS=$(VIEWS) VIEW_MODE=$(VIEW_MAIN) WORK=$(INTEGRATION) \
	    $(OPENROAD) scripts/integration_check.tcl,integration_check)

# The check must fail on a LEF whose res_tvalid pin is moved from the east
# edge to the west edge, and name that pin
FAULT_PIN  := res_tvalid
FAULT_LEF  := $(INTEGRATION)_fault/$(BLOCK).lef
FAULT_TEXT := $(RUN)/reports/integration_check_fault.txt

integration-check-fault: $(INTEGRATION_VIEWS)
	@mkdir -p $(dir $(FAULT_LEF))
	awk -v pin=$(FAULT_PIN) '$$1 == "PIN" { inside = ($$2 == pin) } \
	    $$1 == "END" && $$2 == pin { inside = 0 } \
	    inside && $$1 == "RECT" { sub(/RECT .*/, sprintf("RECT 0.000 %s %.3f %s ;", $$3, $$4 - $$2, $$5)) } \
	    { print }' $(VIEWS)/$(BLOCK).lef > $(FAULT_LEF)
	@! cmp -s $(VIEWS)/$(BLOCK).lef $(FAULT_LEF) || { echo "$(FAULT_PIN) was not moved"; exit 1; }
	@if LEF=$(FAULT_LEF) VIEWS=$(VIEWS) VIEW_MODE=$(VIEW_MAIN) WORK=$(dir $(FAULT_LEF)) \
	    $(OPENROAD) scripts/integration_check.tcl > $(FAULT_TEXT) 2>&1; then \
	    cat $(FAULT_TEXT); echo "FAIL  the integration check passed a LEF with $(FAULT_PIN) on the west edge"; exit 1; \
	fi
	@grep "FAIL  pin $(FAULT_PIN) of .* lies on the west edge" $(FAULT_TEXT) || \
	    { cat $(FAULT_TEXT); echo "FAIL  the integration check failed, but not on $(FAULT_PIN)"; exit 1; }
	@echo "PASS  the integration check fails on $(FAULT_LEF)"

# ============================================================================
# Makefile
# Moira-SVE tests, flow stages and checks
# ============================================================================

BLOCK   ?= moira_sve
DESIGN  ?= design.json
RUN     ?= build/$(BLOCK)
THREADS ?= 8
PARAMS  ?=
PYTHON  ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export BLOCK DESIGN RUN THREADS
export SYNTH_PARAMS      := $(PARAMS)
export YOSYS_MAX_THREADS := $(THREADS)

OPENROAD   := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
DESIGN_KEY := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(json.dumps([d[k] for k in ("top", "files", "clocks", "macros", "flow")]))')
COMMON     := flow/lib/platform.tcl flow/lib/open.tcl flow/lib/report.tcl flow/$(BLOCK)/setup.tcl \
              constraints/func.sdc

.PHONY: test synth floorplan scan grid global stitch resize detail place repair cts groute rrepair route eco final gds \
        check-floorplan early ci xcheck signoff \
        scan-shift loop-report clock-report clock-report-cts vt-report outline-report picture
FORCE:

# ----------------------------------------------------------------------------
# Model tests and test cases
# ----------------------------------------------------------------------------

test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when the
# hash changes, so make reruns a stage only when an input changed by content.
define stamp
	@mkdir -p $(RUN)/reports $(RUN)/logs
	@{ echo '$(DESIGN_KEY) $(SYNTH_PARAMS)'; cat $(1); $(2) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_log
	$(1) > $(RUN)/logs/$(2).log 2>&1 || { tail -30 $(RUN)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Only the synthesis part of the block settings
$(RUN)/1_synth.stamp: FORCE
	$(call stamp,$(RTL) flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/platform.tcl,awk '/^# Floorplan/ { exit } { print }' flow/$(BLOCK)/setup.tcl;)

$(RUN)/1_synth.v: $(RUN)/1_synth.stamp
	$(call run_log,yosys -c flow/lib/synth.tcl,1_synth)

synth: $(RUN)/1_synth.v

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------

# name, script, input, block scripts, further stamp command
define layout_stage
$(RUN)/$(1).stamp: $(3) FORCE
	$$(call stamp,$(3) flow/lib/$(2).tcl $(4) $$(COMMON),$(5))

$(RUN)/$(1).odb: $(RUN)/$(1).stamp
	$$(call run_log,$$(OPENROAD) flow/lib/$(2).tcl,$(1))
endef

$(eval $(call layout_stage,2_floorplan,floorplan,$(RUN)/1_synth.v,flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pins.tcl))
$(eval $(call layout_stage,3_scan,scan,$(RUN)/2_floorplan.odb,))
$(eval $(call layout_stage,4_grid,grid,$(RUN)/3_scan.odb,flow/$(BLOCK)/power.tcl))
$(eval $(call layout_stage,5_1_global,global_place,$(RUN)/4_grid.odb,))
$(eval $(call layout_stage,5_1_stitched,scan_stitch,$(RUN)/5_1_global.odb,))
$(eval $(call layout_stage,5_2_resized,resize,$(RUN)/5_1_stitched.odb,))
$(eval $(call layout_stage,5_3_placed,detail_place,$(RUN)/5_2_resized.odb,))
$(eval $(call layout_stage,6_repaired,repair_timing,$(RUN)/5_3_placed.odb,))
$(eval $(call layout_stage,7_cts,cts,$(RUN)/6_repaired.odb,flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/clock_cells.tcl flow/lib/clock_balance.tcl constraints/shift.sdc))
$(eval $(call layout_stage,8_global_route,global_route,$(RUN)/7_cts.odb,flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock_cells.tcl flow/lib/clock_balance.tcl))
$(eval $(call layout_stage,8_2_route_repaired,route_repair,$(RUN)/8_global_route.odb,flow/$(BLOCK)/route.tcl flow/lib/clock_balance.tcl))
$(eval $(call layout_stage,9_detail_route,detail_route,$(RUN)/8_2_route_repaired.odb,flow/$(BLOCK)/route.tcl flow/lib/cell_access.tcl))
# ECO_FLOOR and ECO_REPAIR_HOLD_MARGIN are trial settings of the ECO stage
# (flow/lib/eco.tcl), empty in the flow
ECO_FLOOR              ?=
ECO_REPAIR_HOLD_MARGIN ?=
export ECO_FLOOR ECO_REPAIR_HOLD_MARGIN
$(eval $(call layout_stage,9_2_eco,eco,$(RUN)/9_detail_route.odb,flow/$(BLOCK)/route.tcl flow/lib/cell_access.tcl flow/lib/vt_swap.tcl,echo 'ECO_FLOOR=$(ECO_FLOOR) ECO_REPAIR_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN)';))

# ECO=0 takes the final views from the routed database without the ECO
# stage, as in run R06, whose ECO route did not complete
ECO ?= 1
export FINAL_INPUT := $(if $(filter 0,$(ECO)),9_detail_route,9_2_eco)
$(eval $(call layout_stage,10_final,final,$(RUN)/$(FINAL_INPUT).odb,))

$(RUN)/final.gds: $(RUN)/10_final.odb flow/lib/gds.py
	$(call run_log,$(KLAYOUT_PYTHON) flow/lib/gds.py $(RUN)/final.def $@ $(DESIGN),11_gds)

floorplan: $(RUN)/2_floorplan.odb
scan:      $(RUN)/3_scan.odb
grid:      $(RUN)/4_grid.odb
global:    $(RUN)/5_1_global.odb
resize:    $(RUN)/5_2_resized.odb
detail:    $(RUN)/5_3_placed.odb
stitch:    $(RUN)/5_1_stitched.odb
place:     $(RUN)/5_3_placed.odb
repair:    $(RUN)/6_repaired.odb
cts:       $(RUN)/7_cts.odb
groute:    $(RUN)/8_global_route.odb
rrepair:   $(RUN)/8_2_route_repaired.odb
route:     $(RUN)/9_detail_route.odb
eco:       $(RUN)/9_2_eco.odb
final:     $(RUN)/10_final.odb
gds:       $(RUN)/final.gds

# ----------------------------------------------------------------------------
# Checks on the placed database
# ----------------------------------------------------------------------------

PLACED ?= $(RUN)/5_3_placed.odb

check-floorplan: $(PLACED)
	LAYOUT=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

early: $(PLACED)
	signoff run signoff/$(BLOCK).toml --early $(PLACED)

ci: test place check-floorplan early

# ----------------------------------------------------------------------------
# Project checks on the final layout
# ----------------------------------------------------------------------------

FINAL ?= $(RUN)/final.odb
SPEF  ?= $(RUN)/final.spef

define check_log
	@mkdir -p $(RUN)/reports
	@$(1) > $(RUN)/reports/$(2).txt 2>&1; status=$$?; cat $(RUN)/reports/$(2).txt; exit $$status
endef

xcheck:
	$(call check_log,scripts/xcheck.sh rtl $(RUN)/xcheck,xcheck)

scan-shift: $(FINAL)
	$(call check_log,LAYOUT=$(FINAL) scripts/scan_shift.sh $(RUN)/scan_shift,scan_shift)

loop-report: $(FINAL)
	$(call check_log,LAYOUT=$(FINAL) SPEF=$(SPEF) $(OPENROAD) scripts/loop_report.tcl,loop_report)

clock-report-cts: $(RUN)/7_cts.odb
	$(call check_log,LAYOUT=$(RUN)/7_cts.odb $(OPENROAD) scripts/clock_report.tcl,7_clock_report)

clock-report: $(FINAL)
	$(call check_log,LAYOUT=$(FINAL) $(OPENROAD) scripts/clock_report.tcl,clock_report)

vt-report: $(FINAL)
	$(call check_log,LAYOUT=$(FINAL) $(OPENROAD) scripts/vt_report.tcl,vt_report)

outline-report: $(FINAL)
	$(call check_log,LAYOUT=$(FINAL) $(OPENROAD) scripts/check_floorplan.tcl,outline_report)

# ----------------------------------------------------------------------------
# Full sign-off from the sources
# ----------------------------------------------------------------------------

PROJECT_CHECKS := xcheck scan-shift loop-report clock-report vt-report outline-report

signoff: $(RUN)/final.gds
	@failed=""; \
	signoff run signoff/$(BLOCK).toml || failed="$$failed signoff"; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 10_final
PICTURE       ?= $(RUN)/reports/$(PICTURE_STAGE).png

# Cells are drawn only by the GUI, so it runs under a virtual display
# (Debian's xvfb) and the picture is scaled down after (ImageMagick).
picture:
	LAYOUT=$(RUN)/$(PICTURE_STAGE).odb PICTURE=$(RUN)/reports/picture_full.png RESOLUTION=0.15 \
	    xvfb-run -a -s "-screen 0 2400x1600x24" openroad -gui -no_init scripts/layout_picture.tcl
	convert $(RUN)/reports/picture_full.png -resize 800x $(PICTURE)
	rm -f $(RUN)/reports/picture_full.png

include flow/views.mk

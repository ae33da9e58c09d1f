# ============================================================================
# eco1.mk
# ECO 1 sources, synthesis, tests and checks
# ============================================================================

ECO1_PATCH  ?= eco/moira_sve_eco1.patch
ECO1_SRC    := build/eco1/src
ECO1_DESIGN := build/eco1/design.json
ECO1_RUN    := build/moira_sve_eco1
ECO1_CONFIG := signoff/moira_sve_eco1.toml
ECO1_STAMP  := build/eco1/src.stamp

# What synthesis, the bench, the model and the project checks read
ECO1_COPIED := rtl tb model tests design.json

# Every hunk must apply exactly, with no fuzz and no reject
ECO1_APPLY  := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r -

.PHONY: eco1 eco1-src eco1-synth eco1-test eco1-checks

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The design description of the copy, with every file and data folder that
# the copy holds named inside it. The bench runs from the project root and
# reads its cases there, so the copy's bench is pointed at the copy's cases.
define ECO1_DESIGN_SCRIPT
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())
bench  = design["bench"]

def moved(value):
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and (source / value).exists():
        return str(source / value)
    return value

folders = list(bench.get("data") or [])
for table, keys in ((design, ("files", "inc", "spec", "model")),
                    (bench, ("files", "inc", "data")),
                    (design["flow"], ("config", "sdc"))):
    for key in keys:
        if key in table:
            table[key] = moved(table[key])

for folder in folders:
    found = 0
    for name in bench["files"]:
        path = Path(name)
        if source not in path.parents:
            continue
        text  = path.read_text()
        found += text.count(f'"{folder}/')
        path.write_text(text.replace(f'"{folder}/', f'"{source}/{folder}/'))
    if found == 0:
        sys.exit(f"eco1: no bench file names its data folder {folder}/")

Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
endef
export ECO1_DESIGN_SCRIPT

# The stamp holds the hash of the patch, of the copied files with their
# names and of the copy's recipe, so the copy is redone only when one of
# them changed by content
$(ECO1_STAMP): FORCE
	@test -f $(ECO1_PATCH) || { echo "eco1: $(ECO1_PATCH) is missing"; exit 1; }
	@mkdir -p $(@D)
	@test -d $(ECO1_SRC) || rm -f $@
	@{ echo '$(ECO1_COPIED) $(ECO1_APPLY)'; printf '%s\n' "$$ECO1_DESIGN_SCRIPT"; cat $(ECO1_PATCH); \
	   find $(ECO1_COPIED) -name __pycache__ -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum; } \
	   | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DESIGN): $(ECO1_STAMP)
	rm -rf $(ECO1_SRC) $@
	mkdir -p $(ECO1_SRC)
	cp -R $(ECO1_COPIED) $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(ECO1_APPLY) -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) -c "$$ECO1_DESIGN_SCRIPT" $(ECO1_SRC) $@

eco1-src: $(ECO1_DESIGN)

# ----------------------------------------------------------------------------
# Model tests and test cases of the copy
# ----------------------------------------------------------------------------

eco1-test: $(ECO1_DESIGN)
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py
	cd $(ECO1_SRC) && $(PYTHON) model/make_cases.py --check

# ----------------------------------------------------------------------------
# Stages of the ECO's run
# ----------------------------------------------------------------------------

# A make of the ECO's run itself (RUN=$(ECO1_RUN)) takes the Makefile's own
# stage rules, so the rules that call it are left out there
ifneq ($(RUN),$(ECO1_RUN))

# Synthesis of the patched sources by the frozen synthesis rule
$(ECO1_RUN)/1_synth.v: $(ECO1_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth RUN=$(ECO1_RUN) DESIGN=$(ECO1_DESIGN)

# ============================================================================
# Layout ECO
# ============================================================================

# The patch, its placement and its route, on release 1.2's final database
# and chain map. Its stamp holds the inputs' content, as the stages' do.
ECO1_PATCH_INPUTS := $(RUN)/final.odb $(RUN)/scan_chains.txt $(ECO1_RUN)/1_synth.v \
                     eco/eco1.tcl eco/functional_patch.py flow/lib/cell_access.tcl \
                     flow/$(BLOCK)/route.tcl $(COMMON)

$(ECO1_RUN)/9_detail_route.stamp: $(RUN)/10_final.odb $(ECO1_RUN)/1_synth.v FORCE
	@mkdir -p $(ECO1_RUN)/reports $(ECO1_RUN)/logs
	@{ cat $(ECO1_PATCH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_RUN)/9_detail_route.odb: $(ECO1_RUN)/9_detail_route.stamp
	RUN=$(ECO1_RUN) DESIGN=$(ECO1_DESIGN) RELEASE_DB=$(RUN)/final.odb RELEASE_RUN=$(RUN) PYTHON=$(PYTHON) \
	    $(OPENROAD) eco/eco1.tcl > $(ECO1_RUN)/logs/9_eco1.log 2>&1 \
	    || { tail -30 $(ECO1_RUN)/logs/9_eco1.log; exit 1; }

# The release's own ECO stage, final stage and GDS on the patched database.
# In a make of the ECO's run the Makefile's rule would remake
# 9_detail_route.odb from the release's stages, which make -o keeps from
# running; the stamps there still follow its content.
$(ECO1_RUN)/final.gds: $(ECO1_RUN)/9_detail_route.odb FORCE
	@$(MAKE) --no-print-directory gds RUN=$(ECO1_RUN) DESIGN=$(ECO1_DESIGN) \
	    -o $(ECO1_RUN)/9_detail_route.odb -o $(ECO1_RUN)/9_detail_route.stamp

eco1: $(ECO1_RUN)/final.gds

# ============================================================================
# End of the layout ECO
# ============================================================================

endif

eco1-synth: $(ECO1_RUN)/1_synth.v

# ----------------------------------------------------------------------------
# Project checks on the ECO's layout
# ----------------------------------------------------------------------------

# The checks of make signoff, each in a make of the ECO's run, on the
# patched sources and the ECO's own sign-off configuration
ECO1_CHECKS     := $(PROJECT_CHECKS) $(VIEW_CHECKS)
ECO1_CHECK_VARS := RUN=$(ECO1_RUN) DESIGN=$(ECO1_DESIGN) VIEW_CONFIG=$(ECO1_CONFIG)
ECO1_CHECK_LOOP  = for check in $(ECO1_CHECKS); do \
                       SOURCE_ROOT=$(ECO1_SRC) $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARS) \
                           || failed="$$failed eco1:$$check"; \
                   done

eco1-checks: $(ECO1_DESIGN)
	@failed=""; \
	$(ECO1_CHECK_LOOP); \
	if [ -n "$$failed" ]; then echo "make eco1-checks: failed:$$failed"; exit 1; fi; \
	echo "make eco1-checks: every check passed"

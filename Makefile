# ----------------------------------------------------------------------------
# Makefile
# Build flow for kyoga_dbf
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

DESIGN   := kyoga_dbf
FLOW_DIR ?= build/flow
export FLOW_DIR

YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= python3

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads 8 -exit

# RTL list from design.json, else the rtl folder
RTL_FILES ?= $(shell if [ -f design.json ]; then \
    $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv rtl/models/*.sv 2>/dev/null; fi)

UNITS := dbf_clocks dbf_regs dbf_capture dbf_subfilter dbf_delay_mem \
         dbf_coef_file dbf_mac_lane dbf_derotator dbf_combiner_port dbf_steering

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the content of its inputs changes, not their
# dates: each stamp holds the sha256 of the inputs and tool versions, and is
# rewritten only when that differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS := $(FLOW_DIR)/stamps

# The sections of the settings file that a stage reads
settings = awk '/^\# [A-Z]/ && ruled { keep = index("$(1)", substr($$0, 3)) > 0 } \
                { ruled = /^\# =+$$/ } keep' flow/settings.tcl

.PHONY: FORCE
FORCE:

# ============================================================================
# Kit
# ============================================================================

# Gunzipped run-time copies of the Liberty files that the flow reads
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT     := $(FLOW_DIR)/kit/.copied

$(KIT):
	@mkdir -p $(@D)
	@for corner in SS FF TT; do \
	  for vt in LVT RVT SLVT; do \
	    for group in AO INVBUF OA SIMPLE SEQ; do \
	      source=$$(ls $(LIB_DIR)/asap7sc7p5t_$${group}_$${vt}_$${corner}_nldm_*.lib* | sort | head -1); \
	      target=$(@D)/asap7sc7p5t_$${group}_$${vt}_$${corner}.lib; \
	      case $$source in *.gz) gunzip -c $$source > $$target ;; *) cp $$source $$target ;; esac; \
	    done; \
	  done; \
	done
	@touch $@

# ============================================================================
# Synthesis
# ============================================================================

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(YOSYS) -V; echo $(RTL_FILES); $(call settings,Design and kit|Synthesis))

$(FLOW_DIR)/synth.v: $(STAMPS)/synth $(KIT)
	@mkdir -p $(FLOW_DIR)/logs
	SYNTH_TOP=$(DESIGN) SYNTH_NETLIST=$@ SYNTH_REPORT=$(FLOW_DIR)/reports/synth_stat.txt \
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl

# Each unit alone, for the area table that sizes the floorplan regions
$(FLOW_DIR)/units/%.v: $(STAMPS)/synth $(KIT)
	@mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_NETLIST=$@ SYNTH_REPORT=$(@D)/$*.stat \
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(@D)/$*.log -c flow/synth.tcl

UNIT_PRESENT = $(foreach unit,$(UNITS),$(if $(shell grep -lw "module $(unit)" $(RTL_FILES) 2>/dev/null),$(unit)))

$(FLOW_DIR)/unit_area.txt: $(foreach unit,$(UNIT_PRESENT),$(FLOW_DIR)/units/$(unit).v)
	$(PYTHON) scripts/unit_area.py --units $(UNITS) --folder $(FLOW_DIR)/units > $@
	@cat $@

# ============================================================================
# Floorplan, power grid, placement
# ============================================================================

$(STAMPS)/floorplan: FORCE
	$(call stamp,flow/floorplan.tcl flow/common.tcl,$(OPENROAD) -version; $(call settings,Design and kit|Floorplan))

$(STAMPS)/pdn: FORCE
	$(call stamp,flow/pdn.tcl flow/common.tcl,$(OPENROAD) -version; $(call settings,Design and kit|Floorplan|Power grid))

$(STAMPS)/place: FORCE
	$(call stamp,flow/place.tcl flow/common.tcl constraints/$(DESIGN).func.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement))

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan $(FLOW_DIR)/synth.v
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: $(STAMPS)/pdn $(FLOW_DIR)/floorplan.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/pdn.log flow/pdn.tcl

$(FLOW_DIR)/place.odb: $(STAMPS)/place $(FLOW_DIR)/pdn.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/place.log flow/place.tcl

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth unit-area floorplan pdn place check-floorplan check-floorplan-case clean-flow

synth:     $(FLOW_DIR)/synth.v
unit-area: $(FLOW_DIR)/unit_area.txt
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb

check-floorplan: $(FLOW_DIR)/place.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The floorplan check must fail on a copy with one macro turned round
check-floorplan-case: $(FLOW_DIR)/place.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/rotated_macro.log tests/cases/rotated_macro.tcl
	@if CHECK_ODB=$(FLOW_DIR)/tests/rotated_macro.odb $(OPENROAD_RUN) \
	    -log $(FLOW_DIR)/logs/check_floorplan_case.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a turned macro"; exit 1; \
	else \
	  echo "floorplan check failed on the turned macro, as it must"; \
	fi

clean-flow:
	rm -rf $(FLOW_DIR)

# ============================================================================
# Checks
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CFG   := signoff/$(DESIGN).toml
SIGNOFF_OUT   := build/signoff
CI_GROUPS     ?= lock,design,bench,mutants

.PHONY: model-check bench-signoff early ci signoff

# Bit-exact model and filter design checks
model-check:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) model/check_model.py

# Sign-off's own function checks on the RTL and bench
bench-signoff:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only $(CI_GROUPS) -j 8 --out $(SIGNOFF_OUT)/ci_function

# Constraints and taps on the placed database, both modes
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(FLOW_DIR)/place.odb -j 8 --out $(SIGNOFF_OUT)/ci_early

# Everything a landing runs
ci: model-check bench-signoff place check-floorplan check-floorplan-case early

# ============================================================================
# Pictures
# ============================================================================

.PHONY: image
image: $(FLOW_DIR)/place.odb
	echo "read_db $(FLOW_DIR)/place.odb; write_def $(FLOW_DIR)/place.def" > $(FLOW_DIR)/write_def.tcl
	$(OPENROAD_RUN) $(FLOW_DIR)/write_def.tcl
	klayout -zz -rd def=$(FLOW_DIR)/place.def -rd out=runs/kyoga_dbf_placed.png -r scripts/layout_image.py

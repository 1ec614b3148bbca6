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

UNITS := dbf_clocks dbf_frame dbf_regs dbf_capture dbf_subfilter dbf_delay_mem \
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
	$(call stamp,flow/floorplan.tcl flow/scan.tcl flow/common.tcl $(DROPIN_REFERENCE)/$(DESIGN)_pins.tsv,$(OPENROAD) -version; $(call settings,Design and kit|Floorplan))

$(STAMPS)/pdn: FORCE
	$(call stamp,flow/pdn.tcl flow/common.tcl,$(OPENROAD) -version; $(call settings,Design and kit|Floorplan|Power grid))

$(STAMPS)/place: FORCE
	$(call stamp,flow/place.tcl flow/scan.tcl flow/common.tcl constraints/$(DESIGN).func.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement))

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan $(FLOW_DIR)/synth.v
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: $(STAMPS)/pdn $(FLOW_DIR)/floorplan.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/pdn.log flow/pdn.tcl

$(FLOW_DIR)/place.odb: $(STAMPS)/place $(FLOW_DIR)/pdn.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/place.log flow/place.tcl

# ============================================================================
# Clock tree, routing, finish
# ============================================================================

$(STAMPS)/cts: FORCE
	$(call stamp,flow/cts.tcl flow/clock_plan.tcl flow/hold_fast.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement|Clock tree))

$(STAMPS)/grt: FORCE
	$(call stamp,flow/grt.tcl flow/hold_fast.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement|Clock tree|Routing))

$(STAMPS)/route: FORCE
	$(call stamp,flow/route.tcl flow/common.tcl,$(OPENROAD) -version; $(call settings,Design and kit|Placement|Routing))

$(STAMPS)/eco: FORCE
	$(call stamp,flow/eco_clock.tcl flow/eco_clock_vt.tcl flow/crossing_skew.tcl flow/eco.tcl flow/clock_plan.tcl flow/extract.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement|Routing|ECO))

$(STAMPS)/eco_route: FORCE
	$(call stamp,flow/eco_route.tcl flow/common.tcl,$(OPENROAD) -version; $(call settings,Design and kit|Routing))

$(STAMPS)/eco_setup_vt: FORCE
	$(call stamp,flow/eco_setup_vt.tcl flow/swap_list.tcl flow/extract.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Setup recovery))

$(STAMPS)/eco_macro_gate: FORCE
	$(call stamp,flow/eco_macro_gate.tcl flow/macro_skew.tcl flow/clock_plan.tcl flow/eco_setup_vt.tcl flow/swap_list.tcl flow/extract.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Setup recovery|Macro gates))

$(STAMPS)/finish: FORCE
	$(call stamp,flow/finish.tcl flow/extract.tcl flow/common.tcl constraints/$(DESIGN).func.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement|Finish))

# Each stage repairs at the slow corner, then hold in sessions of its own,
# one mode and corner each: func at FF, then scan at SS and at FF
define hold_sessions
	HOLD_STAGE=$(1) HOLD_MODE=func HOLD_CORNER=ff HOLD_FROM=$(1)_slow HOLD_TO=$(1)_func_fast \
	    $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/$(1)_func_fast.log flow/hold_fast.tcl
	HOLD_STAGE=$(1) HOLD_MODE=scan HOLD_CORNER=ss HOLD_FROM=$(1)_func_fast HOLD_TO=$(1)_scan_slow \
	    $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/$(1)_scan_slow.log flow/hold_fast.tcl
	HOLD_STAGE=$(1) HOLD_MODE=scan HOLD_CORNER=ff HOLD_FROM=$(1)_scan_slow HOLD_TO=$(1) \
	    $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/$(1)_scan_fast.log flow/hold_fast.tcl
endef

$(FLOW_DIR)/cts.odb: $(STAMPS)/cts $(FLOW_DIR)/place.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/cts.log flow/cts.tcl
	$(call hold_sessions,cts)

$(FLOW_DIR)/grt.odb: $(STAMPS)/grt $(FLOW_DIR)/cts.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/grt.log flow/grt.tcl
	$(call hold_sessions,grt)

$(FLOW_DIR)/route.odb: $(STAMPS)/route $(FLOW_DIR)/grt.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/route.log flow/route.tcl

# Clock edges at TT, late clock branches to SLVT at SS, then hold on
# extracted wires for each mode at SS and then at FF, each in a session of
# its own, then one detailed routing of the changed nets
ECO_RUN = $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/$(notdir $(basename $@)).log flow/eco.tcl

$(FLOW_DIR)/eco_clock.odb: $(STAMPS)/eco $(FLOW_DIR)/route.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/eco_clock.log flow/eco_clock.tcl

$(FLOW_DIR)/eco_clock_vt.odb: $(FLOW_DIR)/eco_clock.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/eco_clock_vt.log flow/eco_clock_vt.tcl

$(FLOW_DIR)/eco_func_slow.odb: $(FLOW_DIR)/eco_clock_vt.odb
	ECO_MODE=func ECO_CORNER=ss ECO_FROM=eco_clock_vt ECO_TO=eco_func_slow $(ECO_RUN)

$(FLOW_DIR)/eco_func_fast.odb: $(FLOW_DIR)/eco_func_slow.odb
	ECO_MODE=func ECO_CORNER=ff ECO_FROM=eco_func_slow ECO_TO=eco_func_fast $(ECO_RUN)

$(FLOW_DIR)/eco_scan_slow.odb: $(FLOW_DIR)/eco_func_fast.odb
	ECO_MODE=scan ECO_CORNER=ss ECO_FROM=eco_func_fast ECO_TO=eco_scan_slow $(ECO_RUN)

$(FLOW_DIR)/eco_scan_fast.odb: $(FLOW_DIR)/eco_scan_slow.odb
	ECO_MODE=scan ECO_CORNER=ff ECO_FROM=eco_scan_slow ECO_TO=eco_scan_fast $(ECO_RUN)

$(FLOW_DIR)/eco.odb: $(STAMPS)/eco_route $(FLOW_DIR)/eco_scan_fast.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/eco_route.log flow/eco_route.tcl

# Hold and removal on the rerouted layout, a session per mode and corner
.PHONY: eco-check
eco-check: $(FLOW_DIR)/eco.odb
	for mode in func scan; do for corner in ss ff; do \
	  ECO_CHECK=1 ECO_MODE=$$mode ECO_CORNER=$$corner ECO_FROM=eco \
	  $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/eco_check_$${mode}_$$corner.log flow/eco.tcl; \
	done; done

# Setup-critical data cells to SLVT on the routed layout, which keeps every
# wire: hold-critical cells listed in each mode at FF and SS, the swap
# chosen at SS, applied to the routed database without extraction, then
# hold checked again in each mode at FF and SS
SETUP_VT_RUN = $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/eco_setup_vt_$${step}_$${mode}_$$corner.log flow/eco_setup_vt.tcl

$(FLOW_DIR)/eco_setup_vt.odb: $(STAMPS)/eco_setup_vt $(FLOW_DIR)/eco.odb
	rm -f $@ $(FLOW_DIR)/reports/eco_setup_vt_hold_*.txt
	for step in hold swap apply check; do for mode in func scan; do for corner in ff ss; do \
	  if { [ $$step = swap ] || [ $$step = apply ]; } && { [ $$mode = scan ] || [ $$corner = ff ]; }; then continue; fi; \
	  SETUP_VT_STEP=$$step SETUP_VT_MODE=$$mode SETUP_VT_CORNER=$$corner $(SETUP_VT_RUN) || { rm -f $@; exit 1; }; \
	done; done; done

# The hold check of the setup recovery on a copy whose hold-critical cells
# are SLVT, where it must stop
.PHONY: eco-setup-vt-case
eco-setup-vt-case: $(FLOW_DIR)/eco_setup_vt.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/hold_critical_swap.log tests/cases/hold_critical_swap.tcl
	@if SETUP_VT_STEP=check SETUP_VT_MODE=func SETUP_VT_CORNER=ff SETUP_VT_DB=tests/hold_critical_swap \
	    $(OPENROAD_RUN) flow/eco_setup_vt.tcl > $(FLOW_DIR)/logs/eco_setup_vt_case.log 2>&1; then \
	  echo "the setup recovery's hold check passed a hold-critical swap"; exit 1; \
	elif ! grep -q 'below the floor' $(FLOW_DIR)/logs/eco_setup_vt_case.log; then \
	  echo "the setup recovery's hold check failed, but not on its floor"; exit 1; \
	else \
	  echo "the setup recovery's hold check failed on its floor, as it must"; \
	fi

# Macro clock gates to the threshold flavour that meets the macro skew
# target at SS, chosen on extracted wires and applied to the routed
# database without extraction, then hold checked in each mode at FF and SS
# by the setup recovery's check step
$(FLOW_DIR)/eco_macro_gate.odb: $(STAMPS)/eco_macro_gate $(FLOW_DIR)/eco_setup_vt.odb
	rm -f $@
	for step in pick apply; do \
	  MACRO_GATE_STEP=$$step $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/eco_macro_gate_$$step.log flow/eco_macro_gate.tcl || { rm -f $@; exit 1; }; \
	done
	for mode in func scan; do for corner in ff ss; do \
	  SETUP_VT_STEP=check SETUP_VT_MODE=$$mode SETUP_VT_CORNER=$$corner SETUP_VT_DB=eco_macro_gate \
	  $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/eco_macro_gate_check_$${mode}_$$corner.log flow/eco_setup_vt.tcl || { rm -f $@; exit 1; }; \
	done; done

$(FLOW_DIR)/final.odb: $(STAMPS)/finish $(FLOW_DIR)/eco_macro_gate.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/finish.log flow/finish.tcl

# GDS from the final DEF and the kit's cell layouts. The fakeram macros have
# no layout in the kit, so their cells stay empty.
PLATFORM   := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS   := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(STAMPS)/finish
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $@ --reference-dir $(FLOW_DIR) --lef-files $(CELL_LEFS)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_DIR)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth unit-area floorplan pdn place cts grt route eco final gds check-floorplan check-floorplan-case check-outline-case check-scan-case clean-flow

synth:     $(FLOW_DIR)/synth.v
unit-area: $(FLOW_DIR)/unit_area.txt
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb
cts:       $(FLOW_DIR)/cts.odb
grt:       $(FLOW_DIR)/grt.odb
route:     $(FLOW_DIR)/route.odb
eco:       $(FLOW_DIR)/eco.odb
final:     $(FLOW_DIR)/final.odb
gds:       $(FLOW_DIR)/final.gds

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

# The floorplan check must fail on the outline against another frozen size
check-outline-case: $(FLOW_DIR)/place.odb
	@if CHECK_CORE_SIZE="298.08 75.06" $(OPENROAD_RUN) \
	    -log $(FLOW_DIR)/logs/check_outline_case.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a core of another size"; exit 1; \
	elif ! grep -q '^FAIL   outline ' $(FLOW_DIR)/logs/check_outline_case.log; then \
	  echo "floorplan check failed, but not on the outline"; exit 1; \
	else \
	  echo "floorplan check failed on the outline, as it must"; \
	fi

# The floorplan check must fail on a copy with one scan chain link cut
check-scan-case: $(FLOW_DIR)/place.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/broken_chain.log tests/cases/broken_chain.tcl
	@if CHECK_ODB=$(FLOW_DIR)/tests/broken_chain.odb $(OPENROAD_RUN) \
	    -log $(FLOW_DIR)/logs/check_scan_case.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a cut scan chain"; exit 1; \
	elif ! grep -q '^FAIL   scan chain 3 ' $(FLOW_DIR)/logs/check_scan_case.log; then \
	  echo "floorplan check failed, but not on the cut chain"; exit 1; \
	else \
	  echo "floorplan check failed on the cut scan chain, as it must"; \
	fi

clean-flow:
	rm -rf $(FLOW_DIR)

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_DIR   := $(FLOW_DIR)/views
VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).lef \
               $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).spef $(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_CHECK  = $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) --design $(DESIGN)

.PHONY: views views-case

$(STAMPS)/views: FORCE
	$(call stamp,flow/views.tcl flow/views_arcs.tcl flow/extract.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement|ECO))

# GDS copy, abstract, netlists, constraints and pin table
$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views $(FLOW_DIR)/final.gds
	VIEWS_STEP=layout $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/views_layout.log flow/views.tcl

# Parasitics and timing model, one corner a session
$(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/views $(FLOW_DIR)/final.gds
	VIEWS_STEP=$* $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/views_$*.log flow/views.tcl

views: $(FLOW_DIR)/final.gds $(VIEWS_FILES)
	$(VIEWS_CHECK) | tee $(FLOW_DIR)/logs/check_views.log

# The view check must fail on an abstract with one pin renamed, on its ports
# and pin places alone
views-case: $(VIEWS_FILES)
	@mkdir -p $(FLOW_DIR)/tests
	$(PYTHON) tests/cases/renamed_lef_pin.py $(VIEWS_DIR)/$(DESIGN).lef $(FLOW_DIR)/tests/renamed_pin.lef smp_frame smp_strobe
	@if $(VIEWS_CHECK) --lef $(FLOW_DIR)/tests/renamed_pin.lef > $(FLOW_DIR)/logs/check_views_case.log; then \
	  echo "view check passed a renamed pin"; exit 1; \
	elif [ $$(grep -c '^FAIL ' $(FLOW_DIR)/logs/check_views_case.log) -ne 2 ] || \
	     ! grep -q '^FAIL   ports abstract .*smp_strobe' $(FLOW_DIR)/logs/check_views_case.log || \
	     ! grep -q '^FAIL   pin places .*smp_frame' $(FLOW_DIR)/logs/check_views_case.log; then \
	  cat $(FLOW_DIR)/logs/check_views_case.log; echo "view check failed for another reason"; exit 1; \
	else \
	  echo "view check failed on the renamed pin, as it must"; \
	fi

DROPIN_REFERENCE := tests/cases/release_2.0_views
DROPIN_CHECK      = $(PYTHON) scripts/check_dropin.py --reference $(DROPIN_REFERENCE) --design $(DESIGN)

.PHONY: views-dropin views-dropin-case views-dropin-sdc-case

# Pins, pin order, outline, abstract outside its obstructions and constraints
# as release 2.0's, and the grade-1250 constraints scaled from grade 1125's
views-dropin: views
	$(DROPIN_CHECK) --views $(VIEWS_DIR) | tee $(FLOW_DIR)/logs/check_dropin.log

# The drop-in check must fail on the reference abstract with one pin moved by
# a track, on that pin's shape alone
views-dropin-case:
	@mkdir -p $(FLOW_DIR)/tests $(FLOW_DIR)/logs
	$(PYTHON) tests/cases/moved_lef_pin.py $(DROPIN_REFERENCE)/$(DESIGN)_abstract.lef $(FLOW_DIR)/tests/moved_pin.lef smp_frame
	@if $(DROPIN_CHECK) --lef $(FLOW_DIR)/tests/moved_pin.lef --pins $(DROPIN_REFERENCE)/$(DESIGN)_pins.tsv \
	    --sdc $(DROPIN_REFERENCE) --grades > $(FLOW_DIR)/logs/check_dropin_case.log; then \
	  echo "drop-in check passed a moved pin"; exit 1; \
	elif [ $$(grep -c '^FAIL ' $(FLOW_DIR)/logs/check_dropin_case.log) -ne 1 ] || \
	     ! grep -q '^FAIL   signal pin shapes .* first smp_frame:' $(FLOW_DIR)/logs/check_dropin_case.log; then \
	  cat $(FLOW_DIR)/logs/check_dropin_case.log; echo "drop-in check failed for another reason"; exit 1; \
	else \
	  echo "drop-in check failed on the moved pin, as it must"; \
	fi

# The drop-in check must fail on a grade-1250 copy of the reference's func
# constraints in which only the clock was changed, on that copy alone
DROPIN_SDC_CASE = $(FLOW_DIR)/tests/dropin_sdc

views-dropin-sdc-case:
	@mkdir -p $(DROPIN_SDC_CASE) $(FLOW_DIR)/logs
	cp $(DROPIN_REFERENCE)/$(DESIGN).func.sdc $(DROPIN_REFERENCE)/$(DESIGN).scan.sdc $(DROPIN_SDC_CASE)/
	$(PYTHON) tests/cases/clock_only_grade.py $(DROPIN_REFERENCE)/$(DESIGN).func.sdc $(DROPIN_SDC_CASE)/$(DESIGN).func_1250.sdc
	@if $(DROPIN_CHECK) --lef $(DROPIN_REFERENCE)/$(DESIGN)_abstract.lef --pins $(DROPIN_REFERENCE)/$(DESIGN)_pins.tsv \
	    --sdc $(DROPIN_SDC_CASE) > $(FLOW_DIR)/logs/check_dropin_sdc_case.log; then \
	  echo "drop-in check passed constraints with only the clock changed"; exit 1; \
	elif [ $$(grep -c '^FAIL ' $(FLOW_DIR)/logs/check_dropin_sdc_case.log) -ne 1 ] || \
	     ! grep -q '^FAIL   sdc func_1250 .* keeps 888.9 of the base grade' $(FLOW_DIR)/logs/check_dropin_sdc_case.log; then \
	  cat $(FLOW_DIR)/logs/check_dropin_sdc_case.log; echo "drop-in check failed for another reason"; exit 1; \
	else \
	  echo "drop-in check failed on the grade-1250 constraints alone, as it must"; \
	fi

# ============================================================================
# Checks
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CFG   := signoff/$(DESIGN).toml
SIGNOFF_1250  := signoff/$(DESIGN)_1250.toml
SIGNOFF_OUT   := build/signoff
CI_GROUPS     ?= lock,design,bench,mutants,coverage
CI_GROUPS_1250 ?= lock,design,bench

.PHONY: model-check bench-signoff bench-signoff-1250 coherence edges compare compare-short compare-case compare-bus-case \
        bench-fault-cases bench-fault-capture_clear bench-fault-steer_request early early-1250 ci

# Bit-exact model and filter design checks
model-check:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) model/check_model.py

# Sign-off's own function checks on the RTL and bench
bench-signoff:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only $(CI_GROUPS) -j 8 --out $(SIGNOFF_OUT)/ci_function

# Mutants and coverage run the same RTL at either period, so grade 1250
# repeats only the checks that read its own limits and design file
bench-signoff-1250:
	$(SIGNOFF) run $(SIGNOFF_1250) --only $(CI_GROUPS_1250) -j 8 --out $(SIGNOFF_OUT)/ci_function_1250

# Two slices kept in step through resets, strobes and register traffic
coherence:
	BUILD=$(abspath build/coherence) bash tb/run_coherence.sh

# Soft reset starts and load-edge writes, seen at the internal strobes
edges:
	BUILD=$(abspath build/edges) scripts/edges_sim.sh .

# Release 1.1 and the current RTL side by side from one set of inputs,
# every output bit compared in every cycle as far as the interface states it
compare:
	BUILD=$(abspath build/compare) scripts/compare_sim.sh rtl

compare-short:
	BUILD=$(abspath build/compare) COMPARE_SHORT=1 scripts/compare_sim.sh rtl

# The comparison must fail in core_reset_steer alone, on valid sums, once
# the NCO words load during a clk_core soft reset
compare-case:
	@mkdir -p build/compare_case
	$(PYTHON) tests/cases/changed_rtl.py rtl build/compare_case/rtl
	@if BUILD=$(abspath build/compare_case) COMPARE_SHORT=1 scripts/compare_sim.sh build/compare_case/rtl \
	    > build/compare_case/compare.log 2>&1; then \
	  cat build/compare_case/compare.log; echo "comparison passed a changed copy"; exit 1; \
	elif ! grep -qE '^core_reset_steer +seed [0-9]+ +[0-9.]+ s  FAIL COMPARE MISMATCH core_reset_steer: .* cmb_[iq] ' \
	         build/compare_case/compare.log || \
	     [ $$(grep -cE ' s  PASS ' build/compare_case/compare.log) -ne 8 ]; then \
	  cat build/compare_case/compare.log; echo "comparison failed for another reason"; exit 1; \
	else \
	  echo "comparison failed on the changed copy in core_reset_steer alone, as it must"; \
	fi

# The comparison must fail in every scenario on the core bus check once
# cbus_req rises at the edge that loads its fields
compare-bus-case:
	@mkdir -p build/compare_bus_case
	$(PYTHON) tests/cases/same_edge_request.py rtl build/compare_bus_case/rtl
	@if BUILD=$(abspath build/compare_bus_case) COMPARE_SHORT=1 scripts/compare_sim.sh build/compare_bus_case/rtl \
	    > build/compare_bus_case/compare.log 2>&1; then \
	  cat build/compare_bus_case/compare.log; echo "comparison passed a request raised with its fields"; exit 1; \
	elif [ $$(grep -cE ' s  FAIL COMPARE FAIL [a-z0-9_]+: current cbus_req rose to 0x[0-9a-f]{2} at the edge that loaded ' \
	         build/compare_bus_case/compare.log) -ne 9 ]; then \
	  cat build/compare_bus_case/compare.log; echo "comparison failed for another reason"; exit 1; \
	else \
	  echo "comparison failed on the core bus check in every scenario, as it must"; \
	fi

# The bench must fail on each one-line fault of tests/cases/bench_fault.py,
# in the run written for it and at each of its checks that the fault
# reaches on its own (BENCH_FAULT_SHOWN_*), never at the run's own checks of
# its set-up; the two copies build side by side, each on its own four
# compile jobs rather than in this make's job slots
BENCH_FAULT_DIR := build/bench_fault
BENCH_FAULT_CAPTURE := '^BENCH FAIL capture_flags cycle [0-9]+ .*: capture_flags: (missing strobe|antenna mismatch) after (a clearing write|a write of ones to NCO_CAPTURED0): flags 000, expected [01]{3}$$'
BENCH_FAULT_SOFT := '^BENCH FAIL steer_reset cycle [0-9]+ .*: steer_reset: clk_div4 soft reset in an update, (PAIR_WEIGHT|PAIR_DELAY)\([0-9]+\): register '
BENCH_FAULT_HARD := '^BENCH FAIL steer_reset cycle [0-9]+ .*: steer_reset: rst_n in an update, (PAIR_WEIGHT\([0-9]+\)|PAIR_DELAY\([0-9]+\)|NCO_FREQ[0-3]|NCO_FREQ[0-3] reset value): register '

BENCH_FAULT_RUN_capture_clear   := capture_flags
BENCH_FAULT_SHOWN_capture_clear  = [ $$(grep -cE $(BENCH_FAULT_CAPTURE) $$log) -eq 4 ]
BENCH_FAULT_RUN_steer_request   := steer_reset
BENCH_FAULT_SHOWN_steer_request  = grep -qE $(BENCH_FAULT_SOFT) $$log && grep -qE $(BENCH_FAULT_HARD) $$log

bench-fault-cases:
	$(MAKE) -j2 bench-fault-capture_clear bench-fault-steer_request

bench-fault-capture_clear bench-fault-steer_request: bench-fault-%:
	@mkdir -p $(BENCH_FAULT_DIR)/$*
	$(PYTHON) tests/cases/bench_fault.py $* rtl $(BENCH_FAULT_DIR)/$*/rtl
	@run=$(BENCH_FAULT_RUN_$*); log=$(BENCH_FAULT_DIR)/$*/$$run.log; \
	if MAKEFLAGS= BUILD=$(BENCH_FAULT_DIR)/$* RTL_DIR=$(BENCH_FAULT_DIR)/$*/rtl tb/run_bench.sh $$run; then \
	  echo "bench run $$run passed with the fault $*"; exit 1; \
	elif ! { $(BENCH_FAULT_SHOWN_$*); } || grep -q "$$run: bench:" $$log; then \
	  grep '^BENCH' $$log; echo "bench run $$run failed for another reason than the fault $*"; exit 1; \
	else \
	  echo "bench run $$run failed on the fault $* at every check that it reaches, as it must"; \
	fi

# Delay-memory clock gates
GATES_BENCH := bench/kyoga_dbf_gates_tb.sv
GATES_DIR    = $(FLOW_DIR)/gates
GATES_CASE   = $(FLOW_DIR)/tests/held_read_gate

define gates_build
	@mkdir -p $(2)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module kyoga_dbf_gates_tb -Itb --Mdir $(2)/obj -o kyoga_dbf_gates_tb \
	    $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(1)/models/*.sv tb/kit_cells.sv \
	    tb/dbf_ref_pkg.sv $(GATES_BENCH) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

gates_passed = ! grep -q 'BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]

.PHONY: gates gates-case

# Clock pulses at every delay-memory macro pin against the frame schedule
gates:
	$(call gates_build,rtl,$(GATES_DIR))
	@$(GATES_DIR)/obj/kyoga_dbf_gates_tb +verilator+quiet > $(GATES_DIR)/run.log 2>&1 || true
	@grep -E '^u_ram_|BENCH' $(GATES_DIR)/run.log
	@if $(call gates_passed,$(GATES_DIR)/run.log); then \
	  echo "gates bench passed"; \
	else \
	  cat $(GATES_DIR)/run.log; echo "gates bench failed"; exit 1; \
	fi

# The gates bench must fail on the read clock of u_ram_q0 alone once that
# memory's read gate is held open
gates-case:
	$(PYTHON) tests/cases/held_memory_gate.py rtl $(GATES_CASE)/rtl --memory u_ram_q0 --port read
	$(call gates_build,$(GATES_CASE)/rtl,$(GATES_CASE))
	@$(GATES_CASE)/obj/kyoga_dbf_gates_tb +verilator+quiet > $(GATES_CASE)/run.log 2>&1 || true
	@if $(call gates_passed,$(GATES_CASE)/run.log); then \
	  echo "gates bench passed a held read gate"; exit 1; \
	elif [ $$(grep -c '^BENCH FAIL gates cycle ' $(GATES_CASE)/run.log) -ne 1 ] || \
	     ! grep -qE '^BENCH FAIL gates cycle [0-9]+ .*: u_ram_q0 read clock: 256 pulses over 16 frames, expected 64; ' \
	         $(GATES_CASE)/run.log; then \
	  cat $(GATES_CASE)/run.log; echo "gates bench failed for another reason"; exit 1; \
	else \
	  echo "gates bench failed on the read clock of u_ram_q0 alone, as it must"; \
	fi

# Constraints and taps on the placed database, both modes
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(FLOW_DIR)/place.odb -j 8 --out $(SIGNOFF_OUT)/ci_early

early-1250: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_1250) --early $(FLOW_DIR)/place.odb -j 8 --out $(SIGNOFF_OUT)/ci_early_1250

# Everything a landing runs
ci: model-check bench-signoff bench-signoff-1250 coherence edges gates gates-case compare-short compare-case \
    compare-bus-case bench-fault-cases views-dropin-case views-dropin-sdc-case place check-floorplan \
    check-floorplan-case check-outline-case check-scan-case early early-1250

# Power by group and unit and cell area by class of the final layout at TT,
# on sign-off's parasitics and workload activity, then the area at synthesis
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(DESIGN)

.PHONY: power-report power-report-case
power-report: $(FLOW_DIR)/final.odb
	POWER_ODB=$(FLOW_DIR)/final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
	POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	POWER_MACRO_LIBS="$(wildcard $(POWER_SIGNOFF)/power/macro*.lib)" \
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/power_report.log scripts/power_report.tcl
	POWER_NETLIST=$(FLOW_DIR)/synth.v POWER_CONE='u_derotator.s2_*' \
	POWER_REPORT=$(FLOW_DIR)/reports/area_synth.txt \
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/area_synth.log scripts/power_report.tcl

# The power report must fail on activity for only part of the pins
power-report-case: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/tests
	{ grep '^set "::so::activity' $(POWER_SIGNOFF)/activity/activity.tcl | head -100000; \
	  grep -v '^set "::so::activity' $(POWER_SIGNOFF)/activity/activity.tcl; } > $(FLOW_DIR)/tests/partial_activity.tcl
	@if POWER_ODB=$(FLOW_DIR)/final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
	    POWER_ACTIVITY=$(FLOW_DIR)/tests/partial_activity.tcl \
	    POWER_MACRO_LIBS="$(wildcard $(POWER_SIGNOFF)/power/macro*.lib)" \
	    POWER_REPORT=$(FLOW_DIR)/tests/power_report_case.txt \
	    $(OPENROAD_RUN) scripts/power_report.tcl > $(FLOW_DIR)/logs/power_report_case.log 2>&1; then \
	  echo "power report passed a partly annotated design"; exit 1; \
	elif ! grep -q 'carry no workload activity' $(FLOW_DIR)/logs/power_report_case.log; then \
	  echo "power report failed, but not on the activity"; exit 1; \
	else \
	  echo "power report failed on the partly annotated design, as it must"; \
	fi

# Load and change rates of the clk_core register banks in the workload run
.PHONY: load-rates
load-rates: $(FLOW_DIR)/synth.v
	BUILD=$(abspath build/load_rates) NETLIST=$(FLOW_DIR)/synth.v TABLE=$(FLOW_DIR)/reports/bank_table.rst \
	    scripts/load_rates.sh

# ============================================================================
# Sign-off
# ============================================================================

OWN_CHECKS := clock-report design-stats scan-shift fourstate ir-estimate divsync-sim edges coherence compare \
              gates views-dropin
.PHONY: signoff signoff-run signoff-run-1250 scan-shift-case design-stats-case ir-estimate-case divsync-sim-case $(OWN_CHECKS)

# Insertion delay and crossing skew, one corner loaded at a time, on the
# extracted final layout
clock-report: $(FLOW_DIR)/final.odb
	failed=0; \
	for corner in ss ff; do \
	  CLOCK_ODB=$(FLOW_DIR)/final.odb CLOCK_CORNER=$$corner CLOCK_EXTRACT=1 \
	  $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/clock_report_$$corner.log scripts/clock_report.tcl || failed=1; \
	done; \
	exit $$failed

# SLVT share and utilization of the final layout
design-stats: $(FLOW_DIR)/final.odb
	STATS_ODB=$(FLOW_DIR)/final.odb $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/design_stats.log scripts/design_stats.tcl

# The statistics must fail on a copy with half the simple cells in SLVT
design-stats-case: $(FLOW_DIR)/final.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/slvt_swap.log tests/cases/slvt_swap.tcl
	@if STATS_ODB=$(FLOW_DIR)/tests/slvt_swap.odb STATS_REPORT=$(FLOW_DIR)/tests/design_stats_case.txt \
	    $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/design_stats_case.log scripts/design_stats.tcl; then \
	  echo "design statistics passed an SLVT-heavy copy"; exit 1; \
	elif ! grep -q 'SLVT share .*FAIL' $(FLOW_DIR)/logs/design_stats_case.log; then \
	  echo "design statistics failed, but not on the SLVT share"; exit 1; \
	else \
	  echo "design statistics failed on the SLVT share, as it must"; \
	fi

# Shift through every scan chain of the final netlist
scan-shift: $(FLOW_DIR)/final.odb
	JOBS=4 scripts/scan_shift_sim.sh $(FLOW_DIR)/final.v

# The shift simulation must fail on chain 5 alone once one of its links is tied low
scan-shift-case: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/tests
	$(PYTHON) tests/cases/cut_scan_link.py --chain 5 $(FLOW_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.tsv $(FLOW_DIR)/tests/cut_scan_link.v
	@if SCAN_SIM_DIR=$(FLOW_DIR)/tests/scan_sim JOBS=4 scripts/scan_shift_sim.sh \
	    $(FLOW_DIR)/tests/cut_scan_link.v > $(FLOW_DIR)/logs/scan_sim_case.log; then \
	  echo "scan shift simulation passed a cut chain"; exit 1; \
	elif [ $$(grep -cE '^chain [0-9]+ .* PASS$$' $(FLOW_DIR)/logs/scan_sim_case.log) -ne 7 ] || \
	     ! grep -qE '^chain 5 .* FAIL$$' $(FLOW_DIR)/logs/scan_sim_case.log; then \
	  cat $(FLOW_DIR)/logs/scan_sim_case.log; echo "scan shift simulation failed for another reason"; exit 1; \
	else \
	  echo "scan shift simulation failed on chain 5 only, as it must"; \
	fi

# Static drop per rail at the specified macro power, on sign-off's instance power
ir-estimate: $(FLOW_DIR)/final.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/ir_estimate.log scripts/ir_estimate.tcl

# The drop estimate must fail with the register files at ten times their power
ir-estimate-case: $(FLOW_DIR)/final.odb
	@if IR_CASE=tests/cases/hot_delay_memory.tcl IR_DIR=$(FLOW_DIR)/tests/ir \
	    $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/ir_estimate_case.log scripts/ir_estimate.tcl; then \
	  echo "drop estimate passed hot register files"; exit 1; \
	elif ! grep -q '^VDD  FAIL' $(FLOW_DIR)/logs/ir_estimate_case.log; then \
	  echo "drop estimate failed, but not on the drop"; exit 1; \
	else \
	  echo "drop estimate failed on hot register files, as it must"; \
	fi

# Divided clocks against clk_core, phase outputs and latency across divider
# syncs in zero-delay netlist and RTL runs, beside STA crossing arrivals
divsync-sim: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/divsync_sim.py

# The divider-sync simulation must fail on cmb_phase, and pass smp_phase,
# once the cmb_phase flop's data is inverted
divsync-sim-case: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/tests $(FLOW_DIR)/logs
	$(PYTHON) tests/cases/inverted_cmb_phase.py $(FLOW_DIR)/final.v $(FLOW_DIR)/tests/inverted_cmb_phase.v
	@if $(PYTHON) scripts/divsync_sim.py --netlist $(FLOW_DIR)/tests/inverted_cmb_phase.v --skip rtl,sta \
	    --work $(FLOW_DIR)/tests/divsync_sim > $(FLOW_DIR)/logs/divsync_sim_case.log; then \
	  echo "divider-sync simulation passed an inverted cmb_phase"; exit 1; \
	elif ! grep -qE '^netlist +cmb_phase .* FAIL$$' $(FLOW_DIR)/logs/divsync_sim_case.log || \
	     ! grep -qE '^netlist +smp_phase .* pass$$' $(FLOW_DIR)/logs/divsync_sim_case.log; then \
	  cat $(FLOW_DIR)/logs/divsync_sim_case.log; echo "divider-sync simulation failed for another reason"; exit 1; \
	else \
	  echo "divider-sync simulation failed on cmb_phase, as it must"; \
	fi

# No control output unknown after reset, in a four-state simulator
fourstate:
	bash scripts/fourstate_sim.sh

# The whole sign-off run on the final layout, then the project's own checks.
# Every check runs; the target fails if any of them failed.
signoff-run: $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CFG) -j 8 --out $(SIGNOFF_OUT)/$(DESIGN)

signoff-run-1250: $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_1250) -j 8 --out $(SIGNOFF_OUT)/$(DESIGN)_1250

signoff: $(FLOW_DIR)/final.gds
	@failed=""; \
	for target in signoff-run signoff-run-1250 $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off run and every own check passed"

# ============================================================================
# Pictures
# ============================================================================

.PHONY: image image-routed
image: $(FLOW_DIR)/place.odb
	echo "read_db $(FLOW_DIR)/place.odb; write_def $(FLOW_DIR)/place.def" > $(FLOW_DIR)/write_def.tcl
	$(OPENROAD_RUN) $(FLOW_DIR)/write_def.tcl
	klayout -zz -rd def=$(FLOW_DIR)/place.def -rd out=runs/kyoga_dbf_placed.png -r scripts/layout_image.py

image-routed: $(FLOW_DIR)/final.odb
	klayout -zz -rd def=$(FLOW_DIR)/final.def -rd out=runs/kyoga_dbf_routed.png -r scripts/layout_image.py

# ============================================================================
# Earlier releases
# ============================================================================

# Each release is rebuilt from its own commit, exported into the build
# folder, by its own make signoff. Release 1.0 builds its layout and signs
# it off; release 1.1 builds release 1.0 and then its ECO on that layout;
# release 2.0 builds its own layout, ECO stages included.
RELEASE_1.0 := 66983e1
RELEASE_1.1 := 49a6630
RELEASE_2.0 := a596531
RELEASE_DIR := build/releases

.PHONY: release-1.0 release-1.1 release-2.0
release-1.0 release-1.1 release-2.0: release-%:
	rm -rf $(RELEASE_DIR)/$*
	mkdir -p $(RELEASE_DIR)/$*
	git archive $(RELEASE_$*) | tar -x -C $(RELEASE_DIR)/$*
	$(MAKE) -C $(RELEASE_DIR)/$* signoff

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
	$(call stamp,flow/floorplan.tcl flow/scan.tcl flow/common.tcl,$(OPENROAD) -version; $(call settings,Design and kit|Floorplan))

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
	$(call stamp,flow/eco_clock.tcl flow/eco_clock_vt.tcl flow/eco.tcl flow/clock_plan.tcl flow/extract.tcl flow/common.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(call settings,Design and kit|Placement|Routing|ECO))

$(STAMPS)/eco_route: FORCE
	$(call stamp,flow/eco_route.tcl flow/common.tcl,$(OPENROAD) -version; $(call settings,Design and kit|Routing))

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

$(FLOW_DIR)/final.odb: $(STAMPS)/finish $(FLOW_DIR)/eco.odb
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

# ============================================================================
# Checks
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CFG   := signoff/$(DESIGN).toml
SIGNOFF_OUT   := build/signoff
CI_GROUPS     ?= lock,design,bench,mutants,coverage

.PHONY: model-check bench-signoff coherence early ci

# Bit-exact model and filter design checks
model-check:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) model/check_model.py

# Sign-off's own function checks on the RTL and bench of release 1.1, the
# patched copy of the frozen ones
bench-signoff: eco1-src
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only $(CI_GROUPS) -j 8 --out $(SIGNOFF_OUT)/ci_function

# Two slices kept in step through resets, strobes and register traffic
coherence:
	bash tb/run_coherence.sh

# Constraints and taps on the placed database, both modes
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(FLOW_DIR)/place.odb -j 8 --out $(SIGNOFF_OUT)/ci_early

# Everything a landing runs
ci: model-check bench-signoff eco1-coherence eco1-edges eco1-tests-release10 place check-floorplan \
    check-floorplan-case check-outline-case check-scan-case early

# ============================================================================
# Sign-off
# ============================================================================

OWN_CHECKS := clock-report design-stats scan-shift fourstate ir-estimate divsync-sim
.PHONY: signoff-release10 signoff-run scan-shift-case design-stats-case ir-estimate-case divsync-sim-case $(OWN_CHECKS)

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

signoff-release10: $(FLOW_DIR)/final.gds
	@failed=""; \
	for target in signoff-run $(OWN_CHECKS); do \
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
# Release 1.1: functional ECO on the release 1.0 database
# ============================================================================

# The frozen RTL, bench and flow stay as they are. The ECO's RTL and test
# changes are patches that are applied to a copy, and its stages start from
# the release 1.0 final database that the rules above build.
ECO_DIR      := build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_TESTS    := eco/tests.patch
ECO_RTL      := eco/rtl.patch
ECO_START    := $(FLOW_DIR)/final.odb
ECO_SOURCES  := rtl tb model scripts flow constraints design.json
ECO_SETTINGS  = $(call settings,Design and kit|Placement|Routing|ECO|Finish)
ECO_COPY      = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_SOURCES) $(1)/ && \
                for patch in $(2); do patch -p1 -s -d $(1) --no-backup-if-mismatch < $$patch; done

.PHONY: eco1-src eco1-synth eco1-edit eco1-route eco1-final eco1-gds

$(ECO_STAMPS)/src: FORCE
	$(call stamp,$(shell find $(ECO_SOURCES) -type f | sort) $(ECO_TESTS) $(ECO_RTL),echo)

# Patched copy, and the release 1.0 RTL with the new tests alone
$(ECO_SRC)/.patched: $(ECO_STAMPS)/src
	$(call ECO_COPY,$(ECO_SRC),$(ECO_TESTS) $(ECO_RTL))
	$(call ECO_COPY,$(ECO_DIR)/release10,$(ECO_TESTS))
	touch $@

# Synthesis of the patched RTL, the equivalence reference of the ECO netlist
$(ECO_STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(ECO_RTL),$(YOSYS) -V; echo $(RTL_FILES); $(call settings,Design and kit|Synthesis))

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth $(ECO_SRC)/.patched $(KIT)
	@mkdir -p $(ECO_DIR)/logs
	ln -sfn $(abspath $(FLOW_DIR)/kit) $(ECO_DIR)/kit
	FLOW_DIR=$(ECO_DIR) SYNTH_TOP=$(DESIGN) SYNTH_NETLIST=$@ SYNTH_REPORT=$(ECO_DIR)/reports/synth_stat.txt \
	RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" $(YOSYS) -q -l $(ECO_DIR)/logs/synth.log -c flow/synth.tcl

# Netlist edit and placement of the new cells on the release 1.0 database
$(ECO_STAMPS)/edit: FORCE
	$(call stamp,eco/eco1_edit.tcl flow/common.tcl,$(OPENROAD) -version; $(ECO_SETTINGS))

$(ECO_DIR)/eco1_edit.odb: $(ECO_STAMPS)/edit $(ECO_START)
	@mkdir -p $(ECO_DIR)/logs
	ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(OPENROAD_RUN) -log $(ECO_DIR)/logs/eco1_edit.log eco/eco1_edit.tcl

# Setup and hold of both modes at SS and FF, a session each: on the edited
# database with the changed nets on placement estimates, and again once
# they are routed
$(ECO_STAMPS)/timing: FORCE
	$(call stamp,eco/eco1_timing.tcl flow/common.tcl flow/extract.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).scan.sdc,$(OPENROAD) -version; $(ECO_SETTINGS))

# The four sessions run side by side on two threads each.
define eco_timing
	pids=""; \
	for mode in func scan; do for corner in ss ff; do \
	  ECO_DIR=$(ECO_DIR) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_FROM=$(1) ECO_THREADS=2 \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit -log $(ECO_DIR)/logs/$(1)_$${mode}_$$corner.log \
	      eco/eco1_timing.tcl > /dev/null & pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(ECO_DIR)/reports/$(1)_*_{ss,ff}.txt; \
	exit $$failed
	touch $@
endef

$(ECO_DIR)/eco1_edit.timed: $(ECO_STAMPS)/timing $(ECO_DIR)/eco1_edit.odb
	$(call eco_timing,eco1_edit)

# The changed and new nets and the kept nets of eco/eco1_neighbours.txt,
# every other wire held, clear of the boxes of eco/eco1_keepouts.txt
$(ECO_STAMPS)/route: FORCE
	$(call stamp,scripts/eco_route_kept.tcl scripts/wire_records.tcl eco/eco1_neighbours.txt eco/eco1_keepouts.txt flow/common.tcl,$(OPENROAD) -version; $(ECO_SETTINGS))

$(ECO_DIR)/eco1_route.odb: $(ECO_STAMPS)/route $(ECO_DIR)/eco1_edit.timed
	cat $(ECO_DIR)/changed_nets.txt eco/eco1_neighbours.txt > $(ECO_DIR)/routed_nets.txt
	ECO_ROUTE_ODB=$(ECO_DIR)/eco1_edit.odb ECO_ROUTE_NETS=$(ECO_DIR)/routed_nets.txt \
	ECO_ROUTE_OUT=$@ ECO_ROUTE_DIR=$(ECO_DIR)/route ECO_ROUTE_THREADS=8 ECO_ROUTE_KEEPOUTS=eco/eco1_keepouts.txt \
	    $(OPENROAD_RUN) -log $(ECO_DIR)/logs/eco1_route.log scripts/eco_route_kept.tcl

# Design rules round the routed nets, with every net an ordinary wire
$(ECO_DIR)/eco1_route.checked: $(ECO_DIR)/eco1_route.odb eco/eco1_route_check.tcl
	ECO_DIR=$(ECO_DIR) ECO_CHECK_NETS=$(ECO_DIR)/routed_nets.txt \
	    $(OPENROAD_RUN) -log $(ECO_DIR)/logs/eco1_route_check.log eco/eco1_route_check.tcl
	touch $@

$(ECO_DIR)/eco1_route.timed: $(ECO_STAMPS)/timing $(ECO_DIR)/eco1_route.checked
	$(call eco_timing,eco1_route)

# Fill beside the new cells, then the hand-off netlists and GDS
$(ECO_STAMPS)/finish: FORCE
	$(call stamp,eco/eco1_finish.tcl flow/common.tcl flow/extract.tcl constraints/$(DESIGN).func.sdc,$(OPENROAD) -version; $(ECO_SETTINGS))

$(ECO_DIR)/final.odb: $(ECO_STAMPS)/finish $(ECO_DIR)/eco1_route.timed
	ECO_DIR=$(ECO_DIR) $(OPENROAD_RUN) -log $(ECO_DIR)/logs/finish.log eco/eco1_finish.tcl

$(ECO_DIR)/klayout.lyt: $(ECO_STAMPS)/finish
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $@ --reference-dir $(ECO_DIR) --lef-files $(CELL_LEFS)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

eco1-src:   $(ECO_SRC)/.patched
eco1-synth: $(ECO_DIR)/synth.v
eco1-edit:  $(ECO_DIR)/eco1_edit.timed
eco1-route: $(ECO_DIR)/eco1_route.timed
eco1-final: $(ECO_DIR)/final.odb
eco1-gds:   $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v

# ----------------------------------------------------------------------------
# Tests of the ECO
# ----------------------------------------------------------------------------

ECO_CFG := signoff/$(DESIGN)_eco1.toml
ECO_ABS := $(abspath $(ECO_DIR))

.PHONY: eco1-bench eco1-coherence eco1-edges eco1-tests-release10 eco1-wire-diff

# The patched bench, the two-slice bench and the own testbench of the reset
# start and the load-edge writes, on the patched RTL
eco1-bench: $(ECO_SRC)/.patched
	BUILD=$(ECO_ABS)/tb $(ECO_SRC)/tb/run_bench.sh

eco1-coherence: $(ECO_SRC)/.patched
	BUILD=$(ECO_ABS)/coherence $(ECO_SRC)/tb/run_coherence.sh

eco1-edges: $(ECO_SRC)/.patched
	BUILD=$(ECO_ABS)/edges scripts/edges_sim.sh $(ECO_SRC)

# The new tests on the release 1.0 RTL, where the P1, P2 and P4 cases must fail
eco1-tests-release10: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_DIR)/logs
	@failed=0; \
	for test in reload_update divsync; do \
	  if BUILD=$(ECO_ABS)/release10_tb $(ECO_DIR)/release10/tb/run_bench.sh $$test \
	      > $(ECO_DIR)/logs/release10_$$test.log 2>&1; then \
	    echo "$$test passed on release 1.0"; failed=1; \
	  else echo "$$test failed on release 1.0, as it must"; fi; \
	done; \
	if BUILD=$(ECO_ABS)/release10_coherence $(ECO_DIR)/release10/tb/run_coherence.sh \
	    > $(ECO_DIR)/logs/release10_coherence.log 2>&1; then \
	  echo "coherence passed on release 1.0"; failed=1; \
	elif [ $$(grep -c '^coherence .* pairs equal$$' $(ECO_DIR)/logs/release10_coherence.log) -ne 7 ] || \
	     ! grep -q '^coherence divider hold: slice B held' $(ECO_DIR)/logs/release10_coherence.log; then \
	  cat $(ECO_DIR)/logs/release10_coherence.log; echo "coherence failed, but not in the divider hold case"; failed=1; \
	else echo "coherence failed in the divider hold and reload case on release 1.0, as it must"; fi; \
	if BUILD=$(ECO_ABS)/release10_edges scripts/edges_sim.sh $(ECO_DIR)/release10 \
	    > $(ECO_DIR)/logs/release10_edges.log 2>&1; then \
	  echo "edges testbench passed on release 1.0"; failed=1; \
	elif ! grep -q '^core_reset_sweep .*FAIL' $(ECO_DIR)/logs/release10_edges.log; then \
	  cat $(ECO_DIR)/logs/release10_edges.log; echo "edges testbench failed, but not on core_reset_sweep"; failed=1; \
	else echo "core_reset_sweep failed on release 1.0, as it must"; fi; \
	exit $$failed

# Every wire of release 1.0 is kept but those of the changed nets
eco1-wire-diff: $(ECO_DIR)/final.odb
	WIRE_DIFF_BEFORE=$(ECO_START) WIRE_DIFF_AFTER=$(ECO_DIR)/final.odb WIRE_DIFF_EXPECTED=$(ECO_DIR)/routed_nets.txt \
	WIRE_DIFF_REPORT=$(ECO_DIR)/reports/wire_diff.txt $(OPENROAD_RUN) -log $(ECO_DIR)/logs/wire_diff.log scripts/wire_diff.tcl

# The wire comparison must fail on a copy of release 1.0 with a stub added to
# one signal net and one clock net, and name the clock net
.PHONY: eco1-wire-diff-case
eco1-wire-diff-case: $(ECO_START)
	@mkdir -p $(ECO_DIR)/tests $(ECO_DIR)/logs
	WIRE_CASE_ODB=$(ECO_DIR)/tests/touched_neighbour.odb \
	    $(OPENROAD_RUN) -log $(ECO_DIR)/logs/touched_neighbour.log tests/cases/touched_neighbour.tcl
	@if WIRE_DIFF_BEFORE=$(ECO_START) WIRE_DIFF_AFTER=$(ECO_DIR)/tests/touched_neighbour.odb \
	    WIRE_DIFF_REPORT=$(ECO_DIR)/tests/wire_diff_case.txt \
	    $(OPENROAD_RUN) -log $(ECO_DIR)/logs/wire_diff_case.log scripts/wire_diff.tcl > /dev/null 2>&1; then \
	  echo "wire comparison passed a touched neighbour"; exit 1; \
	elif ! grep -q '^wire_diff clock nets changed  *1 .*clknet_leaf_6_clk_core_regs' $(ECO_DIR)/logs/wire_diff_case.log || \
	     ! grep -q '^wire_diff not expected  *2 ' $(ECO_DIR)/logs/wire_diff_case.log; then \
	  cat $(ECO_DIR)/logs/wire_diff_case.log; echo "wire comparison failed for another reason"; exit 1; \
	else \
	  echo "wire comparison failed on both touched nets, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

ECO_CHECKS := eco1-clock-report eco1-design-stats eco1-scan-shift eco1-fourstate eco1-ir-estimate \
              eco1-divsync-sim eco1-wire-diff eco1-edges eco1-coherence
.PHONY: signoff signoff-eco1-run $(ECO_CHECKS)

signoff-eco1-run: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
	$(SIGNOFF) run $(ECO_CFG) -j 8 --out $(SIGNOFF_OUT)/$(DESIGN)_eco1

eco1-clock-report: $(ECO_DIR)/final.odb
	failed=0; \
	for corner in ss ff; do \
	  FLOW_DIR=$(ECO_DIR) CLOCK_ODB=$(ECO_DIR)/final.odb CLOCK_CORNER=$$corner CLOCK_EXTRACT=1 \
	  $(OPENROAD_RUN) -log $(ECO_DIR)/logs/clock_report_$$corner.log scripts/clock_report.tcl || failed=1; \
	done; \
	exit $$failed

eco1-design-stats: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) STATS_ODB=$(ECO_DIR)/final.odb \
	    $(OPENROAD_RUN) -log $(ECO_DIR)/logs/design_stats.log scripts/design_stats.tcl

# The ECO adds no register, so the chains are those of release 1.0
eco1-scan-shift: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) SCAN_ORDER=$(FLOW_DIR)/reports/scan_chains.tsv JOBS=4 \
	    scripts/scan_shift_sim.sh $(ECO_DIR)/final.v

eco1-fourstate: $(ECO_DIR)/synth.v
	BUILD=$(ECO_ABS)/verif/fourstate NETLIST=$(ECO_ABS)/synth.v KIT_LIB=$(abspath $(FLOW_DIR))/kit \
	    bash $(ECO_SRC)/scripts/fourstate_sim.sh

eco1-ir-estimate: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) IR_ODB=$(ECO_DIR)/final.odb IR_DIR=$(ECO_DIR)/ir \
	IR_POWER=$(SIGNOFF_OUT)/$(DESIGN)_eco1/power/instances.tsv \
	    $(OPENROAD_RUN) -log $(ECO_DIR)/logs/ir_estimate.log scripts/ir_estimate.tcl

eco1-divsync-sim: $(ECO_DIR)/final.odb
	cd $(ECO_SRC) && FLOW_DIR=$(ECO_ABS) $(PYTHON) scripts/divsync_sim.py

# The whole sign-off run of release 1.1, then every own check on the ECO
# database. Release 1.0 keeps its own target, signoff-release10.
signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
	@failed=""; \
	for target in signoff-eco1-run $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off run of release 1.1 and every own check passed"

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The same views as release 1.0's from the ECO database. The pin table and
# the abstract's size and pins must equal release 1.0's. The abstract's M1
# obstructions take in the new cells, and the Liberty and netlists change.
.PHONY: eco1-views
eco1-views: $(ECO_DIR)/final.gds
	for step in layout ss tt ff; do \
	  FLOW_DIR=$(ECO_DIR) VIEWS_STEP=$$step $(OPENROAD_RUN) -log $(ECO_DIR)/logs/views_$$step.log flow/views.tcl; \
	done
	$(PYTHON_EXE) scripts/check_views.py --views $(ECO_DIR)/views --design $(DESIGN) | tee $(ECO_DIR)/logs/check_views.log
	$(MAKE) --no-print-directory views
	@if cmp -s $(FLOW_DIR)/views/$(DESIGN)_pins.tsv $(ECO_DIR)/views/$(DESIGN)_pins.tsv; then \
	  echo "pin table equals release 1.0's"; \
	else \
	  echo "pin table differs from release 1.0's"; exit 1; \
	fi
	@strip_obs='/^ *OBS/,/^ *END *$$/d'; \
	if cmp -s <(sed "$$strip_obs" $(FLOW_DIR)/views/$(DESIGN).lef) <(sed "$$strip_obs" $(ECO_DIR)/views/$(DESIGN).lef); then \
	  echo "abstract equals release 1.0's but for its obstructions, which differ in" \
	       "$$(diff $(FLOW_DIR)/views/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN).lef | grep -c '^[<>]') lines"; \
	else \
	  echo "abstract differs from release 1.0's outside its obstructions"; exit 1; \
	fi

# The routed layout picture of release 1.1
.PHONY: eco1-image
eco1-image: $(ECO_DIR)/final.odb
	klayout -zz -rd def=$(ECO_DIR)/final.def -rd out=runs/kyoga_dbf_routed.png -r scripts/layout_image.py

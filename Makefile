all:

# grades
# The 135 MHz grade (24 one-bit lags, sample clock 7.407 ns) builds under
# build/. The 150 MHz grade (GRADE=150: 16 one-bit lags, 6.666 ns) builds
# from the same sources under build/150, with the constraints, limits,
# sign-off configurations and design files named after it, and its own
# settings in flow/LEVEL_150.tcl after the level's.
GRADE ?=
G = $(if $(GRADE),_$(GRADE))
B = build$(if $(GRADE),/$(GRADE))
SAMPLE_PERIOD_NS = $(if $(filter 150,$(GRADE)),6.666,7.407)
RTL_DEFINES = $(if $(filter 150,$(GRADE)),CALCORR_ONEBIT_LAGS=16)
SIM_DEFINES = $(addprefix +define+,$(RTL_DEFINES))
# a grade's constraints source the 135 MHz grade's, and its settings follow the level's
GRADE_INPUTS = $(if $(G),constraints/rxquad.sdc constraints/calcorr.sdc)
grade_settings = $(if $(G),$(wildcard flow/$(1)$(G).tcl))
BUILD_ROOT = $(B)
export GRADE BUILD_ROOT

# content stamps
# A stage depends on the stamps of its inputs, which change only when an
# input's content does, so that a new checkout or a rebuilt but unchanged
# database redoes nothing after it.
STAMP_DIR = $(B)/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha,$(1)))

$(STAMP_DIR)/%.sha: % .FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.FORCE:

# The checkout as it stood when make began, which the reports name. A release
# run renews runs/signoff.csv before its own checks write their reports.
ifndef SOURCE_STATE
SOURCE_STATE := $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- . ':!runs/ir*'), with local changes)
endif
export SOURCE_STATE


include tools/tools.mk

# Both levels ship as built from rtl/ by the stages below.
FINAL_rxquad = 12_final
FINAL_calcorr = 12_final

OPENROAD ?= openroad
PYTHON ?= python3

FLOW_BASE = flow/common.tcl flow/checks.tcl flow/landing.tcl signoff/calcorr$(G).limits.toml $(LAYOUT_SETTINGS) $(GRADE_INPUTS)
PNR_STAGES = 1_floorplan:floorplan 2_macros:macros 3_pins:pins 4_scan_swap:scan_swap \
  5_pdn:pdn 6_global_place:place 7_scan_stitch:scan_stitch 8_detail_place:detail_place \
  9_cts:cts 10_global_route:global_route 11_detail_route:detail_route 11_eco:eco 12_final:final
VIEW_CORNERS = slow typ fast

# cell layouts for the GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
# The SRAM's layout holds a few placeholder cells that are empty on purpose.
GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_EXE ?= python3

all: place picture ir views check-floorplan route gds

# layout stages of one level, each from the database of the one before
# $(1) level, $(2) inputs of the first stage, $(3) further inputs of the IR estimate,
# $(4) layouts and abstracts of hardened blocks for the GDS
define pnr_level
$(1)_FIRST_INPUTS = $(2)
$(1)_PREVIOUS = $$($(1)_FIRST_INPUTS)
$$(foreach pair,$$(PNR_STAGES),$$(eval $$(call pnr_stage,$(1),$$(word 1,$$(subst :, ,$$(pair))),$$(word 2,$$(subst :, ,$$(pair))))))

$(B)/$(1)/pnr/reports/summary.txt: $$(call stamp,$(B)/$(1)/pnr/8_detail_place.odb flow/report.tcl flow/$(1).tcl $$(FLOW_BASE))
	LEVEL=$(1) $$(PNR) flow/report.tcl > $(B)/$(1)/pnr/logs/report.log 2>&1 || (tail -20 $(B)/$(1)/pnr/logs/report.log; exit 1)

$(B)/$(1)/pnr/$(1)_placed.png: $$(call stamp,$(B)/$(1)/pnr/8_detail_place.odb flow/image.tcl)
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_splash -exit flow/image.tcl > $(B)/$(1)/pnr/logs/image.log 2>&1 || (tail -20 $(B)/$(1)/pnr/logs/image.log; exit 1)

$(B)/$(1)/pnr/$(1)_routed.png: $$(call stamp,$(B)/$(1)/pnr/12_final.odb flow/image.tcl scripts/png_marks.py)
	LEVEL=$(1) IMAGE_STAGE=12_final QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_splash -exit flow/image.tcl > $(B)/$(1)/pnr/logs/image_routed.log 2>&1 || (tail -20 $(B)/$(1)/pnr/logs/image_routed.log; exit 1)
	$$(PYTHON) scripts/png_marks.py $$@ $$@ $(B)/$(1)/pnr/$(1)_routed_taps.txt

$(B)/$(1)/pnr/reports/ir_VDD.rpt: $$(call stamp,$(B)/$(1)/pnr/8_detail_place.odb flow/ir.tcl flow/$(1).tcl $$(FLOW_BASE) $(3))
	LEVEL=$(1) $$(PNR) flow/ir.tcl > $(B)/$(1)/pnr/logs/ir.log 2>&1 || (tail -20 $(B)/$(1)/pnr/logs/ir.log; exit 1)

# The routed layout's scan chains are traced before its GDS is written, so
# that a stage which breaks a chain stops the build.
$(B)/$(1)/pnr/reports/scan_chains.txt: $$(call stamp,$(B)/$(1)/pnr/12_final.odb scripts/check_floorplan.py)
	$$(PYTHON) scripts/check_floorplan.py --scan-only $(1) $(B)/$(1)/pnr/12_final.def > $$@ || { cat $$@; rm -f $$@; exit 1; }

$(B)/$(1)/gds/$(1).gds: $$(call stamp,$(B)/$(1)/pnr/12_final.odb flow/gds.py $(4)) | $(B)/$(1)/pnr/reports/scan_chains.txt
	@mkdir -p $(B)/$(1)/gds
	$$(PYTHON_EXE) flow/gds.py --tech $$(PLATFORM_DIR)/sg13g2.lyt --map $$(PLATFORM_DIR)/sg13g2.map \
	  --def $(B)/$(1)/pnr/12_final.def $$(addprefix --lef ,$$(GDS_LEFS) $$(filter %.lef,$(4))) \
	  $$(addprefix --gds ,$$(GDS_CELLS) $$(filter %.gds,$(4))) --allow-empty '$$(GDS_EMPTY)' \
	  $$@ > $(B)/$(1)/gds/gds.log 2>&1 || (tail -20 $(B)/$(1)/gds/gds.log; exit 1)

$(1)-synth: $(B)/$(1)/synth/$(1).v
$(1)-floorplan: $(B)/$(1)/pnr/5_pdn.odb
$(1)-place: $(B)/$(1)/pnr/reports/summary.txt
$(1)-cts: $(B)/$(1)/pnr/9_cts.odb
$(1)-route: $(B)/$(1)/pnr/12_final.odb
$(1)-gds: $(B)/$(1)/gds/$(1).gds
$(1)-picture: $(B)/$(1)/pnr/$(1)_placed.png $(B)/$(1)/pnr/$(1)_routed.png
$(1)-ir: $(B)/$(1)/pnr/reports/ir_VDD.rpt
$(1)-check: $(B)/$(1)/pnr/8_detail_place.odb scripts/check_floorplan.py
	$$(PYTHON) scripts/check_floorplan.py $(1) $(B)/$(1)/pnr/8_detail_place.def

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-gds $(1)-picture $(1)-ir $(1)-check
endef

# $(1) level, $(2) stage, $(3) script
define pnr_stage
$(B)/$(1)/pnr/$(2).odb: $$(call stamp,$$($(1)_PREVIOUS) flow/$(3).tcl flow/$(1).tcl $$(call grade_settings,$(1)) $$(FLOW_BASE))
	@mkdir -p $(B)/$(1)/pnr/logs
	LEVEL=$(1) $$(PNR) flow/$(3).tcl > $(B)/$(1)/pnr/logs/$(2).log 2>&1 || (tail -20 $(B)/$(1)/pnr/logs/$(2).log; exit 1)
$(1)_PREVIOUS = $(B)/$(1)/pnr/$(2).odb
endef

# Views of a routed level. Each corner's Liberty is written from the
# parasitics that sign-off extracts at that corner, in a timer session of its
# own, because with several corners loaded every view takes the slow corner's
# clock to output.
VIEW_SPEF_slow = slow_1p08V_125C
VIEW_SPEF_typ = typ_1p20V_25C
VIEW_SPEF_fast = fast_1p32V_m40C

# DEF and SPEF are written by the final stage with its database
$(B)/rxquad/pnr/12_final.def $(B)/rxquad/pnr/12_final.spef: $(B)/rxquad/pnr/12_final.odb ;
$(B)/calcorr/pnr/12_final.def $(B)/calcorr/pnr/12_final.spef: $(B)/calcorr/pnr/12_final.odb ;
# and the partition's register latency, to which the top aligns its clock pins
$(B)/rxquad/pnr/reports/register_latency.txt: $(B)/rxquad/pnr/12_final.odb ;
# and the landing summary by the grid stage
$(B)/calcorr/pnr/reports/landing.txt: $(B)/calcorr/pnr/5_pdn.odb ;

# $(1) level, $(2) what its extraction needs besides its GDS, $(3) a script that finishes the LEF view
define views
$(1)_VIEWS = $(B)/$(1)/views/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$(B)/$(1)/views/$(1)_$$(corner).lib)

$(B)/$(1)/views/$(1).lef $(B)/$(1)/views/$(1).v: $(B)/$(1)/views/$(1).%: $$(call stamp,$(B)/$(1)/pnr/$$(FINAL_$(1)).odb flow/views.tcl $(3))
	@mkdir -p $(B)/$(1)/views
	LEVEL=$(1) STAGE=$$(FINAL_$(1)) VIEW_DIR=$(B)/$(1)/views VIEW=$$(if $$(filter lef,$$*),lef,netlist) $$(PNR) flow/views.tcl \
	  > $(B)/$(1)/views/$$*.log 2>&1 || (tail -20 $(B)/$(1)/views/$$*.log; exit 1)
	$(if $(3),$$(if $$(filter lef,$$*),$$(PYTHON) $(3) $$@ -o $$@ >> $(B)/$(1)/views/lef.log || (tail -5 $(B)/$(1)/views/lef.log; exit 1)))

$(B)/$(1)/extraction/report.json: $$(call stamp,$(B)/$(1)/pnr/$$(FINAL_$(1)).def $(B)/$(1)/gds/$(1).gds signoff/$(1)$(G).toml $(2))
	$$(SIGNOFF) run signoff/$(1)$(G).toml --only parasitics -j 4 --out $(B)/$(1)/extraction > $(B)/$(1)/extraction.log 2>&1 \
	  || (tail -20 $(B)/$(1)/extraction.log; exit 1)
	@grep -q '^PASS  parasitics' $(B)/$(1)/extraction.log || (tail -20 $(B)/$(1)/extraction.log; exit 1)

$$(filter %.lib,$$($(1)_VIEWS)): $(B)/$(1)/views/$(1)_%.lib: $$(call stamp,$(B)/$(1)/views/$(1).v flow/views.tcl constraints/$(1)$(G).sdc) $(B)/$(1)/extraction/report.json
	LEVEL=$(1) STAGE=$$(FINAL_$(1)) VIEW_DIR=$(B)/$(1)/views VIEW=$$* SPEF=$(B)/$(1)/extraction/parasitics/$$(VIEW_SPEF_$$*).spef \
	  $$(PNR) flow/views.tcl > $(B)/$(1)/views/$$*.log 2>&1 || (tail -20 $(B)/$(1)/views/$$*.log; exit 1)

$(1)-views: $$($(1)_VIEWS) $(B)/$(1)/views/$(1).v
.PHONY: $(1)-views
endef

$(eval $(call views,rxquad,,))
# The top's LEF view obstructs TopMetal2 only between its landing stripes.
$(eval $(call views,calcorr,$(rxquad_VIEWS) $(B)/rxquad/gds/rxquad.gds,scripts/lef_landing.py))

$(eval $(call pnr_level,rxquad,$(B)/rxquad/synth/rxquad.v constraints/rxquad$(G).sdc))
$(eval $(call pnr_level,calcorr,$(B)/calcorr/synth/calcorr.v constraints/calcorr$(G).sdc $(rxquad_VIEWS) $(B)/rxquad/pnr/reports/register_latency.txt,$(B)/rxquad/pnr/reports/ir_VDD.rpt,$(B)/rxquad/views/rxquad.lef $(B)/rxquad/gds/rxquad.gds))

floorplan: rxquad-floorplan calcorr-floorplan
place: rxquad-place calcorr-place
cts: rxquad-cts calcorr-cts
route: rxquad-route calcorr-route
gds: rxquad-gds calcorr-gds
picture: rxquad-picture calcorr-picture
ir: rxquad-ir calcorr-ir
views: rxquad-views calcorr-views
check-floorplan: rxquad-check calcorr-check

# CI: the partition through global placement and scan stitching, whose
# stages stop on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an open supply
ci-place: $(B)/rxquad/pnr/7_scan_stitch.odb

test-check-floorplan:
	! $(PYTHON) scripts/check_floorplan.py rxquad tests/cases/check_floorplan_bad.def

# the chain trace on the routed partition with one scan input cut
test-check-chains: $(B)/rxquad/pnr/12_final.odb scripts/check_floorplan.py tests/cases/scan_cut.py
	@mkdir -p $(CHECK_DIR)/cases
	$(PYTHON) tests/cases/scan_cut.py $(B)/rxquad/pnr/12_final.def $(CHECK_DIR)/cases/scan_cut.def
	! $(PYTHON) scripts/check_floorplan.py --scan-only rxquad $(CHECK_DIR)/cases/scan_cut.def > $(CHECK_DIR)/cases/scan_cut.txt
	grep -q '^FAIL: 7 complete scan chains' $(CHECK_DIR)/cases/scan_cut.txt || { cat $(CHECK_DIR)/cases/scan_cut.txt; exit 1; }
	@echo "test-check-chains: the routed partition with a cut chain fails as expected"

clean-pnr:
	rm -rf $(B)/rxquad/pnr $(B)/rxquad/views $(B)/rxquad/gds $(B)/calcorr/pnr $(B)/calcorr/views $(B)/calcorr/gds

.PHONY: all synth floorplan place cts route gds picture ir views handoff check-floorplan ci-place test-check-floorplan test-check-chains clean-pnr

# continuous integration
# The function checks, the partition through detailed placement with the
# floorplan check, equivalence of its netlist, and the early constraint checks of
# both levels. Each sign-off run has its own folder, because a run empties it.
SIGNOFF ?= signoff
CI_CORES ?= 8

ci: ci-function eco-miss model-test test-gating-benches rxquad-check test-check-floorplan test-check-views test-check-wide-spacing \
  equiv-rxquad ci-early ci-150

# the function checks of the released RTL and testbench
ci-function:
	$(SIGNOFF) run signoff/calcorr$(G).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(B)/signoff/ci-calcorr-function
	$(SIGNOFF) run signoff/rxquad$(G).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(B)/signoff/ci-rxquad-function

ci-early: $(B)/rxquad/pnr/8_detail_place.odb $(B)/calcorr/synth/calcorr.v
	$(SIGNOFF) run signoff/rxquad$(G).toml --early $(B)/rxquad/pnr/8_detail_place.def -j $(CI_CORES) --out $(B)/signoff/ci-rxquad-early
	$(SIGNOFF) run signoff/calcorr$(G).toml --early $(B)/calcorr/synth/calcorr.v -j $(CI_CORES) --out $(B)/signoff/ci-calcorr-early

# the 150 MHz grade: the lock, design and testbench runs of both levels, the
# partition through detailed placement with the floorplan check's outline and
# utilization lines, and the early constraint checks of both levels
ci-150:
	$(MAKE) GRADE=150 ci-grade

ci-grade: $(B)/rxquad/pnr/8_detail_place.odb $(B)/calcorr/synth/calcorr.v
	$(SIGNOFF) run signoff/calcorr$(G).toml --only lock,design,bench -j $(CI_CORES) --out $(B)/signoff/ci-calcorr-function
	$(SIGNOFF) run signoff/rxquad$(G).toml --only lock,design,bench -j $(CI_CORES) --out $(B)/signoff/ci-rxquad-function
	$(MAKE) rxquad-check
	$(SIGNOFF) run signoff/rxquad$(G).toml --early $(B)/rxquad/pnr/8_detail_place.def -j $(CI_CORES) --out $(B)/signoff/ci-rxquad-early
	$(SIGNOFF) run signoff/calcorr$(G).toml --early $(B)/calcorr/synth/calcorr.v -j $(CI_CORES) --out $(B)/signoff/ci-calcorr-early

.PHONY: ci ci-function ci-early ci-150 ci-grade

# own checks
include tools/checks.mk

check-scan: check-scan-rxquad check-scan-calcorr
check-bist: check-bist-calcorr
check-x: check-x-rtl check-x-netlist
check-latency: check-latency-calcorr
test-own-checks: test-scan-case test-scan-crossed-case test-bist-case test-x-case test-latency-case \
  eco-miss test-sources-1.0 test-check-landing test-check-supply-reach test-check-pins test-check-chains \
  test-check-gating test-gating-benches test-check-power-goals test-check-wide-spacing

.PHONY: check-scan check-bist check-x check-latency test-own-checks

# gated registers: unit testbenches on rtl/ and on copies of it with a
# fault in a clock enable
GATING_DIR = $(CHECK_DIR)/gating
GATING_FAULTS = $(GATING_DIR)/faults
GATING_FAULT_COPIES = $(GATING_FAULTS)/onebit_shift/lag_accum.sv $(GATING_FAULTS)/onebit_borrow/lag_accum.sv \
  $(GATING_FAULTS)/leaf_shift/power_det.sv $(GATING_FAULTS)/revert_pattern/cfg_unit.sv \
  $(GATING_FAULTS)/take_open/handshake_crossing.sv $(GATING_FAULTS)/fields_open/dump_engine.sv

# A copy must differ from its source in exactly one line, so that a change of
# the RTL that the expression no longer matches stops here.
fault_made = test "$$(diff $< $@ | grep -c '^>')" = 1 || { rm -f $@; echo "FAIL: the fault does not apply to $<"; exit 1; }

# the dump shift missing from the one-bit upper enable
$(GATING_FAULTS)/onebit_shift/lag_accum.sv: rtl/lag_accum.sv
	@mkdir -p $(@D)
	sed 's/ || onebit_shift;$$/;/' $< > $@
	@$(fault_made)

# a borrow that never clocks the one-bit upper part
$(GATING_FAULTS)/onebit_borrow/lag_accum.sv: rtl/lag_accum.sv
	@mkdir -p $(@D)
	sed 's/(onebit_carry\[j\] ^ onebit_negative\[j\])/(onebit_carry[j] \&\& !onebit_negative[j])/' $< > $@
	@$(fault_made)

# the group's shift missing from the upper enable of a power sum
$(GATING_FAULTS)/leaf_shift/power_det.sv: rtl/power_det.sv
	@mkdir -p $(@D)
	sed 's/ || leaf_shift\[GROUP\] || / || /' $< > $@
	@$(fault_made)

# a revert that leaves the pattern shadow as written
$(GATING_FAULTS)/revert_pattern/cfg_unit.sv: rtl/cfg_unit.sv
	@mkdir -p $(@D)
	sed '/assign pattern_load = /s/ revert ||//' $< > $@
	@$(fault_made)

# the gate of the destination data open in every cycle
$(GATING_FAULTS)/take_open/handshake_crossing.sv: rtl/handshake_crossing.sv
	@mkdir -p $(@D)
	sed "s/take_load = !dst_rst_n || take;/take_load = 1'b1 || take;/" $< > $@
	@$(fault_made)

# dump fields copied in every cycle instead of at the start
$(GATING_FAULTS)/fields_open/dump_engine.sv: rtl/dump_engine.sv
	@mkdir -p $(@D)
	sed "s/assign fields_load = !rst_n || start;/assign fields_load = 1'b1;/" $< > $@
	@$(fault_made)

include tools/gating_benches.mk

# clock gates of each routed level: no port register behind a functional
# gate, and the gated flops by register for the run record
check-gating: $(B)/rxquad/pnr/12_final.def $(B)/calcorr/pnr/12_final.def scripts/check_gating.py
	@status=0; \
	for level in rxquad calcorr; do \
	  mkdir -p $(B)/reports/$$level; \
	  $(PYTHON) scripts/check_gating.py $(B)/$$level/pnr/12_final.def --report $(B)/reports/$$level/gating.rst || status=1; \
	done; \
	exit $$status

test-check-gating: scripts/check_gating.py
	$(PYTHON) scripts/check_gating.py tests/cases/gating_good.def > /dev/null
	out=$$($(PYTHON) scripts/check_gating.py tests/cases/gating_port_register.def); \
	  test $$? -eq 1 && echo "$$out" | tail -1 | grep -q 'FAIL (port register u_walsh.fe_state'
	out=$$($(PYTHON) scripts/check_gating.py tests/cases/gating_clock_into_logic.def); \
	  test $$? -eq 1 && echo "$$out" | tail -1 | grep -q 'FAIL (gated clock of .* reaches _0100_'
	out=$$($(PYTHON) scripts/check_gating.py tests/cases/gating_no_gate.def); \
	  test $$? -eq 1 && echo "$$out" | tail -1 | grep -q 'FAIL (no functional clock gate'
	@echo "test-check-gating: a gated port register, a gated clock into logic and a layout without gates fail as expected"

.PHONY: check-gating test-check-gating

# power of the grade against release 2.1's goals, from both levels' sign-off
# reports and the flat check-power
POWER_GOALS = runs/power-goals.tsv
check-power-goals: scripts/check_power_goals.py $(POWER_GOALS)
	$(PYTHON) scripts/check_power_goals.py $(if $(GRADE),$(GRADE),135) $(POWER_GOALS) \
	  $(B)/signoff/rxquad/report.json $(B)/signoff/calcorr/report.json $(CHECK_DIR)/power.txt

# release 2.0's figures of the 135 MHz grade miss every goal
test-check-power-goals: scripts/check_power_goals.py $(POWER_GOALS)
	out=$$($(PYTHON) scripts/check_power_goals.py 135 $(POWER_GOALS) tests/cases/power_goals/rxquad.json \
	  tests/cases/power_goals/calcorr.json tests/cases/power_goals/power.txt); \
	  test $$? -eq 1 && echo "$$out" | tail -1 | grep -q -x 'check-power-goals: FAIL (missed: partition_virus, top_alone_virus, block_virus, flat_workload)'
	@echo "test-check-power-goals: release 2.0's figures miss every goal as expected"

.PHONY: check-power-goals test-check-power-goals

# own timing and power checks
include tools/timing.mk

check-flat-timing: check-flat-timing-calcorr
check-skew: check-skew-calcorr
check-power: check-power-calcorr
test-timing-checks: test-flat-timing-case test-skew-case test-power-case test-ir-case

.PHONY: check-flat-timing check-skew check-power test-timing-checks

include restart.mk
include landing.mk
include reach.mk
include widespacing.mk
include tools/restart.mk
include tools/ir.mk
include handoff.mk

# sign-off of both levels of both grades, from the sources to GDS: for each
# grade the sign-off command on the partition and on the top, then the own
# checks. Every step runs, and the target fails if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
GRADES = 135 150
OWN_CHECKS = check-floorplan check-scan check-bist check-x check-latency check-flat-timing check-skew check-power check-views ir-maps \
  check-restart check-landing check-supply-reach check-wide-spacing check-pins check-gating check-gating-benches gating-report \
  check-power-goals

# $(1) target, made once for each grade. With GRADE_JOBS=2 both grades are
# made at once, each into a log of its own that is printed when both end.
GRADE_JOBS ?= 1

define each_grade
	@status=0; \
	if [ "$(GRADE_JOBS)" = 2 ]; then \
	  mkdir -p build/grades; \
	  for grade in $(GRADES); do \
	    ( $(MAKE) GRADE=$${grade#135} $(1) > build/grades/$(1)-$$grade.log 2>&1; \
	      echo $$? > build/grades/$(1)-$$grade.status ) & \
	  done; \
	  wait; \
	  for grade in $(GRADES); do \
	    echo "== $(1) of the $$grade MHz grade"; \
	    cat build/grades/$(1)-$$grade.log; \
	    [ "$$(cat build/grades/$(1)-$$grade.status)" = 0 ] || status=1; \
	  done; \
	else \
	  for grade in $(GRADES); do \
	    echo "== $(1) of the $$grade MHz grade"; \
	    $(MAKE) GRADE=$${grade#135} $(1) || status=1; \
	  done; \
	fi; \
	exit $$status
endef

signoff:
	$(call each_grade,signoff-grade)

signoff-grade: gds views ir picture supply-picture
	@status=0; \
	$(SIGNOFF) run signoff/rxquad$(G).toml -j $(SIGNOFF_CORES) --out $(B)/signoff/rxquad $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/calcorr$(G).toml -j $(SIGNOFF_CORES) --out $(B)/signoff/calcorr $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

.PHONY: signoff signoff-grade

# release: the sign-off of both grades from the sources with the own checks,
# then for each grade the release bars of the sign-off command on both
# levels, and the hand-off views
release: signoff
	$(call each_grade,release-grade)

release-grade:
	@status=0; \
	$(SIGNOFF) run signoff/rxquad$(G).toml --release -j $(SIGNOFF_CORES) --out $(B)/signoff/rxquad-release || status=1; \
	$(SIGNOFF) run signoff/calcorr$(G).toml --release -j $(SIGNOFF_CORES) --out $(B)/signoff/calcorr-release || status=1; \
	$(MAKE) handoff-grade || status=1; \
	exit $$status

.PHONY: release release-grade

# reports for the run records
# Each level's cells by the stage that added them and by kind, the routed
# utilization on the floorplan's definition, and the layout's own hold slack
# at the fast corner against the sign-off run in SIGNOFF_OUT_<level>.
REPORT_DIR = $(B)/reports
CELL_STAGES = 1_floorplan 4_scan_swap 6_global_place 7_scan_stitch 8_detail_place 9_cts 10_global_route 11_detail_route 11_eco 12_final
SIGNOFF_OUT_rxquad ?= $(B)/signoff/rxquad
SIGNOFF_OUT_calcorr ?= $(B)/signoff/calcorr

define cell_origin
$(REPORT_DIR)/$(1)/cell_origin.txt: $$(call stamp,$$(foreach stage,$$(CELL_STAGES),$(B)/$(1)/pnr/$$(stage).odb) scripts/cell_list.tcl scripts/cell_origin.py)
	@mkdir -p $(REPORT_DIR)/$(1)/cells
	for stage in $$(CELL_STAGES); do \
	  DATABASE=$(B)/$(1)/pnr/$$$$stage.odb CELL_LIST=$(REPORT_DIR)/$(1)/cells/$$$$stage.txt $$(PNR) scripts/cell_list.tcl \
	    > $(REPORT_DIR)/$(1)/cells/$$$$stage.log 2>&1 || { tail -5 $(REPORT_DIR)/$(1)/cells/$$$$stage.log; exit 1; }; \
	done
	$$(PYTHON) scripts/cell_origin.py $(1) $$(foreach stage,$$(CELL_STAGES),$(REPORT_DIR)/$(1)/cells/$$(stage).txt) > $$@
endef
$(eval $(call cell_origin,rxquad))
$(eval $(call cell_origin,calcorr))

# clock gates of each routed level on the sign-off's extraction: the worst
# enable setup and hold and the worst slew at a gated clock pin, by corner
# and mode, with the worst paths in the logs
GATING_RUNS = slow-func slow-shift slow-bist typ-func fast-func fast-shift fast-bist

define gating_report
$(REPORT_DIR)/$(1)/gating.txt: $$(call stamp,$(B)/$(1)/pnr/12_final.odb flow/gating_report.tcl)
	@mkdir -p $(REPORT_DIR)/$(1)/gating
	@$(foreach run,$(GATING_RUNS),LEVEL=$(1) CORNER=$(firstword $(subst -, ,$(run))) MODE=$(lastword $(subst -, ,$(run))) PATHS=1 \
	  SPEF=$(B)/$(1)/extraction/parasitics/$(VIEW_SPEF_$(firstword $(subst -, ,$(run)))).spef \
	  $$(PNR) flow/gating_report.tcl > $(REPORT_DIR)/$(1)/gating/$(run).log 2>&1 || { tail -5 $(REPORT_DIR)/$(1)/gating/$(run).log; exit 1; }; )
	@for run in $(GATING_RUNS); do \
	  echo "$$$$run"; \
	  grep -E '^(gates|enable setup|enable hold|gated clock pins):' $(REPORT_DIR)/$(1)/gating/$$$$run.log | sed 's/^/  /'; \
	done > $$@.part
	@test $$$$(grep -c '^  ' $$@.part) -eq $$$$(( 4 * $(words $(GATING_RUNS)) )) || { echo "FAIL: a gating report run gave no figures"; exit 1; }
	@mv $$@.part $$@
	@cat $$@
endef
$(eval $(call gating_report,rxquad))
$(eval $(call gating_report,calcorr))

gating-report: $(REPORT_DIR)/rxquad/gating.txt $(REPORT_DIR)/calcorr/gating.txt

# checksums of both levels' routed netlists, DEFs and GDS, the GDS also with
# their write dates set to zero
LAYOUT_DIGEST_FILES = $(foreach level,rxquad calcorr,$(B)/$(level)/views/$(level).v $(B)/$(level)/pnr/$(FINAL_$(level)).def \
  $(B)/$(level)/gds/$(level).gds)

layout-digests: $(LAYOUT_DIGEST_FILES) scripts/layout_digest.py
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/layout_digest.py $(LAYOUT_DIGEST_FILES) --out $(REPORT_DIR)/layout_digests.tsv

# A GDS cut short must fail.
test-layout-digest: $(B)/rxquad/gds/rxquad.gds scripts/layout_digest.py
	@mkdir -p $(CHECK_DIR)/digest
	head -c 100000 $< > $(CHECK_DIR)/digest/cut.gds
	! $(PYTHON) scripts/layout_digest.py $(CHECK_DIR)/digest/cut.gds --out $(CHECK_DIR)/digest/cut.tsv > $(CHECK_DIR)/digest/cut.txt
	grep -q '^FAIL: .*cut.gds: ' $(CHECK_DIR)/digest/cut.txt || { cat $(CHECK_DIR)/digest/cut.txt; exit 1; }
	@echo "test-layout-digest: a GDS cut short fails as expected"

.PHONY: layout-digests test-layout-digest

$(REPORT_DIR)/%/hold_compare.txt: .FORCE
	@mkdir -p $(REPORT_DIR)/$*
	LEVEL=$* SPEF=$(B)/$*/pnr/12_final.spef OUT=$(REPORT_DIR)/$*/hold_own.txt $(PNR) scripts/hold_endpoints.tcl \
	  > $(REPORT_DIR)/$*/hold_own.log 2>&1 || { tail -5 $(REPORT_DIR)/$*/hold_own.log; exit 1; }
	LEVEL=$* SPEF=$(SIGNOFF_OUT_$*)/parasitics/fast_1p32V_m40C.spef OUT=$(REPORT_DIR)/$*/hold_signoff.txt $(PNR) scripts/hold_endpoints.tcl \
	  > $(REPORT_DIR)/$*/hold_signoff.log 2>&1 || { tail -5 $(REPORT_DIR)/$*/hold_signoff.log; exit 1; }
	$(PYTHON) scripts/hold_compare.py $(REPORT_DIR)/$*/hold_own.txt $(REPORT_DIR)/$*/hold_signoff.txt \
	  $(SIGNOFF_OUT_$*)/timing/func/fast_1p32V_m40C/sta.tsv > $@

routed-utilization: $(B)/rxquad/pnr/12_final.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py rxquad $(B)/rxquad/pnr/12_final.def

# worst setup path at the slow corner and worst hold path at the fast one, by
# level and mode, from the sign-off reports
worst-paths:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/worst_paths.txt
	for level in rxquad calcorr; do for mode in func shift bist; do \
	  case $$level in rxquad) timing=$(SIGNOFF_OUT_rxquad)/timing/$$mode;; *) timing=$(SIGNOFF_OUT_calcorr)/timing/$$mode;; esac; \
	  for check in "slow_1p08V_125C/setup.rpt:setup" "fast_1p32V_m40C/hold.rpt:hold"; do \
	    $(PYTHON) scripts/path_excerpt.py $$timing/$${check%%:*} "$$level $$mode $${check##*:}=" >> $(REPORT_DIR)/worst_paths.txt || exit 1; \
	  done; \
	  for check in "slow_1p08V_125C/setup.rpt:setup" "fast_1p32V_m40C/hold.rpt:hold"; do \
	    $(PYTHON) scripts/path_excerpt.py $$timing/$${check%%:*} "$$level $$mode $${check##*:}" >> $(REPORT_DIR)/worst_paths.txt || exit 1; \
	  done; \
	done; done
	@grep "=" $(REPORT_DIR)/worst_paths.txt

cell-origin: $(REPORT_DIR)/rxquad/cell_origin.txt $(REPORT_DIR)/calcorr/cell_origin.txt
	@cat $^
hold-compare: $(REPORT_DIR)/rxquad/hold_compare.txt $(REPORT_DIR)/calcorr/hold_compare.txt
	@cat $^

# Port arcs of each level's views written from the layout's own nominal
# extraction, as release 1.0 wrote them, against those of the views written
# from each corner's sign-off extraction.
VIEWS_NOMINAL_DIR = $(REPORT_DIR)/views_nominal

views-compare: $(rxquad_VIEWS) $(calcorr_VIEWS) scripts/views_compare.py scripts/check_views.py
	@mkdir -p $(VIEWS_NOMINAL_DIR)
	for level in rxquad calcorr; do \
	  stage=$$(case $$level in rxquad) echo $(FINAL_rxquad);; *) echo $(FINAL_calcorr);; esac); \
	  for corner in $(VIEW_CORNERS); do \
	    LEVEL=$$level STAGE=$$stage VIEW_DIR=$(VIEWS_NOMINAL_DIR)/$$level VIEW=$$corner SPEF=$(B)/$$level/pnr/$$stage.spef \
	      $(PNR) flow/views.tcl > $(VIEWS_NOMINAL_DIR)/$$level-$$corner.log 2>&1 || { tail -5 $(VIEWS_NOMINAL_DIR)/$$level-$$corner.log; exit 1; }; \
	  done; \
	done
	$(call check_views,rxquad,$(B)/rxquad/views/rxquad.lef,$(VIEWS_NOMINAL_DIR)/rxquad/rxquad_%.lib) > $(VIEWS_NOMINAL_DIR)/rxquad_nominal.txt || true
	$(call check_views,rxquad,$(B)/rxquad/views/rxquad.lef,$(B)/rxquad/views/rxquad_%.lib) > $(VIEWS_NOMINAL_DIR)/rxquad_corner.txt || true
	$(call check_views,calcorr,$(B)/calcorr/views/calcorr.lef,$(VIEWS_NOMINAL_DIR)/calcorr/calcorr_%.lib) > $(VIEWS_NOMINAL_DIR)/calcorr_nominal.txt || true
	$(call check_views,calcorr,$(B)/calcorr/views/calcorr.lef,$(B)/calcorr/views/calcorr_%.lib) > $(VIEWS_NOMINAL_DIR)/calcorr_corner.txt || true
	for level in rxquad calcorr; do \
	  echo "$$level"; \
	  $(PYTHON) scripts/views_compare.py $(VIEWS_NOMINAL_DIR)/$${level}_nominal.txt $(VIEWS_NOMINAL_DIR)/$${level}_corner.txt || exit 1; \
	done | tee $(VIEWS_NOMINAL_DIR)/compare.txt

# boundary slack of the top's sign-off: release 1.0's run, kept in
# SIGNOFF_BEFORE_calcorr, against the current one
SIGNOFF_BEFORE_calcorr ?= $(B)/signoff/calcorr-1.0

boundary-slack:
	$(PYTHON) scripts/boundary_slack.py --run 1.0 $(SIGNOFF_BEFORE_calcorr) --run now $(SIGNOFF_OUT_calcorr)

# Pin tables of the integration notes, and the table of outlines, block places
# and partition pins that check-pins holds both grades to, from release 1.4's
# layout under build/. The places come first, because they are made only from
# DEFs whose checksums are release 1.4's.
doc-pins: scripts/pin_table.py scripts/place_table.py runs/release-1.4-layout-digests.tsv
	$(PYTHON) scripts/place_table.py --release 1.4 --digests runs/release-1.4-layout-digests.tsv \
	  --top-def build/calcorr/pnr/12_final.def --partition-def build/rxquad/pnr/12_final.def \
	  --partition-lef build/rxquad/views/rxquad.lef --macro-lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
	  -o runs/release-1.4-places.tsv
	$(PYTHON) scripts/pin_table.py build/calcorr/views/calcorr.lef -o doc/pins.rst

.PHONY: routed-utilization cell-origin hold-compare worst-paths doc-pins views-compare boundary-slack gating-report

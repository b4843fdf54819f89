# hand-off views
# Each view is copied from the build, or written from the routed database, into
# one folder with a manifest, together with the power-virus activity and the
# static IR maps of each level. A copy follows the stamp of its source and a
# written view the stamps of its inputs, so only what changed is redone.
HANDOFF_DIR = $(B)/handoff
HANDOFF_LEVELS = rxquad calcorr
HANDOFF_MODES = func shift bist
HANDOFF_SOURCE_rxquad = $(B)/rxquad
HANDOFF_SOURCE_calcorr = $(B)/calcorr
PNR_TOOL = $(firstword $(PNR))
GDS_TOOL = $(notdir $(firstword $(PYTHON_EXE)))

handoff_sdc_source = constraints/$(1)$(G)$(if $(filter-out func,$(2)),_$(2)).sdc
handoff_entry = --file '$(1)' '$(2)' '$(3)' '$(4)'

# $(1) level
define handoff_level
$(1)_HANDOFF_COPIES = $(1).lef $(1).v $$(foreach corner,$$(VIEW_CORNERS),$(1)_$$(corner).lib)
$(1)_HANDOFF = $(HANDOFF_DIR)/$(1)/$(1).gds $$(addprefix $(HANDOFF_DIR)/$(1)/,$$($(1)_HANDOFF_COPIES)) \
  $$(foreach corner,$$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$$(mode).sdc)
$(1)_HANDOFF_ENTRIES = $$(call handoff_entry,$(1)/$(1).gds,$$(GDS_TOOL),flow/gds.py,gds) \
  $$(call handoff_entry,$(1)/$(1).lef,$$(PNR_TOOL),flow/views.tcl VIEW=lef,views) \
  $$(call handoff_entry,$(1)/$(1).v,$$(PNR_TOOL),flow/views.tcl VIEW=netlist,views) \
  $$(foreach corner,$$(VIEW_CORNERS),$$(call handoff_entry,$(1)/$(1)_$$(corner).lib,$$(PNR_TOOL),flow/views.tcl VIEW=$$(corner) on the $$(corner) SPEF,views)) \
  $$(foreach corner,$$(VIEW_CORNERS),$$(call handoff_entry,$(1)/$(1)_$$(corner).spef,signoff,signoff/$(1)$(G).toml --only parasitics,views)) \
  $$(foreach mode,$$(HANDOFF_MODES),$$(call handoff_entry,$(1)/$(1)_$$(mode).sdc,$$(PNR_TOOL),flow/sdc.tcl MODE=$$(mode) from $$(call handoff_sdc_source,$(1),$$(mode)),handoff))

$(1)_HANDOFF += $(HANDOFF_DIR)/$(1)/$(1)_virus.saif.gz \
  $$(foreach net,VDD VSS,$(HANDOFF_DIR)/$(1)/$(1)_ir_$$(net).csv $(HANDOFF_DIR)/$(1)/$(1)_ir_$$(net).png)
$(1)_HANDOFF_ENTRIES += $$(call handoff_entry,$(1)/$(1)_virus.saif.gz,$$(PNR_TOOL),scripts/ir_activity.tcl,ir-maps) \
  $$(foreach net,VDD VSS,$$(call handoff_entry,$(1)/$(1)_ir_$$(net).csv,$$(notdir $$(firstword $$(PYTHON))),scripts/ir_levels.py from scripts/ir_map.tcl,ir-maps) \
    $$(call handoff_entry,$(1)/$(1)_ir_$$(net).png,$$(notdir $$(firstword $$(PYTHON))),scripts/ir_picture.py,ir-maps))

# the power-virus activity and the static IR map of each rail
$(HANDOFF_DIR)/$(1)/$(1)_virus.saif.gz: $(IR_ACTIVITY_DIR)/power.tsv
	@mkdir -p $$(@D)
	cp $(IR_ACTIVITY_DIR)/$(1).saif.gz $$@

$(HANDOFF_DIR)/$(1)/$(1)_ir_%.csv: $(IR_DIR)/$(1)_summary.tsv
	@mkdir -p $$(@D)
	cp $(IR_DIR)/$(1)_$$*.csv $$@

$(HANDOFF_DIR)/$(1)/$(1)_ir_%.png: $(IR_DIR)/ir_$(1)$(G)_%.png
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $$(call stamp,$$(HANDOFF_SOURCE_$(1))/gds/$(1).gds)
	@mkdir -p $$(@D)
	cp $$(HANDOFF_SOURCE_$(1))/gds/$(1).gds $$@.part && mv $$@.part $$@

$$(addprefix $(HANDOFF_DIR)/$(1)/,$$($(1)_HANDOFF_COPIES)): $(HANDOFF_DIR)/$(1)/%: $$(call stamp,$$(HANDOFF_SOURCE_$(1))/views/%)
	@mkdir -p $$(@D)
	cp $$(HANDOFF_SOURCE_$(1))/views/$$* $$@.part && mv $$@.part $$@

# the parasitics that sign-off extracts, from which the Liberty views are written
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $$(HANDOFF_SOURCE_$(1))/extraction/report.json
	@mkdir -p $$(@D)
	cp $$(HANDOFF_SOURCE_$(1))/extraction/parasitics/$$(VIEW_SPEF_$$*).spef $$@.part && mv $$@.part $$@

$$(foreach mode,$$(HANDOFF_MODES),$$(eval $$(call handoff_sdc,$(1),$$(mode))))
endef

# The mode's constraints are read on the routed layout with the hand-off's
# parasitics and written out whole, so that the file stands alone.
# $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $$(call stamp,$(B)/$(1)/pnr/$$(FINAL_$(1)).odb flow/sdc.tcl flow/$(1).tcl $$(FLOW_BASE) \
  constraints/$(1)$(G).sdc $$(call handoff_sdc_source,$(1),$(2))) $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef
	@mkdir -p $$(@D) $(B)/$(1)/views
	LEVEL=$(1) MODE=$(2) STAGE=$$(FINAL_$(1)) SPEF_DIR=$(HANDOFF_DIR)/$(1) SDC_OUT=$$@.part $$(PNR) flow/sdc.tcl > $(B)/$(1)/views/sdc_$(2).log 2>&1 \
	  || (tail -20 $(B)/$(1)/views/sdc_$(2).log; rm -f $$@.part; exit 1)
	mv $$@.part $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the tables of the IR maps
$(HANDOFF_DIR)/ir-virus.rst: $(IR_DIR)/ir-virus.rst
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF)) $(HANDOFF_DIR)/ir-virus.rst

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py .FORCE
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --out $@ --state '$(SOURCE_STATE)' $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_ENTRIES)) \
	  $(call handoff_entry,ir-virus.rst,$(notdir $(firstword $(PYTHON))),scripts/ir_report.py,ir-maps)

handoff-grade: $(HANDOFF_DIR)/manifest.tsv

# both grades' hand-off, each in its own folder with its own manifest
handoff:
	$(call each_grade,handoff-grade)

.PHONY: handoff handoff-grade

# check of the hand-off views
# Port budgets count from the mean clock arrival at the registers, as the
# constraints and the sign-off set them, so both levels are read from the
# pin plus the insertion delay of their view. The top's tree delivers the
# partition's clock early by that delay, and the chip's tree must do the same
# for the block (Integration notes, Clocks). scan_out is held at 0 in
# functional operation, so the functional views have no arc there. The tester
# drives tms and tdi from the falling edge of tck.
CHECK_VIEWS_rxquad = --limits signoff/rxquad$(G).limits.toml --limits signoff/rxquad$(G).toml \
  --sdc constraints/rxquad$(G).sdc --reference registers
CHECK_VIEWS_calcorr = --limits signoff/calcorr$(G).limits.toml --limits signoff/calcorr$(G).toml \
  --sdc constraints/calcorr$(G).sdc --ports doc/interface.rst --static scan_out --launch-fall tck \
  --reference registers

# $(1) level, $(2) LEF, $(3) Liberty file with % for the corner
check_views = $(PYTHON) scripts/check_views.py $(1) $(CHECK_VIEWS_$(1)) --lef $(2) \
  $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(subst %,$(corner),$(3)))

define check_views_level
check-views-$(1): $(HANDOFF_DIR)/$(1)/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$$(corner).lib) scripts/check_views.py
	@mkdir -p $$(CHECK_DIR)/views
	@$$(call check_views,$(1),$(HANDOFF_DIR)/$(1)/$(1).lef,$(HANDOFF_DIR)/$(1)/$(1)_%.lib) > $$(CHECK_DIR)/views/$(1).txt; \
	  status=$$$$?; cat $$(CHECK_DIR)/views/$(1).txt; exit $$$$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call check_views_level,$(level))))

check-views: $(addprefix check-views-,$(HANDOFF_LEVELS))

# the good case must pass, and each bad case fail with its own message
VIEWS_CASES = $(CHECK_DIR)/views_cases
views_case = $(call check_views,rxquad,tests/cases/$(1),tests/cases/$(2)) > $(VIEWS_CASES)/$(3).txt

test-check-views:
	@mkdir -p $(VIEWS_CASES)
	$(call views_case,views_short.lef,views_short.lib,short) || { cat $(VIEWS_CASES)/short.txt; exit 1; }
	! $(call views_case,views_pin_flipped.lef,views_short.lib,flipped)
	grep -q '^FAIL: rxquad slow: pin aligned_data\[1\] is an input in the LEF and an output in the Liberty$$' \
	  $(VIEWS_CASES)/flipped.txt || { cat $(VIEWS_CASES)/flipped.txt; exit 1; }
	! $(call views_case,views_short.lef,views_output_late.lib,late)
	grep -q '^FAIL: rxquad slow: aligned_data clock to output misses its budget by .* at aligned_data\[1\]$$' \
	  $(VIEWS_CASES)/late.txt || { cat $(VIEWS_CASES)/late.txt; exit 1; }
	@echo "test-check-views: the good case passes and each bad case fails as expected"

.PHONY: check-views $(addprefix check-views-,$(HANDOFF_LEVELS)) test-check-views

# A manifest for a checkout other than the one the run began from must fail.
test-handoff-state: scripts/handoff_manifest.py
	@mkdir -p $(CHECK_DIR)/handoff_state/folder
	echo view > $(CHECK_DIR)/handoff_state/folder/view.txt
	! $(PYTHON) scripts/handoff_manifest.py $(CHECK_DIR)/handoff_state/folder --out $(CHECK_DIR)/handoff_state/folder/manifest.tsv \
	  --state 0000000 --file view.txt none none none > $(CHECK_DIR)/handoff_state/out.txt
	grep -q '^FAIL: the checkout moved from 0000000' $(CHECK_DIR)/handoff_state/out.txt || { cat $(CHECK_DIR)/handoff_state/out.txt; exit 1; }
	@echo "test-handoff-state: a manifest for another commit fails as expected"

.PHONY: test-handoff-state

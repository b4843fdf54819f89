# static IR maps at the power-virus activity
# The router plays the virus run's ports on the flat routed netlist, as in the
# power check, and writes the activity of the top and of each partition copy
# as SAIF. Each level's timer session gives its cells' powers on that
# activity, and both levels' grids are solved flat, one rail at a time, from
# the top's routed layout with every copy's cells and supply wiring in place.
IR_DIR = $(B)/ir
IR_ACTIVITY_DIR = $(IR_DIR)/activity
IR_FLAT_DIR = $(IR_DIR)/flat
IR_PNR = timeout $(IR_TIMEOUT) $(PNR) -threads 4
IR_TIMEOUT ?= 600
IR_SIGNOFF_DIR ?= $(B)/signoff
# a grade other than the 135 MHz one names its report and pictures after it
IR_PICTURES = $(foreach level,calcorr rxquad,$(foreach net,VDD VSS,runs/ir_$(level)$(G)_$(net).png))
IR_RECORD = runs/ir-virus$(G).rst
IR_WIDTH_calcorr = 1600
IR_WIDTH_rxquad = 800
IR_LIMITS = --top-limits signoff/calcorr$(G).limits.toml --partition-limits signoff/rxquad$(G).limits.toml
IR_COMMIT = $(SOURCE_STATE)

$(IR_ACTIVITY_DIR)/power.tsv: $(call stamp,$(POWER_RUNS)/virus.vcd $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
    $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) scripts/ir_activity.tcl scripts/flat_design.tcl tools/power_activity.tcl)
	@rm -rf $(IR_ACTIVITY_DIR) && mkdir -p $(IR_ACTIVITY_DIR)
	FLAT_MODE=func FLAT_CORNER=typ FLAT_OUT=$(IR_ACTIVITY_DIR) $(call FLAT_INPUTS,$(FLAT_TOP_NETLIST)) \
	  POWER_ACTIVITY_HOOK=tools/power_activity.tcl POWER_SCOPE=power_ports_tb/bench/dut \
	  IR_DUMP=$(POWER_RUNS)/virus.vcd IR_ACTIVITY_DIR=$(IR_ACTIVITY_DIR) \
	  $(IR_PNR) scripts/ir_activity.tcl > $(IR_DIR)/activity.log 2>&1 \
	  || { tail -20 $(IR_DIR)/activity.log; rm -f $@; exit 1; }
	@grep '^PASS: ' $(IR_DIR)/activity.log || { echo "FAIL: no verdict in $(IR_DIR)/activity.log"; rm -f $@; exit 1; }

# $(1) level, $(2) what its timer session reads besides its layout
define ir_power
$(IR_DIR)/$(1)_power.tsv: $(IR_ACTIVITY_DIR)/power.tsv $$(call stamp,$(B)/$(1)/pnr/$$(FINAL_$(1)).odb \
    $(B)/$(1)/pnr/$$(FINAL_$(1)).spef scripts/ir_power.tcl flow/$(1).tcl $$(FLOW_BASE) constraints/$(1)$(G).sdc $(2))
	LEVEL=$(1) STAGE=$$(FINAL_$(1)) IR_DIR=$(IR_DIR) IR_ACTIVITY_DIR=$(IR_ACTIVITY_DIR) $$(IR_PNR) scripts/ir_power.tcl \
	  > $(IR_DIR)/$(1)_power.log 2>&1 || { tail -20 $(IR_DIR)/$(1)_power.log; rm -f $$@; exit 1; }
	@grep '^PASS: ' $(IR_DIR)/$(1)_power.log || { echo "FAIL: no verdict in $(IR_DIR)/$(1)_power.log"; rm -f $$@; exit 1; }
endef

$(eval $(call ir_power,calcorr,$(B)/rxquad/views/rxquad_typ.lib))
$(eval $(call ir_power,rxquad,))

# flat layout of both levels, with the taps as sources
$(IR_FLAT_DIR)/flat.def: $(call stamp,$(B)/calcorr/pnr/$(FINAL_calcorr).def $(B)/rxquad/pnr/$(FINAL_rxquad).def \
    signoff/calcorr$(G).limits.toml scripts/ir_flat_def.py)
	@rm -rf $(IR_FLAT_DIR) && mkdir -p $(IR_FLAT_DIR)
	$(PYTHON) scripts/ir_flat_def.py --top-def $(B)/calcorr/pnr/$(FINAL_calcorr).def \
	  --partition-def $(B)/rxquad/pnr/$(FINAL_rxquad).def --limits signoff/calcorr$(G).limits.toml \
	  --output-dir $(IR_FLAT_DIR) > $(IR_DIR)/flat_def.log || { cat $(IR_DIR)/flat_def.log; rm -f $@; exit 1; }
	@grep '^PASS: ' $(IR_DIR)/flat_def.log

$(IR_FLAT_DIR)/solve.tsv: $(IR_FLAT_DIR)/flat.def $(IR_DIR)/calcorr_power.tsv $(IR_DIR)/rxquad_power.tsv scripts/ir_map.tcl
	IR_DIR=$(IR_DIR) IR_FLAT_DIR=$(IR_FLAT_DIR) $(IR_PNR) scripts/ir_map.tcl > $(IR_DIR)/flat.log 2>&1 \
	  || { tail -20 $(IR_DIR)/flat.log; rm -f $@; exit 1; }
	@grep '^PASS: ' $(IR_DIR)/flat.log || { echo "FAIL: no verdict in $(IR_DIR)/flat.log"; rm -f $@; exit 1; }

# Each level's summary, voltage tables and cell tables come from the one
# flat solve.
$(IR_DIR)/calcorr_summary.tsv: $(IR_FLAT_DIR)/solve.tsv scripts/ir_levels.py $(B)/calcorr/pnr/reports/landing.txt
	$(PYTHON) scripts/ir_levels.py --flat-dir $(IR_FLAT_DIR) --ir-dir $(IR_DIR) --activity-dir $(IR_ACTIVITY_DIR) \
	  --landing $(B)/calcorr/pnr/reports/landing.txt --output-dir $(IR_DIR) > $(IR_DIR)/levels.log || { cat $(IR_DIR)/levels.log; rm -f $@; exit 1; }
	@grep '^PASS: ' $(IR_DIR)/levels.log

$(IR_DIR)/rxquad_summary.tsv: $(IR_DIR)/calcorr_summary.tsv

$(foreach level,calcorr rxquad,$(foreach net,VDD VSS,$(IR_DIR)/ir_$(level)$(G)_$(net).png)): $(IR_DIR)/ir_%.png: \
    $(IR_DIR)/calcorr_summary.tsv scripts/ir_picture.py
	$(PYTHON) scripts/ir_picture.py --cells $(IR_DIR)/$(firstword $(subst _, ,$*))_cells.tsv \
	  --summary $(IR_DIR)/$(firstword $(subst _, ,$*))_summary.tsv --net $(lastword $(subst _, ,$*)) \
	  --width $(IR_WIDTH_$(firstword $(subst _, ,$*))) $@

IR_BUILT_PICTURES = $(patsubst runs/%,$(IR_DIR)/%,$(IR_PICTURES))

# The report is written whatever the margin, and ir-maps reads its verdict.
# It names the pictures as ir-record commits them.
$(IR_DIR)/ir-virus.rst: $(IR_DIR)/calcorr_summary.tsv $(IR_DIR)/rxquad_summary.tsv scripts/ir_report.py $(IR_BUILT_PICTURES) \
    signoff/calcorr$(G).limits.toml signoff/rxquad$(G).limits.toml
	$(PYTHON) scripts/ir_report.py --top $(IR_DIR)/calcorr_summary.tsv --partition $(IR_DIR)/rxquad_summary.tsv \
	  $(IR_LIMITS) --signoff-dir $(IR_SIGNOFF_DIR) --target 'make ir-maps' --commit '$(IR_COMMIT)' \
	  --pictures $(IR_PICTURES) --output $@ > $(IR_DIR)/margin.txt; \
	grep -q -E '^(PASS|FAIL): ' $(IR_DIR)/margin.txt || { cat $(IR_DIR)/margin.txt; rm -f $@; exit 1; }

ir-maps: $(IR_DIR)/ir-virus.rst $(IR_BUILT_PICTURES)
	@cat $(IR_DIR)/margin.txt
	@grep -q '^PASS: ' $(IR_DIR)/margin.txt

# the report and pictures of the run record
ir-record: ir-maps
	cp $(IR_DIR)/ir-virus.rst $(IR_RECORD)
	cp $(IR_BUILT_PICTURES) runs/

# The top fed at its westmost tap alone must break the margin.
IR_CASE_DIR = $(CHECK_DIR)/case_ir

test-ir-case: $(IR_FLAT_DIR)/solve.tsv
	rm -rf $(IR_CASE_DIR) && mkdir -p $(IR_CASE_DIR)
	for net in VDD VSS; do head -1 $(IR_FLAT_DIR)/sources_$$net.txt > $(IR_CASE_DIR)/sources_$$net.txt; done
	IR_DIR=$(IR_DIR) IR_FLAT_DIR=$(IR_FLAT_DIR) IR_SOURCES_DIR=$(IR_CASE_DIR) IR_OUT_DIR=$(IR_CASE_DIR) \
	  $(IR_PNR) scripts/ir_map.tcl > $(IR_CASE_DIR)/flat.log 2>&1 || { tail -20 $(IR_CASE_DIR)/flat.log; exit 1; }
	$(PYTHON) scripts/ir_levels.py --flat-dir $(IR_FLAT_DIR) --solve-dir $(IR_CASE_DIR) --ir-dir $(IR_DIR) \
	  --activity-dir $(IR_ACTIVITY_DIR) --landing $(B)/calcorr/pnr/reports/landing.txt \
	  --output-dir $(IR_CASE_DIR) > $(IR_CASE_DIR)/levels.log \
	  || { cat $(IR_CASE_DIR)/levels.log; exit 1; }
	! $(PYTHON) scripts/ir_report.py --top $(IR_CASE_DIR)/calcorr_summary.tsv --partition $(IR_CASE_DIR)/rxquad_summary.tsv \
	  $(IR_LIMITS) --signoff-dir $(IR_SIGNOFF_DIR) --target 'make test-ir-case' --commit '$(IR_COMMIT)' \
	  --output $(IR_CASE_DIR)/ir-virus.rst > $(IR_CASE_DIR)/margin.txt
	grep -E '^FAIL: VDD worst cell .* is above 2%' $(IR_CASE_DIR)/margin.txt

.PHONY: ir-maps ir-record test-ir-case

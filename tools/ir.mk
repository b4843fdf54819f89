# static IR maps at the power-virus activity
# The router plays the virus run's ports on the flat routed netlist, as in the
# power check, and writes each level's activity as SAIF. The top is solved
# first, because the partition is fed where the top's straps land on it.
IR_DIR = build/ir
IR_ACTIVITY_DIR = $(IR_DIR)/activity
IR_PNR = timeout $(IR_TIMEOUT) $(PNR) -threads 4
IR_TIMEOUT ?= 600
IR_SIGNOFF_DIR ?= build/signoff
IR_PICTURES = runs/ir_calcorr_VDD.png runs/ir_calcorr_VSS.png runs/ir_rxquad_VDD.png runs/ir_rxquad_VSS.png
IR_WIDTH_calcorr = 1600
IR_WIDTH_rxquad = 800
IR_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- . ':!runs/ir*'), with local changes)

$(IR_ACTIVITY_DIR)/power.tsv: $(call stamp,$(POWER_RUNS)/virus.vcd $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
    $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) scripts/ir_activity.tcl scripts/flat_design.tcl tools/power_activity.tcl)
	@rm -rf $(IR_ACTIVITY_DIR) && mkdir -p $(IR_ACTIVITY_DIR)
	FLAT_MODE=func FLAT_CORNER=typ FLAT_OUT=$(IR_ACTIVITY_DIR) $(call FLAT_INPUTS,$(FLAT_TOP_NETLIST)) \
	  POWER_ACTIVITY_HOOK=tools/power_activity.tcl POWER_SCOPE=power_ports_tb/bench/dut \
	  IR_DUMP=$(POWER_RUNS)/virus.vcd IR_ACTIVITY_DIR=$(IR_ACTIVITY_DIR) \
	  $(IR_PNR) scripts/ir_activity.tcl > $(IR_DIR)/activity.log 2>&1 \
	  || { tail -20 $(IR_DIR)/activity.log; rm -f $@; exit 1; }
	@grep '^PASS: ' $(IR_DIR)/activity.log || { echo "FAIL: no verdict in $(IR_DIR)/activity.log"; rm -f $@; exit 1; }

# $(1) level, $(2) what its map needs besides its layout
define ir_level
$(IR_DIR)/$(1)_summary.tsv: $(2) $$(call stamp,build/$(1)/pnr/$$(FINAL_$(1)).odb build/$(1)/pnr/$$(FINAL_$(1)).spef \
    scripts/ir_map.tcl flow/$(1).tcl $$(FLOW_BASE) constraints/$(1).sdc)
	LEVEL=$(1) STAGE=$$(FINAL_$(1)) IR_DIR=$(IR_DIR) IR_ACTIVITY_DIR=$(IR_ACTIVITY_DIR) $$(IR_PNR) scripts/ir_map.tcl \
	  > $(IR_DIR)/$(1).log 2>&1 || { tail -20 $(IR_DIR)/$(1).log; rm -f $$@; exit 1; }
	@grep '^PASS: ' $(IR_DIR)/$(1).log || { echo "FAIL: no verdict in $(IR_DIR)/$(1).log"; rm -f $$@; exit 1; }

$(foreach net,VDD VSS,$(IR_DIR)/ir_$(1)_$(net).png): $(IR_DIR)/ir_$(1)_%.png: $(IR_DIR)/$(1)_summary.tsv scripts/ir_picture.py
	$(PYTHON) scripts/ir_picture.py --cells $(IR_DIR)/$(1)_cells.tsv --summary $(IR_DIR)/$(1)_summary.tsv \
	  --sources $(IR_DIR)/$(1)_sources_$$*.txt --net $$* --width $(IR_WIDTH_$(1)) $$@
endef

$(eval $(call ir_level,calcorr,$(IR_ACTIVITY_DIR)/power.tsv $(call stamp,$(PARTITION_ECO)/views/rxquad.lef $(PARTITION_ECO)/views/rxquad_typ.lib)))
$(eval $(call ir_level,rxquad,$(IR_DIR)/calcorr_summary.tsv))

IR_BUILT_PICTURES = $(patsubst runs/%,$(IR_DIR)/%,$(IR_PICTURES))

# The report is written whatever the margin, and ir-maps reads its verdict.
# It names the pictures as ir-record commits them.
$(IR_DIR)/ir-virus.rst: $(IR_DIR)/calcorr_summary.tsv $(IR_DIR)/rxquad_summary.tsv scripts/ir_report.py $(IR_BUILT_PICTURES)
	$(PYTHON) scripts/ir_report.py --top $(IR_DIR)/calcorr_summary.tsv --partition $(IR_DIR)/rxquad_summary.tsv \
	  --signoff-dir $(IR_SIGNOFF_DIR) --target 'make ir-maps' --commit '$(IR_COMMIT)' --pictures $(IR_PICTURES) \
	  --output $@ > $(IR_DIR)/margin.txt; \
	grep -q -E '^(PASS|FAIL): ' $(IR_DIR)/margin.txt || { cat $(IR_DIR)/margin.txt; rm -f $@; exit 1; }

ir-maps: $(IR_DIR)/ir-virus.rst $(IR_BUILT_PICTURES)
	@cat $(IR_DIR)/margin.txt
	@grep -q '^PASS: ' $(IR_DIR)/margin.txt

# the report and pictures of the run record
ir-record: ir-maps
	cp $(IR_DIR)/ir-virus.rst runs/ir-virus.rst
	cp $(IR_BUILT_PICTURES) runs/

# The partition fed at a single landing, as if the top's straps met it only
# once, must break the margin.
IR_CASE_DIR = $(CHECK_DIR)/case_ir

test-ir-case: $(IR_DIR)/calcorr_summary.tsv
	rm -rf $(IR_CASE_DIR) && mkdir -p $(IR_CASE_DIR)
	for net in VDD VSS; do head -1 $(IR_DIR)/rxquad_sources_$$net.txt > $(IR_CASE_DIR)/rxquad_sources_$$net.txt; done
	LEVEL=rxquad STAGE=$(FINAL_rxquad) IR_DIR=$(IR_CASE_DIR) IR_ACTIVITY_DIR=$(IR_ACTIVITY_DIR) $(IR_PNR) scripts/ir_map.tcl \
	  > $(IR_CASE_DIR)/rxquad.log 2>&1 || { tail -20 $(IR_CASE_DIR)/rxquad.log; exit 1; }
	! $(PYTHON) scripts/ir_report.py --top $(IR_DIR)/calcorr_summary.tsv --partition $(IR_CASE_DIR)/rxquad_summary.tsv \
	  --signoff-dir $(IR_SIGNOFF_DIR) --target 'make test-ir-case' --commit '$(IR_COMMIT)' \
	  --output $(IR_CASE_DIR)/ir-virus.rst > $(IR_CASE_DIR)/margin.txt
	grep -E '^FAIL: VDD .* with both levels is above 2%' $(IR_CASE_DIR)/margin.txt

.PHONY: ir-maps ir-record test-ir-case

CHECK_DIR = $(B)/checks
CHECK_STAGES = 12_final 11_detail_route 10_global_route 9_cts 8_detail_place
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 300

# netlists of the latest stage of each level, unless named
check_stage = $(basename $(notdir $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(B)/$(1)/pnr/$(stage).odb)))))
RXQUAD_NETLIST ?= $(B)/rxquad/pnr/$(call check_stage,rxquad)_netlist.v
CALCORR_NETLIST ?= $(B)/calcorr/pnr/$(call check_stage,calcorr)_netlist.v
TOP_NETLISTS = $(CALCORR_NETLIST) $(RXQUAD_NETLIST)

# simulator and models
# The SRAM model needs FUNCTIONAL once timing is off. The project's flop and
# latch models come ahead of the library files, which supply only the cells
# still missing.
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM) -nospecify +define+FUNCTIONAL $(SIM_DEFINES) --threads 4 --build-threads 4 --seed $(CHECK_SEED)
CHECK_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v tb/netlist/sequential_cells.v \
  -v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SCAN_BENCH = tb/netlist/scan_tester.sv
BIST_BENCH = tb/netlist/tap_driver.sv tb/netlist/mbist_tb.sv
X_BENCH = tb/netlist/tap_driver.sv tb/netlist/reset_x_tb.sv
LATENCY_BENCH = tb/netlist/latency_tb.sv

# netlists
# A netlist is written again whenever its database is newer. The database is
# never a prerequisite, so that a check never runs the layout.
$(B)/%_netlist.v: .FORCE
	@test -f $(B)/$*.odb || { echo "no placed or routed database $(B)/$*.odb"; exit 1; }
	@if [ ! -f $@ ] || [ $(B)/$*.odb -nt $@ ]; then \
	  echo "DATABASE=$(B)/$*.odb NETLIST=$@ $(PNR) scripts/netlist_write.tcl"; \
	  DATABASE=$(B)/$*.odb NETLIST=$@ $(PNR) scripts/netlist_write.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }; \
	fi

# $(1) case, $(2) level
define check_case_netlist
$(CHECK_DIR)/cases/$(1).v: .FORCE
	@mkdir -p $(CHECK_DIR)/cases
	@test -n "$$(call check_stage,$(2))" || { echo "no placed or routed database of $(2)"; exit 1; }
	DATABASE=$(B)/$(2)/pnr/$$(call check_stage,$(2)).odb NETLIST=$$@ NETLIST_EDIT=tests/cases/$(1).tcl \
	  $$(PNR) scripts/netlist_write.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
endef

$(eval $(call check_case_netlist,scan_enable_low,rxquad))
$(eval $(call check_case_netlist,scan_chains_crossed,rxquad))
$(eval $(call check_case_netlist,mbist_stuck_bit,calcorr))
$(eval $(call check_case_netlist,latency_extra_stage,calcorr))

.FORCE:

# $(1) run, $(2) bench top, $(3) sources, $(4) verdict options
define simulate
	@mkdir -p $(CHECK_DIR)/$(1)
	$(CHECK_SIM) $(3) $(CHECK_MODELS) --top $(2) > $(CHECK_DIR)/$(1)/sim.log 2>&1; \
	  $(PYTHON) scripts/netlist_verdict.py --status $$? $(4) $(CHECK_DIR)/$(1)/sim.log
endef

# $(1) run, $(2) level, $(3) netlists, $(4) verdict options
define scan_shift
	@mkdir -p $(CHECK_DIR)/$(1)
	$(PYTHON) scripts/scan_shift.py --top $(2) --plusargs $(CHECK_DIR)/$(1)/chains.f $(3) > $(CHECK_DIR)/$(1)/chains.txt || (cat $(CHECK_DIR)/$(1)/chains.txt; exit 1)
	@cat $(CHECK_DIR)/$(1)/chains.txt
	$(call simulate,$(1),scan_$(2)_tb,-f $(CHECK_DIR)/$(1)/chains.f $(SCAN_BENCH) tb/netlist/scan_$(2)_tb.sv $(3),--results 8 $(4))
endef

# checks
check-scan-rxquad: $(RXQUAD_NETLIST)
	$(call scan_shift,scan_rxquad,rxquad,$(RXQUAD_NETLIST))

check-scan-calcorr: $(TOP_NETLISTS)
	$(call scan_shift,scan_calcorr,calcorr,$(TOP_NETLISTS))

check-bist-calcorr: $(TOP_NETLISTS)
	$(call simulate,bist_calcorr,mbist_tb,$(BIST_BENCH) $(TOP_NETLISTS),--results 4)

check-x-rtl:
	$(call simulate,x_rtl,reset_x_tb,$(X_BENCH) $(RTL_FILES),--results 11)

check-x-netlist: $(TOP_NETLISTS)
	$(call simulate,x_netlist,reset_x_tb,$(X_BENCH) $(TOP_NETLISTS),--results 11)

check-latency-calcorr: $(TOP_NETLISTS)
	$(call simulate,latency_calcorr,latency_tb,$(LATENCY_BENCH) $(TOP_NETLISTS),--results 17)

# each check on its bad input, where it must fail with its own finding
test-scan-case: $(CHECK_DIR)/cases/scan_enable_low.v
	$(call scan_shift,case_scan,rxquad,$<,--expect-fail '^chain 5 ')

test-scan-crossed-case: $(CHECK_DIR)/cases/scan_chains_crossed.v
	@mkdir -p $(CHECK_DIR)/case_scan_crossed
	! $(PYTHON) scripts/scan_shift.py --top rxquad --plusargs $(CHECK_DIR)/case_scan_crossed/chains.f $< > $(CHECK_DIR)/case_scan_crossed/chains.txt
	grep 'FAIL: rxquad chain 2 ends at scan_out\[3\]' $(CHECK_DIR)/case_scan_crossed/chains.txt

test-bist-case: $(CHECK_DIR)/cases/mbist_stuck_bit.v $(RXQUAD_NETLIST)
	$(call simulate,case_bist,mbist_tb,$(BIST_BENCH) $^,--results 4 --expect-fail 'sram failures 01')

test-x-case: tests/cases/reset_x_pattern.patch
	rm -rf $(CHECK_DIR)/case_x
	mkdir -p $(CHECK_DIR)/case_x
	cp -r rtl $(CHECK_DIR)/case_x/
	patch --quiet -p1 -d $(CHECK_DIR)/case_x < $<
	$(call simulate,case_x,reset_x_tb,$(X_BENCH) $(addprefix $(CHECK_DIR)/case_x/,$(RTL_FILES)),--results 11 --expect-fail '^fe_state unknown')

test-latency-case: $(CHECK_DIR)/cases/latency_extra_stage.v $(RXQUAD_NETLIST)
	$(call simulate,case_latency,latency_tb,$(LATENCY_BENCH) $^,--results 17 --expect-fail '^receiver 5 latency 8 ')

.PHONY: check-scan-rxquad check-scan-calcorr check-bist-calcorr check-x-rtl check-x-netlist check-latency-calcorr
.PHONY: test-scan-case test-scan-crossed-case test-bist-case test-x-case test-latency-case

# the reference model's own test
model-test:
	@mkdir -p $(CHECK_DIR)
	timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_DEFINES) --seed $(CHECK_SEED) -f tb/files.f tb/calcorr_model_test.sv --top calcorr_model_test \
	  > $(CHECK_DIR)/model_test.log 2>&1 || { tail -20 $(CHECK_DIR)/model_test.log; exit 1; }
	@grep -q -x 'BENCH PASS' $(CHECK_DIR)/model_test.log && ! grep -q 'BENCH FAIL' $(CHECK_DIR)/model_test.log \
	  || { tail -20 $(CHECK_DIR)/model_test.log; echo "FAIL: the model test does not pass"; exit 1; }
	@grep 'model self-test' $(CHECK_DIR)/model_test.log

.PHONY: model-test

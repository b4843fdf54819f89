# synthesis of the partition's patched RTL, for the ECO's cones and its equivalence
$(PARTITION_ECO)/synth/rxquad.v: $(call stamp,$(ECO_RTL_FILES) constraints/rxquad.sdc $(SYNTH_SCRIPT))
	rm -rf $(PARTITION_ECO)/synth
	mkdir -p $(PARTITION_ECO)/synth
	$(SYNTH) $(SYNTH_SCRIPT) rxquad $(PARTITION_ECO)/synth $(ECO_RTL_FILES) > $(PARTITION_ECO)/synth/synth.log 2>&1

# equivalence of that netlist with the patched RTL
ECO_EQUIV_DIR = $(realpath build)/rxquad/eco

$(PARTITION_ECO)/ref/rxquad.v: $(call stamp,$(ECO_RTL_FILES))
	mkdir -p $(PARTITION_ECO)/ref
	$(SYNTH) ref --top rxquad --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	  --findings $(PARTITION_ECO)/ref/findings.txt -o $@ $(ECO_RTL_FILES) 2> $(PARTITION_ECO)/ref/ref.log

equiv-rxquad-eco: $(PARTITION_ECO)/synth/rxquad.v $(PARTITION_ECO)/ref/rxquad.v tools/rxquad_equiv.yaml
	mkdir -p $(PARTITION_ECO)/equiv
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' \
	  tools/rxquad_equiv.yaml > $(PARTITION_ECO)/equiv/job.yaml
	cd $(ECO_EQUIV_DIR) && $(EQUIV) --config equiv/job.yaml

.PHONY: equiv-rxquad-eco

# The partition's restart case of release 1.1: it fails on release 1.0's RTL
# and routed netlist, with the test patch alone, and passes on the patched
# routed netlist. Stops in the middle of a march are the case of the fix.
RXQUAD_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rxquad.json'))['files']))")
RESTART_BENCH = tb/calcorr_model.sv tb/rxquad_tb.sv
RESTART_MID_MARCH = restart, stop in cycle 1000 of the run:

# $(1) run, $(2) folder of the bench, $(3) design, $(4) BENCH verdict, $(5) verdict of the mid-march stops
define restart_case
	@mkdir -p $(CHECK_DIR)/$(1)
	cd $(2) && $(CHECK_SIM) $(3) $(RESTART_BENCH) $(CHECK_MODELS) --top rxquad_tb +part=0 > $(CURDIR)/$(CHECK_DIR)/$(1)/sim.log 2>&1; \
	  echo "simulator exit $$?" >> $(CURDIR)/$(CHECK_DIR)/$(1)/sim.log
	@grep -E '^(restart, |BENCH )' $(CHECK_DIR)/$(1)/sim.log
	@grep -q -x 'BENCH $(4)' $(CHECK_DIR)/$(1)/sim.log && grep -q -x '$(RESTART_MID_MARCH) $(5)' $(CHECK_DIR)/$(1)/sim.log \
	  || { tail -5 $(CHECK_DIR)/$(1)/sim.log; echo "FAIL: $(1): expected BENCH $(4) and '$(RESTART_MID_MARCH) $(5)'"; exit 1; }
	@echo "$(1): BENCH $(4) as expected"
endef

eco-miss: $(ECO_MISS_DIR)/applied
	$(call restart_case,eco_miss_rtl,$(ECO_MISS_DIR)/src,$(RXQUAD_RTL_FILES),FAIL,fails at spacing 1 2 3 4 5)

eco-miss-netlist: $(ECO_MISS_DIR)/applied build/rxquad/pnr/12_final_netlist.v
	$(call restart_case,eco_miss_netlist,$(ECO_MISS_DIR)/src,rtl/calcorr_pkg.sv $(CURDIR)/build/rxquad/pnr/12_final_netlist.v,FAIL,fails at spacing 1 2 3 4 5)

check-restart: $(ECO_SOURCE_DIR)/applied $(RXQUAD_NETLIST)
	$(call restart_case,restart_netlist,$(ECO_SOURCE_DIR),rtl/calcorr_pkg.sv $(CURDIR)/$(RXQUAD_NETLIST),PASS,passes at every spacing)

.PHONY: eco-miss eco-miss-netlist check-restart

model-test: $(ECO_SOURCE_DIR)/applied

# The partition's restart case of release 1.1: the testbench in tb/ fails on
# release 1.0's RTL and passes on the routed netlist. Stops in the middle of
# a march are the case of the fix.
RXQUAD_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rxquad.json'))['files']))")
RESTART_BENCH = tb/calcorr_model.sv tb/rxquad_tb.sv
RESTART_MID_MARCH = restart, stop in cycle 1000 of the run:

# $(1) run, $(2) design, $(3) BENCH verdict, $(4) verdict of the mid-march stops
define restart_case
	@mkdir -p $(CHECK_DIR)/$(1)
	$(CHECK_SIM) $(2) $(RESTART_BENCH) $(CHECK_MODELS) --top rxquad_tb +part=0 > $(CHECK_DIR)/$(1)/sim.log 2>&1; \
	  echo "simulator exit $$?" >> $(CHECK_DIR)/$(1)/sim.log
	@grep -E '^(restart, |BENCH )' $(CHECK_DIR)/$(1)/sim.log
	@grep -q -x 'BENCH $(3)' $(CHECK_DIR)/$(1)/sim.log && grep -q -x '$(RESTART_MID_MARCH) $(4)' $(CHECK_DIR)/$(1)/sim.log \
	  || { tail -5 $(CHECK_DIR)/$(1)/sim.log; echo "FAIL: $(1): expected BENCH $(3) and '$(RESTART_MID_MARCH) $(4)'"; exit 1; }
	@echo "$(1): BENCH $(3) as expected"
endef

eco-miss: $(SOURCES_1_0_DIR)/made
	$(call restart_case,eco_miss_rtl,$(addprefix $(SOURCES_1_0_DIR)/,$(RXQUAD_RTL_FILES)),FAIL,fails at spacing 1 2 3 4 5)

check-restart: $(RXQUAD_NETLIST)
	$(call restart_case,restart_netlist,rtl/calcorr_pkg.sv $(RXQUAD_NETLIST),PASS,passes at every spacing)

.PHONY: eco-miss check-restart

# Release 1.0's surviving mutants of the march engine, each a patch on rtl/,
# against the partition's testbench. The top's testbench is left out, because
# a patch of the engine changes all five engines there. A survivor is
# reported, and a mutant whose run gives no verdict fails.
RESTART_MUTANT_DIR = $(B)/restart_mutants
RESTART_MUTANTS = $(basename $(notdir $(wildcard tests/cases/restart_mutants/*.patch)))
RESTART_MUTANT_VERDICTS = $(foreach mutant,$(RESTART_MUTANTS),$(RESTART_MUTANT_DIR)/$(mutant)/verdict.txt)

# one line a mutant: killed with the first failing line, survived, or cannot run
$(RESTART_MUTANT_DIR)/%/verdict.txt: tests/cases/restart_mutants/%.patch .FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@cd $(@D); \
	if ! patch --no-backup-if-mismatch -p1 < $(CURDIR)/$< > patch.log 2>&1; then \
	  echo "$* cannot run: the patch does not apply, see $(@D)/patch.log" > verdict.txt; \
	  exit 0; \
	fi; \
	$(CHECK_SIM) $(RXQUAD_RTL_FILES) $(RESTART_BENCH) $(CHECK_MODELS) --top rxquad_tb +part=0 > sim.log 2>&1; \
	echo "simulator exit $$?" >> sim.log; \
	if grep -q -x 'BENCH FAIL' sim.log; then \
	  echo "$* killed: $$(grep -m 1 '^FAIL' sim.log || echo 'BENCH FAIL')" > verdict.txt; \
	elif grep -q -x 'BENCH PASS' sim.log && grep -q -x 'simulator exit 0' sim.log; then \
	  echo "$* survived" > verdict.txt; \
	else \
	  echo "$* cannot run: $$(tail -1 sim.log), see $(@D)/sim.log" > verdict.txt; \
	fi

restart-mutants: $(RESTART_MUTANT_VERDICTS)
	@cat $(RESTART_MUTANT_VERDICTS) | sort -V
	@! grep -q ' cannot run' $(RESTART_MUTANT_VERDICTS) || { echo "FAIL: restart-mutants: a mutant cannot run"; exit 1; }

.PHONY: restart-mutants

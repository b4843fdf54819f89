# supply reach of the top
# Every TopMetal2 shape of VDD and VSS must reach a landing stripe of its net
# through the top's own special wiring. Partition pins and the cell rails are
# left out, so an end fed only through a partition's grid or the rails fails.
REACH_DEF ?= $(B)/calcorr/pnr/$(FINAL_calcorr).def
REACH_PARTITION_LEF ?= $(B)/rxquad/views/rxquad.lef
REACH_LIMITS = signoff/calcorr$(G).limits.toml
REACH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM_MASTER).lef $(REACH_PARTITION_LEF)
REACH_CASES = $(CHECK_DIR)/supply_reach
# $(1) routed DEF
check_supply_reach = $(PYTHON) scripts/check_supply_reach.py --limits $(REACH_LIMITS) --openroad $(OPENROAD) \
  --def $(1) $(addprefix --lef ,$(REACH_LEFS))

check-supply-reach: $(REACH_DEF) $(REACH_LEFS) $(REACH_LIMITS) scripts/check_supply_reach.py
	@mkdir -p $(REACH_CASES)
	@$(call check_supply_reach,$(REACH_DEF)) > $(REACH_CASES)/final.txt; \
	  status=$$?; cat $(REACH_CASES)/final.txt; exit $$status

# The bad case is the final layout without the bridges: every supply wire and
# via below TopMetal2 under the first VDD stripe and the last VSS stripe is
# taken out, cell rails aside. The final layout must pass first, and then
# only the straps beyond those two stripes may fail.
test-check-supply-reach: $(REACH_DEF) $(REACH_LEFS) $(REACH_LIMITS) scripts/check_supply_reach.py tests/cases/supply_reach_unbridged.py
	@mkdir -p $(REACH_CASES)
	$(call check_supply_reach,$(REACH_DEF)) > $(REACH_CASES)/final.txt || { cat $(REACH_CASES)/final.txt; exit 1; }
	$(PYTHON) tests/cases/supply_reach_unbridged.py --limits $(REACH_LIMITS) $(REACH_DEF) $(REACH_CASES)/unbridged.def \
	  > $(REACH_CASES)/unbridged_edit.txt
	! $(call check_supply_reach,$(REACH_CASES)/unbridged.def) > $(REACH_CASES)/unbridged.txt
	grep -q '^FAIL: VSS TopMetal2 (.*) reaches no VSS landing stripe' $(REACH_CASES)/unbridged.txt \
	  || { cat $(REACH_CASES)/unbridged.txt; exit 1; }
	grep -q '^FAIL: VDD TopMetal2 (.*) reaches no VDD landing stripe' $(REACH_CASES)/unbridged.txt \
	  || { cat $(REACH_CASES)/unbridged.txt; exit 1; }
	awk 'FNR == NR { edge[$$1] = $$2; next } /^FAIL:/ { line = $$0; gsub(/[()]/, ""); \
	  if (!(($$2 == "VSS" && $$6 <= edge["west"]) || ($$2 == "VDD" && $$4 >= edge["east"]))) { print "not an end strap: " line; bad = 1 } } \
	  END { exit bad }' $(REACH_CASES)/unbridged_edit.txt $(REACH_CASES)/unbridged.txt
	@echo "test-check-supply-reach: the layout without its bridges fails as expected"

.PHONY: check-supply-reach test-check-supply-reach

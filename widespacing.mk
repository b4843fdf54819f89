# TopMetal2's wide-line spacing: the kit's recommended rule TM2.bR (a line
# wider than 5 um keeps 5 um from any other over a parallel run of more than
# 50 um), which the sign-off's DRC does not report. The top's GDS is checked
# with the rule's figures read from the kit's DRC rule values; the
# partition has no TopMetal2.
KIT_DRC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
# TopMetal2 drawing, and the inductor marker whose regions the rule leaves out
TM2_LAYER = 134/0
IND_LAYER = 27/0
WIDE_SPACING_DIR = $(CHECK_DIR)/wide_spacing
# $(1) GDS
check_wide_spacing = $(PYTHON_EXE) scripts/check_wide_spacing.py --gds $(1) --top calcorr --rules $(KIT_DRC_RULES) \
  --rule TM2_bR --name TM2.bR --layer $(TM2_LAYER) --exclude $(IND_LAYER)

check-wide-spacing: $(B)/calcorr/gds/calcorr.gds scripts/check_wide_spacing.py
	@mkdir -p $(WIDE_SPACING_DIR)
	@$(call check_wide_spacing,$<) --markers $(WIDE_SPACING_DIR)/markers.txt > $(WIDE_SPACING_DIR)/final.txt; \
	  status=$$?; cat $(WIDE_SPACING_DIR)/final.txt; exit $$status

# The bad case holds two pairs of TopMetal2 lines 10 um wide and 200 um
# long, 4.0 um apart (release 2.2's strap pairs) and 5.0 um apart: the check
# must find the first pair once and the second not at all.
test-check-wide-spacing: scripts/check_wide_spacing.py tests/cases/tm2_gap.py
	@mkdir -p $(WIDE_SPACING_DIR)
	$(PYTHON_EXE) tests/cases/tm2_gap.py calcorr $(WIDE_SPACING_DIR)/gap.gds
	! $(call check_wide_spacing,$(WIDE_SPACING_DIR)/gap.gds) > $(WIDE_SPACING_DIR)/gap.txt
	grep -qx 'FAIL: calcorr TM2.bR: 1 marker at (100.00, 12.00)' $(WIDE_SPACING_DIR)/gap.txt \
	  || { cat $(WIDE_SPACING_DIR)/gap.txt; exit 1; }
	@echo "test-check-wide-spacing: the 4.0 um pair fails and the 5.0 um pair passes, as expected"

.PHONY: check-wide-spacing test-check-wide-spacing

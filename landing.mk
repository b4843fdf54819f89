# the routed top's TopMetal2 and bridges with the chip's straps outlined
$(B)/calcorr/pnr/calcorr_supply.png: $(call stamp,$(B)/calcorr/pnr/12_final.def flow/image.tcl scripts/png_marks.py)
	LEVEL=calcorr IMAGE_STAGE=12_final IMAGE_NAME=supply QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl \
	  > $(B)/calcorr/pnr/logs/image_supply.log 2>&1 || (tail -20 $(B)/calcorr/pnr/logs/image_supply.log; exit 1)
	$(PYTHON) scripts/png_marks.py $@ $@ $(B)/calcorr/pnr/calcorr_supply_taps.txt

# TopMetal1 of VDD and VSS around the southwest bridge (Plan, Power grid)
$(B)/calcorr/pnr/calcorr_bridge.png: $(call stamp,$(B)/calcorr/pnr/12_final.def scripts/bridge_picture.py scripts/png_marks.py)
	$(PYTHON) scripts/bridge_picture.py $(B)/calcorr/pnr/12_final.def $@ --area 380 0 560 180

supply-picture: $(B)/calcorr/pnr/calcorr_supply.png $(B)/calcorr/pnr/calcorr_bridge.png

# the pictures of the run record
supply-record: supply-picture
	cp $(B)/calcorr/pnr/calcorr_supply.png $(B)/calcorr/pnr/calcorr_supply_crossing.png runs/
	cp $(B)/calcorr/pnr/calcorr_bridge.png runs/calcorr_supply_bridge.png

# Each chip strap must touch TopMetal2 of its own net only and lie on its
# landing stripe from edge to edge, in the routed layout and in the LEF view.
LANDING_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM_MASTER).lef $(B)/rxquad/views/rxquad.lef
# $(1) routed DEF, $(2) LEF view
check_landing = $(PYTHON) scripts/check_landing.py calcorr --limits signoff/calcorr$(G).limits.toml --openroad $(OPENROAD) \
  --def $(1) $(addprefix --lef ,$(LANDING_LEFS)) --view $(2)

LANDING_DEF = $(B)/calcorr/pnr/$(FINAL_calcorr).def
LANDING_VIEW = $(B)/calcorr/views/calcorr.lef

check-landing: $(LANDING_DEF) $(LANDING_VIEW) $(B)/rxquad/views/rxquad.lef scripts/check_landing.py
	@mkdir -p $(CHECK_DIR)/landing
	@$(call check_landing,$(LANDING_DEF),$(LANDING_VIEW)) > $(CHECK_DIR)/landing/final.txt; \
	  status=$$?; cat $(CHECK_DIR)/landing/final.txt; exit $$status

# A VSS strap drawn across the first VDD stripe, and a LEF view that
# obstructs TopMetal2 over the whole outline, must each fail.
LANDING_CASES = $(CHECK_DIR)/landing/cases

test-check-landing: $(LANDING_DEF) $(LANDING_VIEW) $(B)/rxquad/views/rxquad.lef scripts/check_landing.py tests/cases/landing_short.py
	@mkdir -p $(LANDING_CASES)
	$(PYTHON) tests/cases/landing_short.py --def $(LANDING_DEF) --lef $(LANDING_VIEW) --out $(LANDING_CASES)
	! $(call check_landing,$(LANDING_CASES)/short.def,$(LANDING_CASES)/obstructed.lef) > $(LANDING_CASES)/check.txt
	grep -q '^FAIL: routed VDD x 457.60 to 477.60: VSS special wire .* overlaps the strap' \
	  $(LANDING_CASES)/check.txt || { cat $(LANDING_CASES)/check.txt; exit 1; }
	grep -q '^FAIL: lef VDD x 457.60 to 477.60: OBS (0.00 0.00) (5851.20 975.24) overlaps the strap' \
	  $(LANDING_CASES)/check.txt || { cat $(LANDING_CASES)/check.txt; exit 1; }
	@echo "test-check-landing: a short across a stripe and a full obstruction fail as expected"

.PHONY: supply-picture supply-record check-landing test-check-landing

# current into each tap at the workload's power, from the top's sign-off run;
# sign-off feeds each tap over a square as wide as its landing stripe
TAP_HALF_WIDTH = 15

tap-currents: scripts/tap_currents.py
	$(PYTHON) scripts/tap_currents.py --limits signoff/calcorr$(G).limits.toml --ir-dir $(SIGNOFF_OUT_calcorr)/ir \
	  --half $(TAP_HALF_WIDTH) --power-mw $$($(PYTHON) -c "import json; print(json.load(open('$(SIGNOFF_OUT_calcorr)/report.json'))['figures']['power_mw'])")

.PHONY: tap-currents

# TopMetal2's global density, which the kit bounds to 25% to 70% and the
# sign-off's DRC leaves out
tm2-density: $(B)/calcorr/gds/calcorr.gds scripts/layer_density.py
	$(PYTHON_EXE) scripts/layer_density.py $(B)/calcorr/gds/calcorr.gds 134 0

.PHONY: tm2-density

# The top's LEF view must keep the signal pins and outline of the committed pin
# tables, and its supply pins must be the landing stripes of the locked taps.
check_pins = $(PYTHON) scripts/check_pins.py --lef $(1) --table doc/pins.rst --limits signoff/calcorr$(G).limits.toml --python $(PYTHON)

check-pins: $(LANDING_VIEW) scripts/check_pins.py scripts/pin_table.py doc/pins.rst
	$(call check_pins,$(LANDING_VIEW))

# adc_rx_data[3] moved by one pin pitch must fail
test-check-pins: $(LANDING_VIEW) scripts/check_pins.py scripts/pin_table.py tests/cases/pin_moved.py
	@mkdir -p $(CHECK_DIR)/pins
	$(PYTHON) tests/cases/pin_moved.py $(LANDING_VIEW) $(CHECK_DIR)/pins/moved.lef
	! $(call check_pins,$(CHECK_DIR)/pins/moved.lef) > $(CHECK_DIR)/pins/moved.txt
	grep -q '^FAIL: doc/pins.rst line .*adc_rx_data\[5:0\]' $(CHECK_DIR)/pins/moved.txt || { cat $(CHECK_DIR)/pins/moved.txt; exit 1; }
	@echo "test-check-pins: a moved pin fails as expected"

.PHONY: check-pins test-check-pins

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

# Both grades must keep release 1.4's pins and places, in the LEF views and the
# routed DEFs: the top's signal pins and outline those of the committed pin
# tables, its supply pins the landing stripes of the locked taps, and the
# outlines, block places and partition pins those of the table made from
# release 1.4's layout (doc-pins).
RELEASE_PLACES = runs/release-1.4-places.tsv
PARTITION_VIEW = $(B)/rxquad/views/rxquad.lef
PARTITION_DEF = $(B)/rxquad/pnr/$(FINAL_rxquad).def
PINS_INPUTS = $(LANDING_VIEW) $(LANDING_DEF) $(PARTITION_VIEW) $(PARTITION_DEF) doc/pins.rst $(RELEASE_PLACES) \
  scripts/check_pins.py scripts/place_table.py scripts/pin_table.py
PINS_DIR = $(CHECK_DIR)/pins
# $(1) top LEF view, $(2) top routed DEF, $(3) partition routed DEF
check_pins = $(PYTHON) scripts/check_pins.py --lef $(1) --def $(2) --partition-lef $(PARTITION_VIEW) --partition-def $(3) \
  --macro-lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef --table doc/pins.rst --places $(RELEASE_PLACES) \
  --limits signoff/calcorr$(G).limits.toml

check-pins: $(PINS_INPUTS)
	@mkdir -p $(PINS_DIR)
	@$(call check_pins,$(LANDING_VIEW),$(LANDING_DEF),$(PARTITION_DEF)) > $(PINS_DIR)/final.txt; \
	  status=$$?; cat $(PINS_DIR)/final.txt; exit $$status

# Each case must fail with its own message: adc_rx_data[3] moved by one pin
# pitch in the LEF view and in the routed DEF, u_rxquad2 moved by one site, and
# the second receiver's memory in the partition moved by one site.
PINS_CASES = $(PINS_DIR)/cases
SITE_WIDTH = 0.48
# $(1) case, $(2) top LEF view, $(3) top routed DEF, $(4) partition routed DEF, $(5) its fail line
pins_case = $(call check_pins,$(2),$(3),$(4)) > $(PINS_CASES)/$(1).txt; \
  test $$? -ne 0 && grep -q $(5) $(PINS_CASES)/$(1).txt || { cat $(PINS_CASES)/$(1).txt; exit 1; }

test-check-pins: $(PINS_INPUTS) tests/cases/pin_moved.py tests/cases/place_moved.py
	@mkdir -p $(PINS_CASES)
	$(PYTHON) tests/cases/pin_moved.py $(LANDING_VIEW) $(PINS_CASES)/pin_moved.lef
	$(call pins_case,pin_moved_lef,$(PINS_CASES)/pin_moved.lef,$(LANDING_DEF),$(PARTITION_DEF),\
	  '^FAIL: doc/pins.rst line .*adc_rx_data\[5:0\].*the top.s LEF view gives')
	$(PYTHON) tests/cases/place_moved.py $(LANDING_DEF) $(PINS_CASES)/pin_moved.def --pin 'adc_rx_data[3]' --east 1.92
	$(call pins_case,pin_moved_def,$(LANDING_VIEW),$(PINS_CASES)/pin_moved.def,$(PARTITION_DEF),\
	  '^FAIL: doc/pins.rst line .*adc_rx_data\[5:0\].*the top.s routed DEF gives')
	$(PYTHON) tests/cases/place_moved.py $(LANDING_DEF) $(PINS_CASES)/partition_moved.def --component u_rxquad2 --east $(SITE_WIDTH)
	$(call pins_case,partition_moved,$(LANDING_VIEW),$(PINS_CASES)/partition_moved.def,$(PARTITION_DEF),\
	  '^FAIL: calcorr routed DEF instance u_rxquad2 at .*moved +0.480 +0.000 um')
	$(PYTHON) tests/cases/place_moved.py $(PARTITION_DEF) $(PINS_CASES)/sram_moved.def \
	  --component 'gen_receiver[1].u_sram.u_mem' --east $(SITE_WIDTH)
	$(call pins_case,sram_moved,$(LANDING_VIEW),$(LANDING_DEF),$(PINS_CASES)/sram_moved.def,\
	  '^FAIL: rxquad routed DEF instance gen_receiver\[1\]\.u_sram\.u_mem at .*moved +0.480 +0.000 um')
	@rm -f $(PINS_CASES)/*.def
	@echo "test-check-pins: a pin moved in the LEF view and in the DEF, a moved partition and a moved memory fail as expected"

.PHONY: check-pins test-check-pins

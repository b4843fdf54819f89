# release 1.2: the chip's supply lands on the top, by a metal-only ECO of
# release 1.1's routed top on TopMetal2 and TopVia2
build/calcorr/pnr/13_supply.odb: $(call stamp,build/calcorr/pnr/12_final.odb flow/eco_supply.tcl flow/calcorr.tcl $(FLOW_BASE) signoff/calcorr.limits.toml)
	@mkdir -p build/calcorr/pnr/logs
	LEVEL=calcorr $(PNR) flow/eco_supply.tcl > build/calcorr/pnr/logs/13_supply.log 2>&1 \
	  || (tail -20 build/calcorr/pnr/logs/13_supply.log; exit 1)

build/calcorr/pnr/13_supply.def build/calcorr/pnr/13_supply.spef: build/calcorr/pnr/13_supply.odb ;

# the routed top's TopMetal2 with the chip's straps outlined
build/calcorr/pnr/calcorr_supply.png: $(call stamp,build/calcorr/pnr/13_supply.def flow/image.tcl scripts/png_marks.py)
	LEVEL=calcorr IMAGE_STAGE=13_supply QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl \
	  > build/calcorr/pnr/logs/image_supply.log 2>&1 || (tail -20 build/calcorr/pnr/logs/image_supply.log; exit 1)
	$(PYTHON) scripts/png_marks.py $@ $@ build/calcorr/pnr/calcorr_supply_taps.txt

supply-picture: build/calcorr/pnr/calcorr_supply.png

# the pictures of the run record
supply-record: supply-picture
	cp build/calcorr/pnr/calcorr_supply.png build/calcorr/pnr/calcorr_supply_crossing.png runs/

# Each chip strap must touch TopMetal2 of its own net only and lie on its
# landing stripe from edge to edge, in the routed layout and in the LEF view.
LANDING_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM_MASTER).lef $(PARTITION_ECO)/views/rxquad.lef
# $(1) routed DEF, $(2) LEF view
check_landing = $(PYTHON) scripts/check_landing.py calcorr --limits signoff/calcorr.limits.toml --openroad $(OPENROAD) \
  --def $(1) $(addprefix --lef ,$(LANDING_LEFS)) --view $(2)

check-landing: $(TOP_ECO)/calcorr.def $(TOP_ECO)/views/calcorr.lef $(PARTITION_ECO)/views/rxquad.lef scripts/check_landing.py
	@mkdir -p $(CHECK_DIR)/landing
	@$(call check_landing,$(TOP_ECO)/calcorr.def,$(TOP_ECO)/views/calcorr.lef) > $(CHECK_DIR)/landing/eco.txt; \
	  status=$$?; cat $(CHECK_DIR)/landing/eco.txt; exit $$status

# Release 1.1's top must fail: its VSS straps cross every VDD strap, and its
# LEF view obstructs TopMetal2 over the whole outline.
test-check-landing: build/calcorr/pnr/12_final.def build/calcorr/views/calcorr.lef $(PARTITION_ECO)/views/rxquad.lef scripts/check_landing.py
	@mkdir -p $(CHECK_DIR)/landing
	! $(call check_landing,build/calcorr/pnr/12_final.def,build/calcorr/views/calcorr.lef) > $(CHECK_DIR)/landing/release_1_1.txt
	grep -q '^FAIL: routed VDD x 457.60 to 477.60: VSS special wire (20.82 22.81) (5820.96 52.81) overlaps the strap' \
	  $(CHECK_DIR)/landing/release_1_1.txt || { cat $(CHECK_DIR)/landing/release_1_1.txt; exit 1; }
	grep -q '^FAIL: lef VDD x 457.60 to 477.60: OBS (0.00 0.00) (5851.20 975.24) overlaps the strap' \
	  $(CHECK_DIR)/landing/release_1_1.txt || { cat $(CHECK_DIR)/landing/release_1_1.txt; exit 1; }
	@echo "test-check-landing: release 1.1's top fails as expected"

.PHONY: supply-picture supply-record check-landing test-check-landing

# current into each tap at the workload's power, from the top's sign-off run;
# sign-off feeds each tap over a square as wide as its landing stripe
TAP_HALF_WIDTH = 15

tap-currents: scripts/tap_currents.py
	$(PYTHON) scripts/tap_currents.py --limits signoff/calcorr.limits.toml --ir-dir $(SIGNOFF_OUT_calcorr)/ir \
	  --half $(TAP_HALF_WIDTH) --power-mw $$($(PYTHON) -c "import json; print(json.load(open('$(SIGNOFF_OUT_calcorr)/report.json'))['figures']['power_mw'])")

.PHONY: tap-currents

# The ECO changes the top in TopMetal2 and TopVia2 of the supply nets alone,
# compared with release 1.1's routed top.
SUPPLY_START = build/calcorr/pnr/12_final.def
SUPPLY_FINAL = $(TOP_ECO)/calcorr.def
SUPPLY_LEFS = $(GDS_LEFS) $(PARTITION_ECO)/views/rxquad.lef
SUPPLY_CASES = $(CHECK_DIR)/metal_only
check_metal_only = $(PYTHON) scripts/check_metal_only.py $(1) $(2) $(addprefix --lef ,$(SUPPLY_LEFS))

check-metal-only: $(SUPPLY_START) $(SUPPLY_FINAL) $(SUPPLY_LEFS) scripts/check_metal_only.py
	$(call check_metal_only,$(SUPPLY_START),$(SUPPLY_FINAL))

# a TopMetal1 supply strap moved 2 um east must fail
test-check-metal-only: $(SUPPLY_START) $(SUPPLY_FINAL) $(SUPPLY_LEFS) scripts/check_metal_only.py
	@mkdir -p $(SUPPLY_CASES)
	awk '/^SPECIALNETS/ { special = 1 } \
	  special && !moved && $$2 == "TopMetal1" && $$3 > 0 && $$8 ~ /^[0-9]+$$/ && $$12 ~ /^[0-9]+$$/ \
	  { $$8 += 2000; $$12 += 2000; moved = 1 } { print }' $(SUPPLY_FINAL) > $(SUPPLY_CASES)/moved.def
	! $(call check_metal_only,$(SUPPLY_START),$(SUPPLY_CASES)/moved.def) > $(SUPPLY_CASES)/moved.txt
	grep -q '^FAIL: special wires: 2 differing, first: VDD TopMetal1 ' $(SUPPLY_CASES)/moved.txt \
	  || { cat $(SUPPLY_CASES)/moved.txt; exit 1; }
	@echo "test-check-metal-only: a moved TopMetal1 supply strap fails as expected"

.PHONY: check-metal-only test-check-metal-only

# TopMetal2's global density, which the kit bounds to 25% to 70% and the
# sign-off's DRC leaves out
tm2-density: $(TOP_ECO)/gds/calcorr.gds scripts/layer_density.py
	$(PYTHON_EXE) scripts/layer_density.py $(TOP_ECO)/gds/calcorr.gds 134 0

.PHONY: tm2-density

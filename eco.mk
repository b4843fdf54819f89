# release 1.1: the march restart fix as an ECO on release 1.0's routed partition
# rtl/ and tb/ hold release 1.1, and the ECO's RTL and test changes stay in
# eco/ as patches. Release 1.0's sources are made from them by taking the
# patches out again, and release 1.0's databases are built from that copy.
# The top keeps release 1.0's layout and takes the patched partition's views
# and GDS.
ECO_PATCHES = eco/march_restart.patch eco/march_restart_test.patch
ECO_CELL_PATCH = eco/march_restart_cells.txt
ECO_FROZEN = signoff/rxquad_eco_removed.toml
PARTITION_ECO = build/rxquad/eco
TOP_ECO = build/calcorr/eco

# release 1.0's sources
SOURCES_1_0_SCRIPT = scripts/release_1_0_sources.sh

$(SOURCES_1_0_DIR)/made: $(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.f tb/netlist/*.sv tb/netlist/*.v) $(ECO_PATCHES) $(SOURCES_1_0_SCRIPT))
	bash $(SOURCES_1_0_SCRIPT) . $(SOURCES_1_0_DIR)
	touch $@

$(RTL_1_0_FILES): $(SOURCES_1_0_DIR)/made ;

sources-1.0: $(SOURCES_1_0_DIR)/made

# A changed file and a patch that no longer reverses must each fail the step.
SOURCES_1_0_CASE = $(CHECK_DIR)/case_sources_1_0

test-sources-1.0:
	rm -rf $(SOURCES_1_0_CASE)
	mkdir -p $(SOURCES_1_0_CASE)/changed $(SOURCES_1_0_CASE)/unpatched
	cp -r rtl tb eco $(SOURCES_1_0_CASE)/changed/
	echo "// changed" >> $(SOURCES_1_0_CASE)/changed/rtl/fir4.sv
	! bash $(SOURCES_1_0_SCRIPT) $(SOURCES_1_0_CASE)/changed $(SOURCES_1_0_CASE)/changed/out > $(SOURCES_1_0_CASE)/changed.txt 2>&1
	grep -q -x 'rtl/fir4.sv: FAILED' $(SOURCES_1_0_CASE)/changed.txt
	cp -r rtl tb eco $(SOURCES_1_0_CASE)/unpatched/
	sed -i '/assign march_run/d' $(SOURCES_1_0_CASE)/unpatched/rtl/rxquad.sv
	! bash $(SOURCES_1_0_SCRIPT) $(SOURCES_1_0_CASE)/unpatched $(SOURCES_1_0_CASE)/unpatched/out > $(SOURCES_1_0_CASE)/unpatched.txt 2>&1
	grep -q '^FAIL: eco/march_restart.patch does not reverse cleanly' $(SOURCES_1_0_CASE)/unpatched.txt
	@echo "test-sources-1.0: a changed file and a patch that does not reverse fail as expected"

# Release 1.0's netlists and routed layouts, the start of both ECOs, must be
# built again exactly as they were released.
START_SHA256 = \
  6b34c3fba7a7db10e8e86e940d4e7d799e48efda7c7a06b45919ceb74458d246 build/rxquad/synth/rxquad.v \
  74c24cf48aea645571a10ded2c4eba2041a0d3784624658ac670fdeb89235321 build/calcorr/synth/calcorr.v \
  8c7181c650488c189e3b479a90d6c9cb9d2d842d5891cebc589dbdd6d5712166 build/rxquad/pnr/12_final.def \
  dac2a1152fcbaf17fefb546d2ebc66405bc146ce40bd0ed98f15769a345a57a1 build/calcorr/pnr/12_final.def

check-start:
	@printf '%s  %s\n' $(START_SHA256) | sha256sum --check --strict \
	  || { echo "FAIL: check-start: a start database is not release 1.0's"; exit 1; }

# a wrong checksum for the partition's netlist must fail the check
WRONG_SHA256 = 0000000000000000000000000000000000000000000000000000000000000000

test-check-start:
	@mkdir -p $(CHECK_DIR)/case_start
	! $(MAKE) -s check-start START_SHA256="$(WRONG_SHA256) $(wordlist 2,$(words $(START_SHA256)),$(START_SHA256))" \
	  > $(CHECK_DIR)/case_start/check.txt 2>&1
	grep -q -x 'build/rxquad/synth/rxquad.v: FAILED' $(CHECK_DIR)/case_start/check.txt
	grep -q '^FAIL: check-start:' $(CHECK_DIR)/case_start/check.txt
	@echo "test-check-start: a wrong checksum fails as expected"

.PHONY: sources-1.0 test-sources-1.0 check-start test-check-start

# the patch: cones of the changed registers from the new synthesis, and the
# start database's gates that then drive nothing
ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
ECO_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(PARTITION_ECO)/start_netlist.v: $(call stamp,build/rxquad/pnr/12_final.odb scripts/netlist_write.tcl)
	@mkdir -p $(PARTITION_ECO)
	DATABASE=build/rxquad/pnr/12_final.odb NETLIST=$@ $(PNR) scripts/netlist_write.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(PARTITION_ECO)/patch.txt: $(call stamp,build/rxquad/synth/rxquad.v $(PARTITION_ECO)/synth/rxquad.v $(PARTITION_ECO)/start_netlist.v scripts/eco_patch.py)
	$(PYTHON) scripts/eco_patch.py --old build/rxquad/synth/rxquad.v --new $(PARTITION_ECO)/synth/rxquad.v \
	  --routed $(PARTITION_ECO)/start_netlist.v $(addprefix --lef ,$(ECO_LEFS)) --liberty $(ECO_LIBERTY) \
	  --frozen $(PARTITION_ECO)/removed.toml -o $@

# The committed patch and its list of removed cells must be what the
# generator gives.
eco-patch-check: $(PARTITION_ECO)/patch.txt
	@cmp -s $< $(ECO_CELL_PATCH) || { echo "FAIL: $(ECO_CELL_PATCH) differs from $<; make eco-patch-update"; exit 1; }
	@cmp -s $(PARTITION_ECO)/removed.toml $(ECO_FROZEN) || { echo "FAIL: $(ECO_FROZEN) differs from $(PARTITION_ECO)/removed.toml; make eco-patch-update"; exit 1; }
	@echo "eco-patch-check: $(ECO_CELL_PATCH) and $(ECO_FROZEN) are the generator's"

# A committed patch that lacks one line must fail the check.
test-eco-patch-check: $(PARTITION_ECO)/patch.txt
	@mkdir -p $(CHECK_DIR)/case_eco_patch
	head -n -1 $(ECO_CELL_PATCH) > $(CHECK_DIR)/case_eco_patch/cells.txt
	! $(MAKE) -s eco-patch-check ECO_CELL_PATCH=$(CHECK_DIR)/case_eco_patch/cells.txt > $(CHECK_DIR)/case_eco_patch/check.txt 2>&1
	grep -q '^FAIL: $(CHECK_DIR)/case_eco_patch/cells.txt differs from' $(CHECK_DIR)/case_eco_patch/check.txt
	@echo "test-eco-patch-check: a stale patch fails as expected"

eco-patch-update: $(PARTITION_ECO)/patch.txt
	cp $< $(ECO_CELL_PATCH)
	cp $(PARTITION_ECO)/removed.toml $(ECO_FROZEN)

.PHONY: eco-patch-check eco-patch-update test-eco-patch-check

# ECO stages on the routed partition
build/rxquad/pnr/13_eco_patch.odb: $(call stamp,build/rxquad/pnr/12_final.odb $(ECO_CELL_PATCH) flow/eco_patch.tcl flow/rxquad.tcl $(FLOW_BASE)) | eco-patch-check
	@mkdir -p build/rxquad/pnr/logs
	LEVEL=rxquad ECO_PATCH=$(ECO_CELL_PATCH) $(PNR) flow/eco_patch.tcl > build/rxquad/pnr/logs/13_eco_patch.log 2>&1 \
	  || (tail -20 build/rxquad/pnr/logs/13_eco_patch.log; exit 1)

build/rxquad/pnr/14_eco_route.odb: $(call stamp,build/rxquad/pnr/13_eco_patch.odb flow/eco_route.tcl flow/rxquad.tcl $(FLOW_BASE))
	LEVEL=rxquad $(PNR) flow/eco_route.tcl > build/rxquad/pnr/logs/14_eco_route.log 2>&1 \
	  || (tail -20 build/rxquad/pnr/logs/14_eco_route.log; exit 1)

build/rxquad/pnr/15_eco_final.odb: $(call stamp,build/rxquad/pnr/14_eco_route.odb flow/eco_final.tcl flow/rxquad.tcl $(FLOW_BASE))
	LEVEL=rxquad $(PNR) flow/eco_final.tcl > build/rxquad/pnr/logs/15_eco_final.log 2>&1 \
	  || (tail -20 build/rxquad/pnr/logs/15_eco_final.log; exit 1)

build/rxquad/pnr/15_eco_final.def build/rxquad/pnr/15_eco_final.spef: build/rxquad/pnr/15_eco_final.odb ;

# DEF and SPEF are written by the final stage with its database
build/rxquad/pnr/12_final.def build/rxquad/pnr/12_final.spef: build/rxquad/pnr/12_final.odb ;
build/calcorr/pnr/12_final.def build/calcorr/pnr/12_final.spef: build/calcorr/pnr/12_final.odb ;

# The top's layout is release 1.1's routed top with the supply landing of
# release 1.2 (supply.mk).
$(TOP_ECO)/calcorr.def: $(call stamp,build/calcorr/pnr/13_supply.def)
	@mkdir -p $(@D)
	cp build/calcorr/pnr/13_supply.def $@

eco-top: $(TOP_ECO)/calcorr.def

# GDS: the patched partition, and the top's layout around it
define eco_gds
$(1): $$(call stamp,$(2) flow/gds.py $(3))
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) flow/gds.py --tech $$(PLATFORM_DIR)/sg13g2.lyt --map $$(PLATFORM_DIR)/sg13g2.map \
	  --def $(2) $$(addprefix --lef ,$$(GDS_LEFS) $$(filter %.lef,$(3))) \
	  $$(addprefix --gds ,$$(GDS_CELLS) $$(filter %.gds,$(3))) --allow-empty '$$(GDS_EMPTY)' \
	  $$@ > $$(@D)/gds.log 2>&1 || (tail -20 $$(@D)/gds.log; exit 1)
endef

$(eval $(call eco_gds,$(PARTITION_ECO)/gds/rxquad.gds,build/rxquad/pnr/15_eco_final.def,))
$(eval $(call eco_gds,$(TOP_ECO)/gds/calcorr.gds,$(TOP_ECO)/calcorr.def,$(PARTITION_ECO)/views/rxquad.lef $(PARTITION_ECO)/gds/rxquad.gds))

# Views of each level, each corner's Liberty from the parasitics that
# sign-off extracts at that corner, in a timer session of its own.
ECO_SPEF_slow = slow_1p08V_125C
ECO_SPEF_typ = typ_1p20V_25C
ECO_SPEF_fast = fast_1p32V_m40C

# $(1) level, $(2) final stage, $(3) folder, $(4) sign-off configuration, $(5) what its extraction needs,
# $(6) the final DEF, $(7) a script that finishes the LEF view
define eco_views
$(1)_ECO_VIEWS = $(3)/views/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$(3)/views/$(1)_$$(corner).lib)

$(3)/views/$(1).lef $(3)/views/$(1).v: $(3)/views/$(1).%: $$(call stamp,build/$(1)/pnr/$(2).odb flow/views.tcl $(7))
	@mkdir -p $(3)/views
	LEVEL=$(1) STAGE=$(2) VIEW_DIR=$(3)/views VIEW=$$(if $$(filter lef,$$*),lef,netlist) $$(PNR) flow/views.tcl \
	  > $(3)/views/$$*.log 2>&1 || (tail -20 $(3)/views/$$*.log; exit 1)
	$(if $(7),$$(if $$(filter lef,$$*),$$(PYTHON) $(7) $$@ -o $$@ >> $(3)/views/lef.log || (tail -5 $(3)/views/lef.log; exit 1)))

$(3)/extraction/report.json: $$(call stamp,$(6) $(4) $(5))
	$$(SIGNOFF) run $(4) --only parasitics -j 4 --out $(3)/extraction > $(3)/extraction.log 2>&1 \
	  || (tail -20 $(3)/extraction.log; exit 1)
	@grep -q '^PASS  parasitics' $(3)/extraction.log || (tail -20 $(3)/extraction.log; exit 1)

$$(filter %.lib,$$($(1)_ECO_VIEWS)): $(3)/views/$(1)_%.lib: $$(call stamp,$(3)/views/$(1).v flow/views.tcl constraints/$(1).sdc) $(3)/extraction/report.json
	LEVEL=$(1) STAGE=$(2) VIEW_DIR=$(3)/views VIEW=$$* SPEF=$(3)/extraction/parasitics/$$(ECO_SPEF_$$*).spef \
	  $$(PNR) flow/views.tcl > $(3)/views/$$*.log 2>&1 || (tail -20 $(3)/views/$$*.log; exit 1)
endef

$(eval $(call eco_views,rxquad,15_eco_final,$(PARTITION_ECO),signoff/rxquad_eco.toml,$(PARTITION_ECO)/gds/rxquad.gds,build/rxquad/pnr/15_eco_final.def))
# The top's LEF view obstructs TopMetal2 only between its landing stripes.
$(eval $(call eco_views,calcorr,13_supply,$(TOP_ECO),signoff/calcorr_eco.toml,$(rxquad_ECO_VIEWS) $(PARTITION_ECO)/gds/rxquad.gds $(TOP_ECO)/gds/calcorr.gds,$(TOP_ECO)/calcorr.def,scripts/lef_landing.py))

# the routed partition with the patch's cells marked
build/rxquad/pnr/rxquad_eco.png: $(call stamp,build/rxquad/pnr/15_eco_final.odb $(ECO_CELL_PATCH) flow/image.tcl scripts/png_marks.py)
	LEVEL=rxquad IMAGE_STAGE=15_eco_final ECO_PATCH=$(ECO_CELL_PATCH) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl \
	  > build/rxquad/pnr/logs/image_eco.log 2>&1 || (tail -20 build/rxquad/pnr/logs/image_eco.log; exit 1)
	$(PYTHON) scripts/png_marks.py $@ $@ build/rxquad/pnr/rxquad_eco_taps.txt

eco-picture: build/rxquad/pnr/rxquad_eco.png

eco-route: build/rxquad/pnr/15_eco_final.odb
eco-gds: $(PARTITION_ECO)/gds/rxquad.gds $(TOP_ECO)/gds/calcorr.gds
eco-views: $(rxquad_ECO_VIEWS) $(PARTITION_ECO)/views/rxquad.v $(calcorr_ECO_VIEWS) $(TOP_ECO)/views/calcorr.v

.PHONY: eco-route eco-gds eco-views eco-picture eco-top

SYNTH = gatesyn
PNR = laypnr -exit -no_splash
# the router's own settings, read by every layout stage
export LAYOUT_SETTINGS = tools/layout_settings.tcl
SIM = poppy sim
SIM_BUILD = poppy verilate
EQUIV = eqcheck

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW = $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES ?= rtl/calcorr_pkg.sv $(filter-out rtl/calcorr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# synthesis
SYNTH_SCRIPT = tools/synth.tcl

# The list of RTL files is an input of its own, so that a netlist made from
# another set of files with the same content is made again.
SYNTH_SOURCES = build/synth_sources.txt

$(SYNTH_SOURCES): .FORCE
	@mkdir -p $(@D)
	@echo '$(RTL_FILES)' | cmp -s - $@ || echo '$(RTL_FILES)' > $@

build/rxquad/synth/rxquad.v: $(call stamp,$(SYNTH_SOURCES) $(RTL_FILES) constraints/rxquad.sdc $(SYNTH_SCRIPT))
	rm -rf build/rxquad/synth
	mkdir -p build/rxquad/synth
	$(SYNTH) $(SYNTH_SCRIPT) rxquad build/rxquad/synth $(RTL_FILES) > build/rxquad/synth/synth.log 2>&1

build/calcorr/synth/calcorr.v: $(call stamp,$(SYNTH_SOURCES) $(RTL_FILES) constraints/calcorr.sdc $(SYNTH_SCRIPT))
	rm -rf build/calcorr/synth
	mkdir -p build/calcorr/synth
	$(SYNTH) $(SYNTH_SCRIPT) calcorr build/calcorr/synth $(RTL_FILES) > build/calcorr/synth/synth.log 2>&1

synth: build/rxquad/synth/rxquad.v build/calcorr/synth/calcorr.v

# equivalence of the partition's netlist with its RTL
# The checker refuses a path through a link and inputs in its working folder,
# so it runs in the real build folder with every input one level down.
EQUIV_DIR = $(realpath build)/rxquad

build/rxquad/ref/rxquad.v: $(call stamp,$(SYNTH_SOURCES) $(RTL_FILES))
	mkdir -p build/rxquad/ref
	$(SYNTH) ref --top rxquad --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	  --findings build/rxquad/ref/findings.txt -o $@ $(RTL_FILES) 2> build/rxquad/ref/ref.log

equiv-rxquad: build/rxquad/synth/rxquad.v build/rxquad/ref/rxquad.v tools/rxquad_equiv.yaml
	mkdir -p build/rxquad/equiv
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' \
	  tools/rxquad_equiv.yaml > build/rxquad/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config equiv/job.yaml

check-tools:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: synth equiv-rxquad check-tools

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
SYNTH_SOURCES = $(B)/synth_sources.txt

$(SYNTH_SOURCES): .FORCE
	@mkdir -p $(@D)
	@echo '$(strip $(RTL_FILES) $(RTL_DEFINES))' | cmp -s - $@ || echo '$(strip $(RTL_FILES) $(RTL_DEFINES))' > $@

$(B)/rxquad/synth/rxquad.v: $(call stamp,$(SYNTH_SOURCES) $(RTL_FILES) constraints/rxquad$(G).sdc $(SYNTH_SCRIPT) $(GRADE_INPUTS))
	rm -rf $(B)/rxquad/synth
	mkdir -p $(B)/rxquad/synth
	SYNTH_SDC=constraints/rxquad$(G).sdc SYNTH_DEFINES='$(RTL_DEFINES)' $(SYNTH) $(SYNTH_SCRIPT) rxquad $(B)/rxquad/synth $(RTL_FILES) > $(B)/rxquad/synth/synth.log 2>&1

$(B)/calcorr/synth/calcorr.v: $(call stamp,$(SYNTH_SOURCES) $(RTL_FILES) constraints/calcorr$(G).sdc $(SYNTH_SCRIPT) $(GRADE_INPUTS))
	rm -rf $(B)/calcorr/synth
	mkdir -p $(B)/calcorr/synth
	SYNTH_SDC=constraints/calcorr$(G).sdc SYNTH_DEFINES='$(RTL_DEFINES)' $(SYNTH) $(SYNTH_SCRIPT) calcorr $(B)/calcorr/synth $(RTL_FILES) > $(B)/calcorr/synth/synth.log 2>&1

synth: $(B)/rxquad/synth/rxquad.v $(B)/calcorr/synth/calcorr.v

# equivalence of the partition's netlist with its RTL
# The checker refuses a path through a link and inputs in its working folder,
# so it runs in the real build folder with every input one level down.
EQUIV_DIR = $(realpath $(B))/rxquad

$(B)/rxquad/ref/rxquad.v: $(call stamp,$(SYNTH_SOURCES) $(RTL_FILES))
	mkdir -p $(B)/rxquad/ref
	$(SYNTH) ref --top rxquad $(addprefix -D ,$(RTL_DEFINES)) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	  --findings $(B)/rxquad/ref/findings.txt -o $@ $(RTL_FILES) 2> $(B)/rxquad/ref/ref.log

equiv-rxquad: $(B)/rxquad/synth/rxquad.v $(B)/rxquad/ref/rxquad.v tools/rxquad_equiv.yaml
	mkdir -p $(B)/rxquad/equiv
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' \
	  tools/rxquad_equiv.yaml > $(B)/rxquad/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config equiv/job.yaml

check-tools:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: synth equiv-rxquad check-tools

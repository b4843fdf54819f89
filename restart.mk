# release 1.0's sources
# rtl/ and tb/ hold the march restart fix of release 1.1, the memory test
# of release 1.4 and the clock gates of release 2.1, whose RTL and test
# changes stay in eco/ as patches. Release
# 1.0's sources are made by taking the patches out again, so that the restart
# case can be run on them; a later change to tb/ goes into the 1.4 patch.
ECO_PATCHES = eco/march_restart.patch eco/march_restart_test.patch eco/memory_test.patch eco/clock_gating.patch
SOURCES_1_0_SCRIPT = scripts/release_1_0_sources.sh
SOURCES_1_0_DIR = $(B)/src-1.0

$(SOURCES_1_0_DIR)/made: $(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.f tb/netlist/*.sv tb/netlist/*.v) $(ECO_PATCHES) $(SOURCES_1_0_SCRIPT))
	bash $(SOURCES_1_0_SCRIPT) . $(SOURCES_1_0_DIR)
	touch $@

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


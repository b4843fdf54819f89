FLAT_STA = $(PNR) -threads 4
FLAT_TIMEOUT ?= 120
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast
SKEW_LIMIT = 0.7

# routed netlists, written again from their databases when those are newer
FLAT_TOP_NETLIST ?= $(B)/calcorr/pnr/$(FINAL_calcorr)_netlist.v
FLAT_PARTITION_NETLIST ?= $(B)/rxquad/pnr/$(FINAL_rxquad)_netlist.v
FLAT_TOP_SPEF = $(B)/calcorr/pnr/$(FINAL_calcorr).spef
FLAT_PARTITION_SPEF = $(B)/rxquad/pnr/$(FINAL_rxquad).spef
FLAT_INPUTS = TOP_NETLIST=$(1) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_SPEF=$(FLAT_PARTITION_SPEF)

# $(1) check, $(2) folder, $(3) script, $(4) modes, $(5) corners, $(6) top netlist,
# $(7) table heading, $(8) pattern of the failure that a bad input must give
# One session for each mode and corner, as sign-off runs them. A session that
# ends without its verdict line, by a crash or the time-out, counts as failed.
define flat_sessions
	@rm -rf $(2) && mkdir -p $(2)
	@failed=0; \
	for mode in $(4); do for corner in $(5); do \
	  log=$(2)/$$mode-$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(2) SKEW_LIMIT=$(SKEW_LIMIT) $(call FLAT_INPUTS,$(6)) \
	    timeout $(FLAT_TIMEOUT) $(FLAT_STA) $(3) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL): ' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ -z "$$verdict" ]; then \
	    failed=$$((failed + 1)); \
	    case "$$verdict" in FAIL:*) ;; *) verdict="FAIL: $$mode $$corner cannot run (exit $$status, $$log)";; esac; \
	  fi; \
	  echo "$$verdict" >> $(2)/verdicts.txt; \
	  cat $(2)/$$mode-$$corner.row >> $(2)/rows.txt 2>/dev/null; \
	done; done; \
	{ echo "$(7)"; cat $(2)/rows.txt 2>/dev/null; echo; cat $(2)/verdicts.txt; } > $(2).txt; \
	cat $(2)/verdicts.txt; \
	if [ -n "$(8)" ]; then \
	  if [ $$failed -ne 0 ] && grep -q -E '$(8)' $(2)/verdicts.txt; then echo "$(1): failed as expected"; exit 0; fi; \
	  echo "$(1): FAIL: no verdict matches '$(8)'"; exit 1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAIL in $$failed of the sessions, see $(2).txt"; exit 1; fi; \
	echo "$(1): PASS, see $(2).txt"
endef

FLAT_HEADING = mode   corner setup_wns setup_tns failing  hold_wns  hold_tns failing (ns)
SKEW_HEADING = clk_sample latency (ns) at the register and SRAM clock pins of calcorr and u_rxquad0 to u_rxquad3
POWER_HEADING = power at the typical corner over the second Walsh cycle of each run

check-flat-timing-calcorr: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	$(call flat_sessions,check-flat-timing,$(CHECK_DIR)/flat_timing,scripts/flat_timing.tcl,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_TOP_NETLIST),$(FLAT_HEADING))

check-skew-calcorr: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	$(call flat_sessions,check-skew,$(CHECK_DIR)/skew,scripts/clock_skew.tcl,func,$(FLAT_CORNERS),$(FLAT_TOP_NETLIST),$(SKEW_HEADING))

# power
# The bench runs on the RTL, whose ports the routed netlist shares, and the
# router plays the dumped ports on the flat netlist.
POWER_SIM = timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_DEFINES) --threads 2 --build-threads 4 --seed $(CHECK_SEED)
POWER_RUNS = $(CHECK_DIR)/power_runs

$(POWER_RUNS)/%.vcd: .FORCE
	@mkdir -p $(POWER_RUNS)
	$(POWER_SIM) -f tb/files.f tb/power_ports_tb.sv --top power_ports_tb +test=$* +period_ns=$(SAMPLE_PERIOD_NS) +dump=$@ > $(POWER_RUNS)/$*.log 2>&1 \
	  || { tail -5 $(POWER_RUNS)/$*.log; rm -f $@; echo "FAIL: the $* run cannot run"; exit 1; }
	@grep -q -x 'BENCH PASS' $(POWER_RUNS)/$*.log && ! grep -q 'BENCH FAIL' $(POWER_RUNS)/$*.log \
	  || { rm -f $@; echo "FAIL: the $* run does not pass, see $(POWER_RUNS)/$*.log"; exit 1; }

check-power-calcorr test-power-case: export POWER_ACTIVITY_HOOK = tools/power_activity.tcl
check-power-calcorr test-power-case: export POWER_SCOPE = power_ports_tb/bench/dut
check-power-calcorr test-power-case: FLAT_TIMEOUT = 300
check-power-calcorr: export POWER_DUMP_DIR = $(POWER_RUNS)

check-power-calcorr: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(POWER_RUNS)/virus.vcd $(POWER_RUNS)/workload.vcd
	$(call flat_sessions,check-power,$(CHECK_DIR)/power,scripts/power_compare.tcl,func,typ,$(FLAT_TOP_NETLIST),$(POWER_HEADING))

# each check on its bad input
CASE_TOP_SPEF = $(CHECK_DIR)/cases/top_wires_heavy.spef

test-flat-timing-case: FLAT_TOP_SPEF = $(CASE_TOP_SPEF)

test-flat-timing-case: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	@mkdir -p $(CHECK_DIR)/cases
	@test -f $(B)/calcorr/pnr/12_final.spef || { echo "no parasitics $(B)/calcorr/pnr/12_final.spef"; exit 1; }
	tclsh tests/cases/top_wires_heavy.tcl $(B)/calcorr/pnr/12_final.spef $(CASE_TOP_SPEF)
	$(call flat_sessions,test-flat-timing-case,$(CHECK_DIR)/case_flat_timing,scripts/flat_timing.tcl,func,slow,$(FLAT_TOP_NETLIST),$(FLAT_HEADING),^FAIL: func slow setup WNS -)

# The clock buffer that feeds u_rxquad3 becomes a delay cell, which the levels
# alone cannot see.
$(CHECK_DIR)/cases/partition_clock_delay.v: .FORCE
	@mkdir -p $(CHECK_DIR)/cases
	@test -f $(B)/calcorr/pnr/12_final.odb || { echo "no routed database $(B)/calcorr/pnr/12_final.odb"; exit 1; }
	DATABASE=$(B)/calcorr/pnr/12_final.odb NETLIST=$@ NETLIST_EDIT=tests/cases/partition_clock_delay.tcl \
	  $(PNR) scripts/netlist_write.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

test-skew-case: $(CHECK_DIR)/cases/partition_clock_delay.v $(FLAT_PARTITION_NETLIST)
	$(call flat_sessions,test-skew-case,$(CHECK_DIR)/case_skew,scripts/clock_skew.tcl,func,slow,$<,$(SKEW_HEADING),^FAIL: func slow skew)

# The virus run's samples are held at their first value.
CASE_POWER_RUNS = $(CHECK_DIR)/case_power_runs

test-power-case: export POWER_DUMP_DIR = $(CASE_POWER_RUNS)

test-power-case: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(POWER_RUNS)/virus.vcd $(POWER_RUNS)/workload.vcd
	@mkdir -p $(CASE_POWER_RUNS)
	tclsh tests/cases/power_virus_quiet.tcl $(POWER_RUNS)/virus.vcd $(CASE_POWER_RUNS)/virus.vcd
	cp $(POWER_RUNS)/workload.vcd $(CASE_POWER_RUNS)/workload.vcd
	$(call flat_sessions,test-power-case,$(CHECK_DIR)/case_power,scripts/power_compare.tcl,func,typ,$(FLAT_TOP_NETLIST),$(POWER_HEADING),^FAIL: func typ .*below the sustained workload)

.PHONY: check-flat-timing-calcorr check-skew-calcorr check-power-calcorr test-flat-timing-case test-skew-case test-power-case

# unit testbenches of the gated registers, on two threads
GATING_SIM = timeout $(CHECK_TIMEOUT) $(SIM) -nospecify $(SIM_DEFINES) --threads 2 --build-threads 2 --seed $(CHECK_SEED) \
  -f tb/gating/files.f
GATING_SRAM = rtl/sram_2p_256x32.sv \
  -v $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# $(1) run, $(2) bench, $(3) sources under test
define gating_run
	@mkdir -p $(GATING_DIR)/$(1)
	$(GATING_SIM) $(3) tb/gating/$(2).sv --top $(2) > $(GATING_DIR)/$(1)/sim.log 2>&1; \
	  echo "simulator exit $$?" >> $(GATING_DIR)/$(1)/sim.log
	@grep -m 1 '^FAIL' $(GATING_DIR)/$(1)/sim.log || true
	@grep -x -E 'BENCH (PASS|FAIL)|simulator exit [0-9]+' $(GATING_DIR)/$(1)/sim.log || true
endef

# $(1) run, $(2) bench, $(3) sources under test
define gating_pass
	$(call gating_run,$(1),$(2),$(3))
	@grep -q -x 'BENCH PASS' $(GATING_DIR)/$(1)/sim.log && grep -q -x 'simulator exit 0' $(GATING_DIR)/$(1)/sim.log \
	  && ! grep -q '^FAIL' $(GATING_DIR)/$(1)/sim.log \
	  || { tail -5 $(GATING_DIR)/$(1)/sim.log; echo "FAIL: $(1): expected BENCH PASS"; exit 1; }
	@echo "$(1): BENCH PASS as expected"
endef

# $(1) run, $(2) bench, $(3) sources under test, $(4) pattern of the first FAIL line
# An expected failure needs the bench's verdict, exit 1 from its $fatal and
# the named first finding, so that a crash or a time-out never counts as one.
define gating_fail
	$(call gating_run,$(1),$(2),$(3))
	@grep -q -x 'BENCH FAIL' $(GATING_DIR)/$(1)/sim.log && grep -q -x 'simulator exit 1' $(GATING_DIR)/$(1)/sim.log \
	  && grep -m 1 '^FAIL' $(GATING_DIR)/$(1)/sim.log | grep -q -E '$(4)' \
	  || { tail -5 $(GATING_DIR)/$(1)/sim.log; echo "FAIL: $(1): expected BENCH FAIL with a first line '$(4)'"; exit 1; }
	@echo "$(1): BENCH FAIL as expected"
endef

check-gating-benches:
	$(call gating_pass,lag_accum,lag_accum_split_tb,rtl/lag_accum.sv)
	$(call gating_pass,power_sum,power_sum_split_tb,$(GATING_SRAM) rtl/power_det.sv)
	$(call gating_pass,cfg_revert,cfg_revert_tb,rtl/cfg_unit.sv)
	$(call gating_pass,crossing_take,crossing_take_tb,rtl/sync_bit.sv rtl/handshake_crossing.sv)
	$(call gating_pass,dump_fields,dump_fields_tb,rtl/dump_engine.sv)

test-gating-benches: check-gating-benches $(GATING_FAULT_COPIES)
	$(call gating_fail,onebit_shift,lag_accum_split_tb,$(GATING_FAULTS)/onebit_shift/lag_accum.sv,^FAIL one-bit head in dwell 1)
	$(call gating_fail,onebit_borrow,lag_accum_split_tb,$(GATING_FAULTS)/onebit_borrow/lag_accum.sv,^FAIL one-bit lag [0-9]+ in dwell 1. integration)
	$(call gating_fail,leaf_shift,power_sum_split_tb,$(GATING_SRAM) $(GATING_FAULTS)/leaf_shift/power_det.sv,^FAIL .* in dwell 1. dump: )
	$(call gating_fail,revert_pattern,cfg_revert_tb,$(GATING_FAULTS)/revert_pattern/cfg_unit.sv,^FAIL pattern shadow in load 1. after the revert: )
	$(call gating_fail,take_open,crossing_take_tb,rtl/sync_bit.sv $(GATING_FAULTS)/take_open/handshake_crossing.sv,^FAIL destination data .* without a take. after item 0. )
	$(call gating_fail,fields_open,dump_fields_tb,$(GATING_FAULTS)/fields_open/dump_engine.sv,^FAIL write address in dump 1. slot 0. )

.PHONY: check-gating-benches test-gating-benches

# enable duty of every clock gate and carry rates of the split sums, in the
# top testbench's workload and virus runs at the grade's period
GATE_DUTY_DIR = $(REPORT_DIR)/gate_duty

gate-duty: tb/gating/gate_duty.sv scripts/gate_duty.py
	@mkdir -p $(GATE_DUTY_DIR)
	@for run in workload virus; do \
	  timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_DEFINES) --threads 2 --build-threads 4 --seed 1 -f tb/files.f tb/gating/gate_duty.sv \
	    --top calcorr_tb +test=$$run +period_ns=$(SAMPLE_PERIOD_NS) > $(GATE_DUTY_DIR)/$$run.log 2>&1; \
	  grep -q -x 'BENCH PASS' $(GATE_DUTY_DIR)/$$run.log || { tail -5 $(GATE_DUTY_DIR)/$$run.log; echo "FAIL: gate-duty: run $$run did not pass"; exit 1; }; \
	done
	cd $(GATE_DUTY_DIR) && $(PYTHON) $(CURDIR)/scripts/gate_duty.py workload.log virus.log > summary.md
	@cat $(GATE_DUTY_DIR)/summary.md

.PHONY: gate-duty

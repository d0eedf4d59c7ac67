# ECO 1 BENCH

# The error mute's runs and every run of release 1.2, on the patched design
# with the patched bench at the grade's period. Each run prints one line
# with its verdict, and its log is kept under the run's test and seed.
ECO1_BENCH := $(ECO1)/bench
ECO1_TILE_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TILE_RTL))
ECO1_ALL_RTL := $(ECO1_TILE_RTL) $(filter-out $(ECO1_TILE_RTL),$(ECO1_RTL))

# Plusargs of each error mute run, with commas for spaces
ECO1_MUTE_RUNS := \
  +test=error_mute,+seed=13 \
  +test=error_mute_race,+seed=14,+reg_phase_ns=1.3 \
  +test=error_mute_switch,+seed=15 \
  +test=error_mute_ctrl,+seed=16,+reg_phase_ns=2.1 \
  +test=error_mute_reset,+seed=17,+reg_phase_ns=3.7

.PHONY: eco1-bench eco1-bench-fault

# The loop reads the runs on standard input, so the simulator gets none.
eco1-bench: $(ECO1_SRC)/patched.sha model/sine_table.hex
	mkdir -p $(ECO1_BENCH)
	printf '%s\n' $(KIT_RTL_MODELS) $(ECO1_ALL_RTL) $(ECO1_SRC)/tb/dds_top_tb.sv > $(ECO1_BENCH)/files.f
	printf '%s\n' $(ECO1_MUTE_RUNS) | tr ',' ' ' > $(ECO1_BENCH)/runs.txt
	python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["bench"]["plusargs"]))' \
	  < design.json >> $(ECO1_BENCH)/runs.txt
	status=0; \
	while read -r args; do \
	  log=$(ECO1_BENCH)/$$(echo "$$args" | sed -e 's/^+test=//' -e 's/ +seed=/_/' -e 's/ .*//').log; \
	  $(call SIMULATE_FILES,$(ECO1_BENCH)/files.f,dds_top_tb) $$args +period_ns=$(CLK_PERIOD_NS) \
	    < /dev/null > $$log 2>&1; \
	  echo "$$args: $$(grep -m 1 '^BENCH ' $$log || echo no verdict)"; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	done < $(ECO1_BENCH)/runs.txt; \
	exit $$status

# Each error mute run must fail at its first error mute on the RTL of
# release 1.2, which has no MUTE_ON_ERROR. The bench's copy there expects
# release 1.2's METAL byte, so that the runs get past the REVISION reads.
ECO1_BENCH_FAULT := $(ECO1_BENCH)/fault

eco1-bench-fault: $(ECO1_SRC)/patched.sha model/sine_table.hex
	mkdir -p $(ECO1_BENCH_FAULT)
	sed -e "s/METAL_REVISION = 8'h01/METAL_REVISION = 8'h00/" $(ECO1_SRC)/tb/dds_top_tb.sv \
	  > $(ECO1_BENCH_FAULT)/dds_top_tb.sv
	! cmp -s $(ECO1_SRC)/tb/dds_top_tb.sv $(ECO1_BENCH_FAULT)/dds_top_tb.sv
	printf '%s\n' $(KIT_RTL_MODELS) $(TOP_ALL_RTL) $(ECO1_BENCH_FAULT)/dds_top_tb.sv > $(ECO1_BENCH_FAULT)/files.f
	for run in $(ECO1_MUTE_RUNS); do \
	  args=$${run//,/ }; \
	  test=$${args%% *}; \
	  test=$${test#+test=}; \
	  ! $(call SIMULATE_FILES,$(ECO1_BENCH_FAULT)/files.f,dds_top_tb) $$args +period_ns=$(CLK_PERIOD_NS) \
	    > $(ECO1_BENCH_FAULT)/$$test.log 2>&1 || exit 1; \
	  grep -q "BENCH FAIL $$test" $(ECO1_BENCH_FAULT)/$$test.log || exit 1; \
	  grep -m 1 "mute[a-z_]*: 64 lanes do not change on the model's sample" $(ECO1_BENCH_FAULT)/$$test.log || exit 1; \
	done

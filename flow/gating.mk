# STALE RATE AND AMPLITUDE BITS

# Each patch holds one bit or one stage of release 1.3's rate or amplitude
# registers at its old value, as a clock gate whose enable misses that bit
# would. The bench's one-bit test that the patch names below must fail on
# every one, alone with the seed and register clock phase of its sign-off run,
# and in the case of the patched bit where the patch holds a bit. A stale
# delay line stage shows at the first amplitude, before the cases.
STALE := $(VERIF)/stale
STALE_CASES := \
  stale_tile_rate_bit_0:gate_rate:rate_bit_0 \
  stale_tile_rate_bit_17:gate_rate:rate_bit_17 \
  stale_tile_rate_bit_47:gate_rate:rate_bit_47 \
  stale_tile_amplitude_bit_0:gate_amplitude:amplitude_bit_0 \
  stale_tile_amplitude_stage_5:gate_amplitude: \
  stale_bank_9_rate_bit_3:gate_rate:rate_bit_3

# $(1) is the test: its seed and the run's other plusargs, from design.json.
stale_run_args = $$(python3 scripts/bench_test_args.py design.json $(1))

.PHONY: function-stale-fault

function-stale-fault: model/sine_table.hex
	mkdir -p $(STALE)
	for entry in $(STALE_CASES); do \
	  name=$$(echo $$entry | cut -d: -f1); \
	  test=$$(echo $$entry | cut -d: -f2); \
	  label=$$(echo $$entry | cut -d: -f3 | tr _ ' '); \
	  dir=$(STALE)/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/rtl; \
	  patch -s -p1 -d $$dir < tests/cases/$$name.patch || exit 1; \
	  ! diff -rq rtl $$dir/rtl > /dev/null || exit 1; \
	  printf '%s\n' $(KIT_RTL_MODELS) $(addprefix $$dir/,$(TOP_ALL_RTL)) tb/dds_top_tb.sv > $$dir/files.f; \
	  args=$(call stale_run_args,$$test) || exit 1; \
	  ! $(call SIMULATE_FILES,$$dir/files.f,dds_top_tb) $$args +period_ns=$(CLK_PERIOD_NS) \
	    < /dev/null > $$dir/sim.log 2>&1 || exit 1; \
	  grep -q "BENCH FAIL $$test" $$dir/sim.log || exit 1; \
	  echo "$$name: $$(grep -m 1 '^ERROR edge' $$dir/sim.log)"; \
	  grep -q "^ERROR edge [0-9]* ([0-9]*): $${label:+$$label [a-z]*: }sample word matches no expected state" \
	    $$dir/sim.log || exit 1; \
	done

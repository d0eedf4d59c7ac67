# STALE RATE AND AMPLITUDE BITS

# Each patch leaves one bit out of the enable of a rate or amplitude clock
# gate, or opens a stage B bank's gate one cycle before its word arrives. The
# bench's one-bit test that the patch names below must fail on every one,
# alone with the seed and register clock phase of its sign-off run, and in the
# case of the dropped bit where a label is given. The early bank keeps its old
# word at the first change after reset, before the cases start.
STALE := $(VERIF)/stale
STALE_CASES := \
  stale_tile_rate_bit_0:gate_rate:rate_bit_0 \
  stale_tile_rate_bit_17:gate_rate:rate_bit_17 \
  stale_tile_rate_bit_47:gate_rate:rate_bit_47 \
  stale_tile_amplitude_bit_0:gate_amplitude:amplitude_bit_0 \
  stale_tile_amplitude_stage_5:gate_amplitude:amplitude_bit_7 \
  stale_trunk_rate_bit_3:gate_rate:rate_bit_3 \
  stale_bank_9_early_change:gate_rate:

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

# CLOCK GATE TEST PINS

# Every clock gate's test pin must take scan_en, through buffers and inverter
# pairs only, so that no gate closes in a shift cycle. The tile's gate behind
# bc_enable is the one exception, as it also opens for test_mode. The check
# runs on the synthesized netlists of both levels and on the final ones. Each
# level's count of gates is fixed too, so that a gate lost in synthesis fails.
GATE_PINS := $(VERIF)/gate_test_pins
GATE_PINS_TILE := --top dds_tile --gates 12 --except 'u_clock_gate.u_icg=scan_en|test_mode'
GATE_PINS_TOP := --top dds_top --gates 36

# $(1) is the stage, $(2) the tile's netlist and $(3) the top's.
define gate_test_pins
	mkdir -p $(GATE_PINS)
	status=0; \
	python3 scripts/check_gate_test_pins.py --netlist $(2) $(GATE_PINS_TILE) --models $(KIT_CELL_MODELS) \
	  > $(GATE_PINS)/dds_tile_$(1).txt || status=1; \
	python3 scripts/check_gate_test_pins.py --netlist $(3) $(GATE_PINS_TOP) --models $(KIT_CELL_MODELS) \
	  > $(GATE_PINS)/dds_top_$(1).txt || status=1; \
	grep -h '^FAIL\|^GATE TEST PINS' $(GATE_PINS)/dds_tile_$(1).txt $(GATE_PINS)/dds_top_$(1).txt; \
	exit $$status
endef

.PHONY: check-gate-test-pins check-gate-test-pins-final check-gate-test-pins-fault

check-gate-test-pins: $(TILE)/synth/dds_tile.v $(TOP)/synth/dds_top.v
	$(call gate_test_pins,synth,$(TILE)/synth/dds_tile.v,$(TOP)/synth/dds_top.v)

check-gate-test-pins-final: $(TILE)/final/dds_tile.v $(TOP)/final/dds_top.v
	$(call gate_test_pins,final,$(TILE)/final/dds_tile.v,$(TOP)/final/dds_top.v)

# The check must fail on a tile whose rate gate has its test pin tied low.
check-gate-test-pins-fault: $(TILE)/synth/dds_tile.v
	mkdir -p $(GATE_PINS)/fault
	sed -e "/u_rate_gate\.u_icg /,/;/s/\.SE([^)]*)/.SE(1'b0)/" $< > $(GATE_PINS)/fault/dds_tile.v
	! cmp -s $< $(GATE_PINS)/fault/dds_tile.v
	! python3 scripts/check_gate_test_pins.py --netlist $(GATE_PINS)/fault/dds_tile.v $(GATE_PINS_TILE) \
	  --models $(KIT_CELL_MODELS) > $(GATE_PINS)/fault/check.log
	grep -m 1 '^FAIL u_rate_gate.u_icg: SE is tied to 0$$' $(GATE_PINS)/fault/check.log
	tail -1 $(GATE_PINS)/fault/check.log

# REVISION REGISTER

# Both top benches take the REVISION that they expect from the run. Every
# run of design.json names it, and make takes it from the first. A missing
# or unreadable value leaves the argument empty, and the benches stop on it.
EXPECTED_REVISION := $(shell python3 -c 'import json, re, sys; \
  print(re.search(r"\+revision=(\S*)", json.load(sys.stdin)["bench"]["plusargs"][0]).group(1))' < design.json 2> /dev/null)
REVISION_ARG := +revision=$(EXPECTED_REVISION)

# The top bench reads REVISION and its neighbours after every reset. The
# ports run also writes it, and the register port run covers each reset
# alone and both together, then the error mute across each reset. Both are
# the sign-off's runs, on the RTL at the grade's period.
REVISION := $(VERIF)/revision

.PHONY: function-revision function-revision-fault function-revision-plusarg-fault

function-revision: model/sine_table.hex
	mkdir -p $(REVISION)
	printf '%s\n' $(KIT_RTL_MODELS) $(TOP_ALL_RTL) tb/dds_top_tb.sv > $(REVISION)/files.f
	$(call SIMULATE_FILES,$(REVISION)/files.f,dds_top_tb) +test=ports,error_mute_ctrl +seed=6,16 \
	  +reg_phase_ns=2.1 +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) 2>&1 | tee $(REVISION)/ports.log | tail -2
	grep -q 'BENCH PASS' $(REVISION)/ports.log
	$(call SIMULATE_FILES,$(REVISION)/files.f,dds_top_tb) +test=reset_reg,error_mute_reset +seed=9,17 \
	  +reg_phase_ns=3.7 +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) 2>&1 | tee $(REVISION)/reset_reg.log | tail -2
	grep -q 'BENCH PASS' $(REVISION)/reset_reg.log

# The bench must fail on a register port whose tie cells give METAL 0x04.
function-revision-fault: model/sine_table.hex
	mkdir -p $(REVISION)/fault
	sed -e "s/METAL = 8'h00/METAL = 8'h04/" rtl/reg_if.sv > $(REVISION)/fault/reg_if.sv
	! cmp -s rtl/reg_if.sv $(REVISION)/fault/reg_if.sv
	printf '%s\n' $(KIT_RTL_MODELS) $(patsubst rtl/reg_if.sv,$(REVISION)/fault/reg_if.sv,$(TOP_ALL_RTL)) \
	  tb/dds_top_tb.sv > $(REVISION)/fault/files.f
	! $(call SIMULATE_FILES,$(REVISION)/fault/files.f,dds_top_tb) +test=reset_reg,error_mute_reset +seed=9,17 \
	  +reg_phase_ns=3.7 +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) > $(REVISION)/fault/reset_reg.log 2>&1
	grep -q 'BENCH FAIL reset_reg' $(REVISION)/fault/reset_reg.log
	grep -m 1 'REVISION reads $(shell printf %.6s04 $(EXPECTED_REVISION)), expected $(EXPECTED_REVISION)' $(REVISION)/fault/reset_reg.log

# Each bench must stop on a run that names no REVISION, and the four-state
# bench must fail on one that names another value than the RTL reads.
REVISION_PLUSARG := $(REVISION)/plusarg
OTHER_REVISION := $(shell printf %.6s01 $(EXPECTED_REVISION))

function-revision-plusarg-fault: model/sine_table.hex
	mkdir -p $(REVISION_PLUSARG)
	printf '%s\n' $(KIT_RTL_MODELS) $(TOP_ALL_RTL) tb/dds_top_tb.sv > $(REVISION_PLUSARG)/top.f
	! $(call SIMULATE_FILES,$(REVISION_PLUSARG)/top.f,dds_top_tb) +test=reset_reg,error_mute_reset +seed=9,17 \
	  +reg_phase_ns=3.7 +period_ns=$(CLK_PERIOD_NS) > $(REVISION_PLUSARG)/top.log 2>&1
	grep -q 'BENCH FAIL reset_reg' $(REVISION_PLUSARG)/top.log
	grep -m 1 'bench: no +revision plusarg with the expected REVISION' $(REVISION_PLUSARG)/top.log
	printf '%s\n' $(KIT_RTL_MODELS) $(TOP_ALL_RTL) tb/reset_x_top_tb.sv > $(REVISION_PLUSARG)/reset_x.f
	! $(call SIMULATE_FILES,$(REVISION_PLUSARG)/reset_x.f,reset_x_top_tb) +period_ns=$(CLK_PERIOD_NS) \
	  > $(REVISION_PLUSARG)/reset_x_none.log 2>&1
	grep -m 1 'RESET X FAIL bench: no +revision plusarg with the expected REVISION' $(REVISION_PLUSARG)/reset_x_none.log
	! $(call SIMULATE_FILES,$(REVISION_PLUSARG)/reset_x.f,reset_x_top_tb) +period_ns=$(CLK_PERIOD_NS) \
	  +revision=$(OTHER_REVISION) > $(REVISION_PLUSARG)/reset_x_other.log 2>&1
	grep -m 1 'RESET X FAIL REVISION reads $(EXPECTED_REVISION) after reset, expected $(OTHER_REVISION)' $(REVISION_PLUSARG)/reset_x_other.log

# ACKNOWLEDGE AFTER THE CORE RESET

# reg_ack may still rise on the third reg_clk edge after rst_n falls. The
# reset sweep must pass on a top whose register clock's copy of rst_n is one
# edge late, as in reset-order, and fail on one that is two edges late.
SWEEP_LATE := $(VERIF)/reset_sweep_late
TWO_EDGES_LATE := s/^  assign reg_core_rst_n = reg_core_sync_n;/  logic [1:0] reg_core_late_n;\n\n  always_ff @(posedge reg_clk) begin\n    reg_core_late_n <= {reg_core_late_n[0], reg_core_sync_n};\n  end\n\n  assign reg_core_rst_n = reg_core_late_n[1];/

# $(1) is the folder, $(2) the sed script for the reset synchronizer.
define sweep_late_files
	mkdir -p $(1)
	sed -e '$(2)' rtl/rst_sync.sv > $(1)/rst_sync.sv
	! cmp -s rtl/rst_sync.sv $(1)/rst_sync.sv
	printf '%s\n' $(KIT_RTL_MODELS) $(patsubst rtl/rst_sync.sv,$(1)/rst_sync.sv,$(TOP_ALL_RTL)) \
	  tb/dds_top_tb.sv > $(1)/files.f
endef

.PHONY: reset-sweep-late reset-sweep-late-fault

reset-sweep-late: model/sine_table.hex
	$(call sweep_late_files,$(SWEEP_LATE),$(LATE_COPY))
	$(call SIMULATE_FILES,$(SWEEP_LATE)/files.f,dds_top_tb) +test=reset_sweep +seed=8 \
	  +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) 2>&1 | tee $(SWEEP_LATE)/sim.log | tail -2
	grep -q 'BENCH PASS' $(SWEEP_LATE)/sim.log

reset-sweep-late-fault: model/sine_table.hex
	$(call sweep_late_files,$(SWEEP_LATE)/fault,$(TWO_EDGES_LATE))
	! $(call SIMULATE_FILES,$(SWEEP_LATE)/fault/files.f,dds_top_tb) +test=reset_sweep +seed=8 \
	  +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) > $(SWEEP_LATE)/fault/sim.log 2>&1
	grep -q 'BENCH FAIL reset_sweep' $(SWEEP_LATE)/fault/sim.log
	grep -m 1 'reg_ack rose on reg_clk edge 4 after rst_n fell' $(SWEEP_LATE)/fault/sim.log

# ERROR MUTE

# Each sign-off run that holds an error-mute test must get through its first
# test and then fail in the error-mute test, at its first mute, on a register
# port whose error mute is tied off. Each run names the REVISION itself.
ERROR_MUTE_FAULT := $(VERIF)/error_mute_fault
ERROR_MUTE_OFF := s/^  assign error_mute = ctrl_mute_on_error & (bsn_error | frame_error);/  assign error_mute = 1'b0;/

.PHONY: function-error-mute-fault

# The loop reads the runs on standard input, so the simulator gets none.
function-error-mute-fault: model/sine_table.hex
	mkdir -p $(ERROR_MUTE_FAULT)
	sed -e "$(ERROR_MUTE_OFF)" rtl/reg_if.sv > $(ERROR_MUTE_FAULT)/reg_if.sv
	! cmp -s rtl/reg_if.sv $(ERROR_MUTE_FAULT)/reg_if.sv
	printf '%s\n' $(KIT_RTL_MODELS) $(patsubst rtl/reg_if.sv,$(ERROR_MUTE_FAULT)/reg_if.sv,$(TOP_ALL_RTL)) \
	  tb/dds_top_tb.sv > $(ERROR_MUTE_FAULT)/files.f
	python3 -c 'import json, sys; print("\n".join(run for run in json.load(sys.stdin)["bench"]["plusargs"] if "error_mute" in run))' \
	  < design.json > $(ERROR_MUTE_FAULT)/runs.txt
	test $$(wc -l < $(ERROR_MUTE_FAULT)/runs.txt) -eq 5
	while read -r args; do \
	  tests=$$(echo "$$args" | sed -e 's/^+test=//' -e 's/ .*//'); \
	  first=$${tests%%,*}; \
	  test=$$(echo "$$tests" | tr ',' '\n' | grep '^error_mute'); \
	  log=$(ERROR_MUTE_FAULT)/$$test.log; \
	  ! $(call SIMULATE_FILES,$(ERROR_MUTE_FAULT)/files.f,dds_top_tb) $$args +period_ns=$(CLK_PERIOD_NS) \
	    < /dev/null > $$log 2>&1 || exit 1; \
	  grep -q "^$$first: [0-9]* core edges" $$log || exit 1; \
	  grep -q "BENCH FAIL $$test" $$log || exit 1; \
	  grep -m 1 "mute[a-z_]*: 64 lanes do not change on the model's sample" $$log || exit 1; \
	done < $(ERROR_MUTE_FAULT)/runs.txt

# TILE INPUT BITS

# The extra bench of both tile configurations, with the runs that the grade's
# configuration gives it. Each bit of rate, amplitude and tile index changes
# alone, and every word is one whose samples the stale value would change.
TILE_BITS := $(VERIF)/tile_bits
TILE_BITS_BENCH := tb/dds_tile_bits_tb.sv
TILE_BITS_RUNS = python3 -c 'import sys, tomllib; \
  print("\n".join(run for bench in tomllib.load(sys.stdin.buffer).get("extra_bench", []) \
  if bench["top"] == "dds_tile_bits_tb" for run in bench["plusargs"]))' < $(TILE_CONFIG)

.PHONY: function-tile-bits function-tile-bits-fault

# The loop reads the runs on standard input, so the simulator gets none.
function-tile-bits: model/sine_table.hex
	mkdir -p $(TILE_BITS)
	$(TILE_BITS_RUNS) > $(TILE_BITS)/runs.txt
	test -s $(TILE_BITS)/runs.txt
	printf '%s\n' $(KIT_RTL_MODELS) $(TILE_RTL) $(TILE_BITS_BENCH) > $(TILE_BITS)/files.f
	while read -r args; do \
	  log=$(TILE_BITS)/$$(echo "$$args" | tr -d '+' | tr ' ' '_').log; \
	  $(call SIMULATE_FILES,$(TILE_BITS)/files.f,dds_tile_bits_tb) $$args +period_ns=$(CLK_PERIOD_NS) \
	    < /dev/null > $$log 2>&1 || exit 1; \
	  grep -m 1 '^checked [0-9]* of' $$log || exit 1; \
	  ! grep -q 'BENCH FAIL' $$log || exit 1; \
	  grep -q '^BENCH PASS' $$log || exit 1; \
	done < $(TILE_BITS)/runs.txt

# The first run must fail on a tile whose rate gate compares bit 1 inverted,
# which leaves the rate register stale when that bit alone changes.
TILE_BITS_FAULT := $(TILE_BITS)/fault

function-tile-bits-fault: model/sine_table.hex
	rm -rf $(TILE_BITS_FAULT)
	mkdir -p $(TILE_BITS_FAULT)
	cp -r rtl $(TILE_BITS_FAULT)/rtl
	patch -s -p1 -d $(TILE_BITS_FAULT) < tests/cases/tile_rate_compare_bit_1.patch
	! diff -rq rtl $(TILE_BITS_FAULT)/rtl > /dev/null
	printf '%s\n' $(KIT_RTL_MODELS) $(addprefix $(TILE_BITS_FAULT)/,$(TILE_RTL)) $(TILE_BITS_BENCH) \
	  > $(TILE_BITS_FAULT)/files.f
	$(TILE_BITS_RUNS) > $(TILE_BITS_FAULT)/runs.txt
	head -1 $(TILE_BITS_FAULT)/runs.txt > $(TILE_BITS_FAULT)/run.txt
	test -s $(TILE_BITS_FAULT)/run.txt
	! $(call SIMULATE_FILES,$(TILE_BITS_FAULT)/files.f,dds_tile_bits_tb) $$(cat $(TILE_BITS_FAULT)/run.txt) \
	  +period_ns=$(CLK_PERIOD_NS) > $(TILE_BITS_FAULT)/sim.log 2>&1
	grep -m 1 'BENCH FAIL [0-9]* errors, first at rate bit 1 \(set\|cleared\)$$' $(TILE_BITS_FAULT)/sim.log

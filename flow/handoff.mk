# HAND-OFF VIEWS

# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels,
# the flat timing reports and the lane-alignment results, gathered from the
# final layouts into one folder for each grade, with a manifest.
HANDOFF := $(BUILD)/handoff$(SUFFIX)

.PHONY: views-top handoff handoff-grade

views-top: $(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib $(TOP)/views/dds_top_ff.lib

$(TOP)/views/inputs.sha: $(TOP)/final/dds_top.odb $(TOP)/final/dds_top_ss.spef $(TOP)/final/dds_top_tt.spef \
    $(TOP)/final/dds_top_ff.spef $(TOP_SDC) flow/kit.tcl $(TOP_SETTINGS) flow/top/views.tcl \
    $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib $(TILE)/views/dds_tile_ff.lib FORCE
	$(call stamp,$(PNR))

$(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib $(TOP)/views/dds_top_ff.lib &: \
    $(TOP)/views/inputs.sha
	grep -v set_driving_cell $(TOP_SDC) > $(@D)/dds_top.views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PNR) flow/top/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done

# HAND-OFF CONSTRAINTS

# The mode SDCs as the timer applied them to the final layout, so that a chip
# flow can read them without the sign-off command's SDC library. Each level,
# mode and corner has its own file (dds_top.func.ss.sdc), because the
# reference pin of the port budgets differs between the corners. The sessions
# read the parasitics of the level's sign-off run, so that run comes first.
SDC_MODES := func shift
SDC_CORNERS := ss ff
sdc_files = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(1)/$(2).$(mode).$(corner).sdc))

# $(1) is the level, $(2) its folder.
define resolve_sdc
	for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	  name=$(1).$$mode.$$corner; sdc=constraints/$(1).$$mode.sdc; \
	  [ $$mode = func ] && sdc=$(call mode_sdc,$(1),func); \
	  HANDOFF_BUILD=$(BUILD) HANDOFF_SUFFIX=$(SUFFIX) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$${corner^^} HANDOFF_SDC=$$sdc \
	    HANDOFF_OUT=$(2)/views/$$name.sdc $(PNR) flow/handoff_sdc.tcl > $(2)/views/$$name.log 2>&1 || \
	    { tail -5 $(2)/views/$$name.log; exit 1; }; \
	done; done
endef

.PHONY: handoff-sdc handoff-sdc-tile handoff-sdc-top

handoff-sdc: handoff-sdc-tile handoff-sdc-top

handoff-sdc-tile: $(TILE)/final/dds_tile.odb
	$(call resolve_sdc,dds_tile,$(TILE))

handoff-sdc-top: $(TOP)/final/dds_top.odb views-tile
	$(call resolve_sdc,dds_top,$(TOP))

# One session of $(1) at corner $(2) on the SDC $(3), with the table $(4).tsv.
port_slack = HANDOFF_BUILD=$(BUILD) HANDOFF_SUFFIX=$(SUFFIX) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_SLACK=$(4).tsv \
  $(PNR) flow/port_slack.tcl > $(4).log 2>&1 || { echo "FAIL $(1): session stopped, see $(4).log"; stopped=1; }

# Each written SDC is read back in a fresh session, and so is the committed
# one, on the same layout and parasitics. Every port's worst setup and hold
# slack must agree within 0.1 ps. $(1) is the level, $(2) the folder of the
# written SDCs and $(3) that of the tables.
define check_sdc
	stopped=0; mkdir -p $(3); \
	for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	  name=$(1).$$mode.$$corner; sdc=constraints/$(1).$$mode.sdc; \
	  [ $$mode = func ] && sdc=$(call mode_sdc,$(1),func); \
	  $(call port_slack,$(1),$${corner^^},$$sdc,$(3)/$$name.committed); \
	  $(call port_slack,$(1),$${corner^^},$(2)/$$name.sdc,$(3)/$$name.written); \
	done; done; \
	$(PYTHON_EXE) scripts/check_sdc.py --level $(1) --written $(2) --tables $(3) && [ $$stopped = 0 ]
endef

# VIEWS CHECK

# Both levels' Liberty, constraints and session logs, their LEF against
# their GDS on the platform's layer map, and the written SDCs against the
# committed ones.
PYTHON_EXE ?= python3
LAYER_MAP := $(PLATFORM)/KLayout/asap7.lyt
VIEWS_FAULT := $(BUILD)/views_fault$(SUFFIX)

.PHONY: check-views check-views-fault

check-views: gds-tile views-tile gds-top views-top handoff-sdc
	status=0; \
	$(PYTHON_EXE) scripts/check_views.py --level dds_tile --views $(TILE)/views --sdc $(TILE_SDC) \
	  --gds $(TILE)/final/dds_tile.gds --tech $(LAYER_MAP) || status=1; \
	$(PYTHON_EXE) scripts/check_views.py --level dds_top --views $(TOP)/views --sdc $(TOP_SDC) \
	  --gds $(TOP)/final/dds_top.gds --tech $(LAYER_MAP) || status=1; \
	{ $(call check_sdc,dds_tile,$(TILE)/views,$(TILE)/views/sdc_check); } || status=1; \
	{ $(call check_sdc,dds_top,$(TOP)/views,$(TOP)/views/sdc_check); } || status=1; \
	exit $$status

# The check must fail on a copy of the tile's views with a driving cell in
# the views SDC, an SS library in the FF session, the SS model as the FF one
# and bc_mute moved one M5 track east in the LEF, onto bc_phase_reset. The
# constraints check must fail on a written SDC that still sources the
# sign-off's SDC library, and on one whose bc_mute budget is 15 ps longer.
SDC_FAULT := $(BUILD)/sdc_fault$(SUFFIX)

check-views-fault: gds-tile views-tile handoff-sdc-tile
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	cp $(TILE)/views/dds_tile.views.sdc $(TILE)/views/views_*.log $(TILE)/views/dds_tile_*.lib $(VIEWS_FAULT)/
	cat tests/cases/views_driving_cell.sdc >> $(VIEWS_FAULT)/dds_tile.views.sdc
	cat tests/cases/views_second_corner.log >> $(VIEWS_FAULT)/views_FF.log
	cp $(TILE)/views/dds_tile_ss.lib $(VIEWS_FAULT)/dds_tile_ff.lib
	awk '$$1 == "PIN" { pin = $$2 } pin == "bc_mute" && $$1 == "RECT" { $$2 += 0.192; $$4 += 0.192; pin = "" } { print }' \
	  $(TILE)/views/dds_tile.lef > $(VIEWS_FAULT)/dds_tile.lef
	! cmp -s $(TILE)/views/dds_tile.lef $(VIEWS_FAULT)/dds_tile.lef
	! $(PYTHON_EXE) scripts/check_views.py --level dds_tile --views $(VIEWS_FAULT) --sdc $(TILE_SDC) \
	  --gds $(TILE)/final/dds_tile.gds --tech $(LAYER_MAP) > $(VIEWS_FAULT)/check.log
	grep -q 'dds_tile.views.sdc sets a driving cell' $(VIEWS_FAULT)/check.log
	grep -q 'views_FF.log reads asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, a library of SS' $(VIEWS_FAULT)/check.log
	grep -q 'dds_tile_ff.lib holds the library dds_tile_ss' $(VIEWS_FAULT)/check.log
	grep -q 'not faster at FF than at TT and SS' $(VIEWS_FAULT)/check.log
	grep -q 'LEF pins bc_mute and bc_phase_reset share the rectangle' $(VIEWS_FAULT)/check.log
	grep -q 'GDS pin shape .* on M5 is no LEF pin' $(VIEWS_FAULT)/check.log
	grep -q 'LEF pin bc_mute has no GDS label' $(VIEWS_FAULT)/check.log
	tail -1 $(VIEWS_FAULT)/check.log
	rm -rf $(SDC_FAULT)
	mkdir -p $(SDC_FAULT)/sourced $(SDC_FAULT)/budget
	cp $(call sdc_files,$(TILE)/views,dds_tile) $(SDC_FAULT)/sourced/
	cp $(call sdc_files,$(TILE)/views,dds_tile) $(SDC_FAULT)/budget/
	cat tests/cases/sdc_sourced.sdc $(TILE)/views/dds_tile.func.ss.sdc > $(SDC_FAULT)/sourced/dds_tile.func.ss.sdc
	! { $(call check_sdc,dds_tile,$(SDC_FAULT)/sourced,$(SDC_FAULT)/sourced/tables); } > $(SDC_FAULT)/sourced.log
	grep -q 'dds_tile.func.ss.sdc line 3 names /opt' $(SDC_FAULT)/sourced.log
	grep -q 'dds_tile.func.ss.sdc line 3 sources a file' $(SDC_FAULT)/sourced.log
	tail -1 $(SDC_FAULT)/sourced.log
	sed -e 's/^set_input_delay 250\.000000 \(.* -max .*\[get_ports {bc_mute}\]\)$$/set_input_delay 265.000000 \1/' \
	  $(TILE)/views/dds_tile.func.ss.sdc > $(SDC_FAULT)/budget/dds_tile.func.ss.sdc
	! cmp -s $(TILE)/views/dds_tile.func.ss.sdc $(SDC_FAULT)/budget/dds_tile.func.ss.sdc
	! { $(call check_sdc,dds_tile,$(SDC_FAULT)/budget,$(SDC_FAULT)/budget/tables); } > $(SDC_FAULT)/budget.log
	grep -q 'func SS: bc_mute setup slack .* 15.0000 ps apart' $(SDC_FAULT)/budget.log
	tail -1 $(SDC_FAULT)/budget.log

# LANE ALIGNMENT

# The top bench's alignment test on the RTL, at the grade's period. Every
# event must report all 64 lanes, and every lane must pass.
LANE_ALIGNMENT := $(VERIF)/lane_alignment

.PHONY: lane-alignment lane-alignment-fault

lane-alignment: model/sine_table.hex
	mkdir -p $(LANE_ALIGNMENT)
	rm -f $(LANE_ALIGNMENT)/lane_alignment.txt
	printf '%s\n' $(KIT_RTL_MODELS) $(TOP_ALL_RTL) tb/dds_top_tb.sv > $(LANE_ALIGNMENT)/files.f
	$(call SIMULATE_FILES,$(LANE_ALIGNMENT)/files.f,dds_top_tb) +test=alignment +seed=4 +period_ns=$(CLK_PERIOD_NS) \
	  $(REVISION_ARG) 2>&1 | tee $(LANE_ALIGNMENT)/sim.log
	python3 scripts/lane_alignment.py --log $(LANE_ALIGNMENT)/sim.log --out $(LANE_ALIGNMENT)/lane_alignment.txt

# The parser must pass a clean four-lane log and fail one with a failing
# lane, a missing lane, a missing event, a line of another form and a bench
# that failed.
lane-alignment-fault:
	mkdir -p $(LANE_ALIGNMENT)/fault
	python3 scripts/lane_alignment.py --lanes 4 --log tests/cases/lane_alignment_pass.log \
	  --out $(LANE_ALIGNMENT)/fault/pass.txt
	! python3 scripts/lane_alignment.py --lanes 4 --log tests/cases/lane_alignment_fault.log \
	  --out $(LANE_ALIGNMENT)/fault/fault.txt
	grep -q 'FAIL mute_off lane 2 FAIL' $(LANE_ALIGNMENT)/fault/fault.txt
	grep -q 'event reversal has 3 of 4 lanes (missing 3)' $(LANE_ALIGNMENT)/fault/fault.txt
	grep -q 'event sync_only has no result' $(LANE_ALIGNMENT)/fault/fault.txt
	grep -q 'is not an alignment result: ALIGN mute:' $(LANE_ALIGNMENT)/fault/fault.txt
	grep -q 'has no BENCH PASS line' $(LANE_ALIGNMENT)/fault/fault.txt

# GATHERING

# The flat timing reports come from the top's sign-off step, so they are
# checked here rather than made again. RUN names the recorded run.
RUN ?= local

handoff-grade: gds-tile views-tile gds-top views-top check-views lane-alignment
	for corner in SS FF; do \
	  grep -q "^flat timing $$corner: 0 failures" $(FLAT)/timing_$$corner.rpt || \
	    { echo "FAIL $(FLAT)/timing_$$corner.rpt is missing or not clean: make flat-timing"; exit 1; }; \
	  grep -q "^flat timing $$corner shift: 0 failures" $(FLAT)/timing_shift_$$corner.rpt || \
	    { echo "FAIL $(FLAT)/timing_shift_$$corner.rpt is missing or not clean: make flat-timing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TILE)/final/dds_tile.gds $(TILE)/final/dds_tile.v $(TILE)/final/dds_tile_*.spef $(HANDOFF)/
	cp $(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib \
	  $(TILE)/views/dds_tile_ff.lib $(HANDOFF)/
	cp $(TOP)/final/dds_top.gds $(TOP)/final/dds_top.v $(TOP)/final/dds_top_*.spef $(HANDOFF)/
	cp $(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib \
	  $(TOP)/views/dds_top_ff.lib $(HANDOFF)/
	cp $(call sdc_files,$(TILE)/views,dds_tile) $(call sdc_files,$(TOP)/views,dds_top) $(HANDOFF)/
	cp $(FLAT)/timing_SS.rpt $(HANDOFF)/dds_top_flat_timing_SS.rpt
	cp $(FLAT)/timing_FF.rpt $(HANDOFF)/dds_top_flat_timing_FF.rpt
	cp $(LANE_ALIGNMENT)/lane_alignment.txt $(HANDOFF)/dds_top_lane_alignment.txt
	python3 scripts/write_manifest.py --run $(RUN) $(HANDOFF)
	cat $(HANDOFF)/MANIFEST.txt

# Both grades, each in its own make with the grade on the command line, and
# then their abstracts against each other. The final layouts and GDS of both
# levels are taken as they stand (make -o), so that a changed source never
# starts a layout run from here. The views, constraints and alignment still
# follow them as in make signoff.
handoff_layouts = $(foreach level,dds_tile dds_top,$(foreach file,$(addprefix $(BUILD)/$(level)$(1)/final/$(level), \
  .def .odb .v _power.v _ss.spef _tt.spef _ff.spef .gds),-o $(file)))

handoff:
	$(MAKE) --no-print-directory GRADE= $(call handoff_layouts,) handoff-grade
	$(MAKE) --no-print-directory GRADE=1250 $(call handoff_layouts,_1250) handoff-grade
	$(MAKE) --no-print-directory GRADE= check-grade-outline

# FULL SIGN-OFF

# Both levels from the RTL to GDS, the whole sign-off of each, the project's
# own checks of the targets that sign-off does not measure, each of those
# checks once on a bad input, and the hand-off views.
OWN_CHECKS := utilization-tile vt-share-tile check-leaf-spans-tile equiv-tile equiv-release-tile equiv-top scan-shift-tile \
  scan-shift-top reset-x-tile reset-x-top reset-order flat-timing skew-tiles ir-levels check-channels-top \
  function-bc-pipe ramp-counters check-spares-tile check-spares-top spare-trial eco-reach function-revision \
  reset-sweep-late power-units check-gate-test-pins check-gate-test-pins-final function-tile-bits

FAULT_CHECKS := check-leaf-spans-fault equiv-top-fault equiv-release-tile-fault scan-shift-tile-fault reset-x-tile-fault \
  reset-x-top-fault flat-timing-fault skew-tiles-fault ir-levels-fault check-channels-top-fault check-views-fault \
  lane-alignment-fault bump-sources-fault function-bc-pipe-fault ramp-counters-fault reset-order-fault \
  check-spares-fault eco-reach-fault function-revision-fault function-revision-plusarg-fault function-error-mute-fault \
  reset-sweep-late-fault power-units-fault function-stale-fault check-gate-test-pins-fault function-tile-bits-fault

# Both speed grades, one after the other, then the checks between them, the
# proofs of each level's RTL against release 1.5.1's and the proofs of the
# tile's two stage 2 compare mutants.
GRADE_STEPS := signoff-tile signoff-top $(OWN_CHECKS) $(FAULT_CHECKS) handoff-grade

.PHONY: signoff
signoff:
	scripts/run_steps.sh $(GRADE_STEPS) $(addsuffix @1250,$(GRADE_STEPS)) check-grade-outline check-grade-outline-fault \
	  equiv-rtl-base equiv-rtl-base-fault proof-tile-stage2-compares proof-tile-stage2-compares-fault

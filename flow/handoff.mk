# HAND-OFF VIEWS

# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels,
# the flat timing reports and the lane-alignment results, gathered from the
# final layouts into one folder with a manifest.
HANDOFF := $(BUILD)/handoff

.PHONY: views-top handoff

views-top: $(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib $(TOP)/views/dds_top_ff.lib

$(TOP)/views/inputs.sha: $(TOP)/final/dds_top.odb $(TOP)/final/dds_top_ss.spef $(TOP)/final/dds_top_tt.spef \
    $(TOP)/final/dds_top_ff.spef constraints/dds_top.func.sdc flow/kit.tcl flow/top/settings.tcl flow/top/views.tcl \
    $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib $(TILE)/views/dds_tile_ff.lib FORCE
	$(call stamp,$(PNR))

$(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib $(TOP)/views/dds_top_ff.lib &: \
    $(TOP)/views/inputs.sha
	grep -v set_driving_cell constraints/dds_top.func.sdc > $(@D)/dds_top.views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PNR) flow/top/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done

# VIEWS CHECK

# Both levels' Liberty, constraints and session logs, and their LEF against
# their GDS on the platform's layer map.
PYTHON_EXE ?= python3
LAYER_MAP := $(PLATFORM)/KLayout/asap7.lyt
VIEWS_FAULT := $(BUILD)/views_fault

.PHONY: check-views check-views-fault

check-views: gds-tile views-tile gds-top views-top
	status=0; \
	$(PYTHON_EXE) scripts/check_views.py --level dds_tile --views $(TILE)/views --sdc constraints/dds_tile.func.sdc \
	  --gds $(TILE)/final/dds_tile.gds --tech $(LAYER_MAP) || status=1; \
	$(PYTHON_EXE) scripts/check_views.py --level dds_top --views $(TOP)/views --sdc constraints/dds_top.func.sdc \
	  --gds $(TOP)/final/dds_top.gds --tech $(LAYER_MAP) || status=1; \
	exit $$status

# The check must fail on a copy of the tile's views with a driving cell in
# the views SDC, an SS library in the FF session, the SS model as the FF one
# and bc_mute moved one M5 track east in the LEF, onto bc_phase_reset.
check-views-fault: gds-tile views-tile
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	cp $(TILE)/views/dds_tile.views.sdc $(TILE)/views/views_*.log $(TILE)/views/dds_tile_*.lib $(VIEWS_FAULT)/
	cat tests/cases/views_driving_cell.sdc >> $(VIEWS_FAULT)/dds_tile.views.sdc
	cat tests/cases/views_second_corner.log >> $(VIEWS_FAULT)/views_FF.log
	cp $(TILE)/views/dds_tile_ss.lib $(VIEWS_FAULT)/dds_tile_ff.lib
	awk '$$1 == "PIN" { pin = $$2 } pin == "bc_mute" && $$1 == "RECT" { $$2 += 0.192; $$4 += 0.192; pin = "" } { print }' \
	  $(TILE)/views/dds_tile.lef > $(VIEWS_FAULT)/dds_tile.lef
	! cmp -s $(TILE)/views/dds_tile.lef $(VIEWS_FAULT)/dds_tile.lef
	! $(PYTHON_EXE) scripts/check_views.py --level dds_tile --views $(VIEWS_FAULT) --sdc constraints/dds_tile.func.sdc \
	  --gds $(TILE)/final/dds_tile.gds --tech $(LAYER_MAP) > $(VIEWS_FAULT)/check.log
	grep -q 'dds_tile.views.sdc sets a driving cell' $(VIEWS_FAULT)/check.log
	grep -q 'views_FF.log reads asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, a library of SS' $(VIEWS_FAULT)/check.log
	grep -q 'dds_tile_ff.lib holds the library dds_tile_ss' $(VIEWS_FAULT)/check.log
	grep -q 'not faster at FF than at TT and SS' $(VIEWS_FAULT)/check.log
	grep -q 'LEF pins bc_mute and bc_phase_reset share the rectangle' $(VIEWS_FAULT)/check.log
	grep -q 'GDS pin shape .* on M5 is no LEF pin' $(VIEWS_FAULT)/check.log
	grep -q 'LEF pin bc_mute has no GDS label' $(VIEWS_FAULT)/check.log
	tail -1 $(VIEWS_FAULT)/check.log

# LANE ALIGNMENT

# The top bench's alignment test on the RTL. Every event must report all 64
# lanes, and every lane must pass.
LANE_ALIGNMENT := $(VERIF)/lane_alignment

.PHONY: lane-alignment lane-alignment-fault

lane-alignment: model/sine_table.hex
	mkdir -p $(LANE_ALIGNMENT)
	rm -f $(LANE_ALIGNMENT)/lane_alignment.txt
	printf '%s\n' $(KIT_GATE_MODEL) $(TOP_ALL_RTL) tb/dds_top_tb.sv > $(LANE_ALIGNMENT)/files.f
	$(call SIMULATE_FILES,$(LANE_ALIGNMENT)/files.f,dds_top_tb) +test=alignment +seed=4 2>&1 \
	  | tee $(LANE_ALIGNMENT)/sim.log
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

handoff: gds-tile views-tile gds-top views-top check-views lane-alignment
	for corner in SS FF; do \
	  grep -q "^flat timing $$corner: 0 failures" $(FLAT)/timing_$$corner.rpt || \
	    { echo "FAIL $(FLAT)/timing_$$corner.rpt is missing or not clean: make flat-timing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TILE)/final/dds_tile.gds $(TILE)/final/dds_tile.v $(TILE)/final/dds_tile_*.spef $(HANDOFF)/
	cp $(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib \
	  $(TILE)/views/dds_tile_ff.lib $(HANDOFF)/
	cp $(TOP)/final/dds_top.gds $(TOP)/final/dds_top.v $(TOP)/final/dds_top_*.spef $(HANDOFF)/
	cp $(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib \
	  $(TOP)/views/dds_top_ff.lib $(HANDOFF)/
	cp constraints/dds_tile.func.sdc constraints/dds_tile.shift.sdc constraints/dds_top.func.sdc \
	  constraints/dds_top.shift.sdc $(HANDOFF)/
	cp $(FLAT)/timing_SS.rpt $(HANDOFF)/dds_top_flat_timing_SS.rpt
	cp $(FLAT)/timing_FF.rpt $(HANDOFF)/dds_top_flat_timing_FF.rpt
	cp $(LANE_ALIGNMENT)/lane_alignment.txt $(HANDOFF)/dds_top_lane_alignment.txt
	python3 scripts/write_manifest.py --run $(RUN) $(HANDOFF)
	cat $(HANDOFF)/MANIFEST.txt

# FULL SIGN-OFF

# Both levels from the RTL to GDS, the whole sign-off of each, the project's
# own checks of the targets that sign-off does not measure, each of those
# checks once on a bad input, and the hand-off views.
OWN_CHECKS := utilization-tile vt-share-tile equiv-tile equiv-top scan-shift-tile scan-shift-top reset-x-tile \
  reset-x-top flat-timing skew-tiles ir-levels check-channels-top

FAULT_CHECKS := equiv-top-fault scan-shift-tile-fault reset-x-tile-fault reset-x-top-fault flat-timing-fault \
  skew-tiles-fault ir-levels-fault check-channels-top-fault check-views-fault lane-alignment-fault bump-sources-fault

.PHONY: signoff
signoff:
	scripts/run_steps.sh signoff-tile signoff-top $(OWN_CHECKS) $(FAULT_CHECKS) handoff

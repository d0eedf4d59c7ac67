# TOP FROM THE CLOCK TREE ON

.PHONY: cts-top route-top eco-top final-top gds-top picture-top-final check-channels-top signoff-top

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LATE := $(FLOW_COMMON) $(TOP_SETTINGS) flow/top/common.tcl $(TOP_SDC) \
  $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_ff.lib

cts-top: $(TOP)/cts/dds_top.odb
route-top: $(TOP)/route/dds_top.odb
eco-top: $(TOP)/eco/dds_top.odb
final-top: $(TOP)/final/dds_top.def
gds-top: $(TOP)/final/dds_top.gds
picture-top-final: $(TOP)/final/dds_top.png

$(TOP)/cts/inputs.sha: $(TOP)/place/dds_top.odb $(TOP_LATE) flow/top/trunk.tcl flow/top/cts.tcl FORCE
	$(call stamp,$(PNR))

$(TOP)/cts/dds_top.odb: $(TOP)/cts/inputs.sha
	$(PNR) flow/top/cts.tcl 2>&1 | tee $(@D)/cts.log

$(TOP)/route/inputs.sha: $(TOP)/cts/dds_top.odb $(TOP_LATE) flow/top/route.tcl FORCE
	$(call stamp,$(PNR))

$(TOP)/route/dds_top.odb: $(TOP)/route/inputs.sha
	$(PNR) flow/top/route.tcl 2>&1 | tee $(@D)/route.log

$(TOP)/eco/inputs.sha: $(TOP)/route/dds_top.odb $(TOP_LATE) flow/top/eco.tcl FORCE
	$(call stamp,$(PNR))

$(TOP)/eco/dds_top.odb: $(TOP)/eco/inputs.sha
	$(PNR) flow/top/eco.tcl 2>&1 | tee $(@D)/eco.log

$(TOP)/final/inputs.sha: $(TOP)/eco/dds_top.odb $(TOP_LATE) flow/top/finish.tcl FORCE
	$(call stamp,$(PNR))

TOP_FINAL := $(addprefix $(TOP)/final/dds_top,.def .odb .v _power.v _ss.spef _tt.spef _ff.spef)

$(TOP_FINAL) &: $(TOP)/final/inputs.sha
	$(PNR) flow/top/finish.tcl 2>&1 | tee $(@D)/finish.log

# The tiles come in from their own GDS as instances, like the kit's cells.
TOP_CELL_LEF := $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/final/dds_top.gds: $(TOP)/final/dds_top.def $(TILE)/final/dds_tile.gds $(TILE)/views/dds_tile.lef flow/gds.py
	python3 flow/gds.py --def $< --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEF) $(TILE)/views/dds_tile.lef \
	  --cells $(TOP_CELL_GDS) $(TILE)/final/dds_tile.gds \
	  --out $@ 2>&1 | tee $(@D)/gds.log

$(TOP)/final/dds_top.png: $(TOP)/final/dds_top.def $(TILE)/views/dds_tile.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_LEF=$(TILE)/views/dds_tile.lef \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

# OWN CHECKS ACROSS THE LEVELS

.PHONY: flat-timing flat-timing-fault skew-tiles skew-tiles-fault ir-levels ir-levels-fault check-channels-top-fault

FLAT := $(TOP)/flat
STA := sta -no_splash -threads $(THREADS) -exit

# The tool include names the flat timer, and OpenSTA stands in without it.
FLAT_TIMER ?= $(STA)

# Flat timing reads the netlists and parasitics of both levels' sign-off runs.
FLAT_RUNS := FLAT_TOP_RUN=$(TOP)/signoff FLAT_TILE_RUN=$(TILE)/signoff FLAT_SDC=$(TOP_SDC)
FLAT_INPUTS := scripts/flat_design.tcl $(TOP_SDC)

# Every setup and hold path of the top with its 16 tiles, flat, at both
# corners and in both modes, with the broadcast, mute and phase-reset paths
# into every tile listed apart in the functional report.
flat-timing: $(FLAT_INPUTS) $(call mode_sdc,dds_top,shift) scripts/flat_timing.tcl
	mkdir -p $(FLAT)
	status=0; for corner in SS FF; do \
	  $(FLAT_RUNS) FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT)/timing_$$corner.rpt $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(FLAT)/timing_$$corner.log 2>&1 || status=1; \
	  tail -1 $(FLAT)/timing_$$corner.rpt; \
	  $(FLAT_RUNS) FLAT_SDC=$(call mode_sdc,dds_top,shift) FLAT_MODE=shift FLAT_CORNER=$$corner \
	    FLAT_REPORT=$(FLAT)/timing_shift_$$corner.rpt $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(FLAT)/timing_shift_$$corner.log 2>&1 || status=1; \
	  tail -1 $(FLAT)/timing_shift_$$corner.rpt; \
	done; exit $$status

# The check must fail on a tile whose bus has no timed path, on a mute
# path that misses its bound, and on a setup and a hold path inside a tile
# that miss theirs.
flat-timing-fault: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(FLAT)/fault
	! $(FLAT_RUNS) FLAT_CORNER=SS FLAT_REPORT=$(FLAT)/fault/timing_SS.rpt FLAT_EXTRA_SDC=tests/cases/flat_timing_fault.sdc \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT)/fault/timing_SS.log 2>&1
	grep -q 'FAIL u_tile_5 bc_freq: no setup path' $(FLAT)/fault/timing_SS.rpt
	grep -q 'FAIL u_tile_9 bc_mute: setup slack -' $(FLAT)/fault/timing_SS.rpt
	grep -q 'FAIL u_tile_12/u_lane_2.sample\[0\]$$_DFF_P_/D setup slack -.* (tile)$$' $(FLAT)/fault/timing_SS.rpt
	grep -q 'FAIL u_tile_7/u_base.base\[27\]$$_DFF_P_/SI hold slack -.* (tile)$$' $(FLAT)/fault/timing_SS.rpt
	tail -1 $(FLAT)/fault/timing_SS.rpt

# TILE HOLD MARGINS BY PATH CLASS

# Two measurements on a routed and signed-off tile set its hold margins:
# the layout's estimate against the extracted wires, and each path's hold
# in the flat design against the tile alone. Both read the timer with the
# flat timing's settings. HOLD names the output folder, so that a build in
# BUILD can be measured from elsewhere.
HOLD := $(BUILD)/hold$(SUFFIX)
HOLD_CORNERS := FF SS
HOLD_SCRIPTS := scripts/hold_classes.tcl scripts/hold_margins.py
HOLD_CASES := $(foreach corner,$(HOLD_CORNERS),$(foreach mode,func shift,$(mode)_$(corner)))

.PHONY: hold-gap hold-flat-alone hold-margins

# The ECO stage's database holds the netlist that the sign-off extracted,
# with or without a round.
hold-gap: scripts/hold_gap.tcl $(HOLD_SCRIPTS)
	mkdir -p $(HOLD)/gap
	THREADS=$(THREADS) HOLD_DB=$(TILE)/eco/dds_tile.odb HOLD_SPEF=$(TILE)/signoff/parasitics/FF.spef \
	  HOLD_DIR=$(HOLD)/gap $(FLAT_TIMER) scripts/hold_gap.tcl > $(HOLD)/gap/hold_gap.log 2>&1
	for estimate in global placement; do \
	  python3 scripts/hold_margins.py --reference $(HOLD)/gap/estimate_$$estimate.tsv \
	    --compared $(HOLD)/gap/extracted.tsv \
	    --label "$(TILE) at FF: $$estimate estimate minus extracted hold slack (ps)" || exit 1; \
	done > $(HOLD)/gap.rpt
	cat $(HOLD)/gap.rpt

hold_mode = $(word 1,$(subst _, ,$(1)))
hold_corner = $(word 2,$(subst _, ,$(1)))

$(HOLD)/alone_%.tsv: scripts/hold_flat_alone.tcl $(HOLD_SCRIPTS) FORCE
	mkdir -p $(@D)
	HOLD_LEVEL=tile HOLD_CLASSES="reg shift bc" HOLD_REPORT=$@ FLAT_CORNER=$(call hold_corner,$*) \
	  FLAT_TILE_RUN=$(TILE)/signoff FLAT_SDC=$(call mode_sdc,dds_tile,$(call hold_mode,$*)) \
	  $(FLAT_TIMER) scripts/hold_flat_alone.tcl > $(@:.tsv=.log) 2>&1

$(HOLD)/flat_%.tsv: scripts/hold_flat_alone.tcl $(HOLD_SCRIPTS) $(FLAT_INPUTS) FORCE
	mkdir -p $(@D)
	HOLD_LEVEL=flat HOLD_CLASSES="reg shift bc" HOLD_REPORT=$@ FLAT_CORNER=$(call hold_corner,$*) \
	  FLAT_TOP_RUN=$(TOP)/signoff FLAT_TILE_RUN=$(TILE)/signoff FLAT_SDC=$(call mode_sdc,dds_top,$(call hold_mode,$*)) \
	  $(FLAT_TIMER) scripts/hold_flat_alone.tcl > $(@:.tsv=.log) 2>&1

hold-flat-alone: $(foreach case,$(HOLD_CASES),$(HOLD)/alone_$(case).tsv $(HOLD)/flat_$(case).tsv)
	for case in $(HOLD_CASES); do \
	  python3 scripts/hold_margins.py --flat --classes "reg shift bc" --reference $(HOLD)/alone_$$case.tsv \
	    --compared $(HOLD)/flat_$$case.tsv \
	    --label "$(TOP) with $(TILE), $$case: tile alone minus flat hold slack (ps)" || exit 1; \
	done > $(HOLD)/flat_alone.rpt
	cat $(HOLD)/flat_alone.rpt

hold-margins: hold-gap hold-flat-alone

# Clock skew between the registers of any two tiles, flat, at every corner.
SKEW_LIMIT_PS := 100

skew-tiles: $(FLAT_INPUTS) scripts/check_skew.tcl
	mkdir -p $(FLAT)
	status=0; for corner in SS TT FF; do \
	  $(FLAT_RUNS) FLAT_CORNER=$$corner SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_REPORT=$(FLAT)/skew_$$corner.rpt \
	    $(STA) scripts/check_skew.tcl > $(FLAT)/skew_$$corner.log 2>&1 || status=1; \
	  grep 'skew between tiles' $(FLAT)/skew_$$corner.rpt; \
	done; exit $$status

# The check must fail on a tile whose clock gate is 150 ps slow.
skew-tiles-fault: $(FLAT_INPUTS) scripts/check_skew.tcl
	mkdir -p $(FLAT)/fault
	! $(FLAT_RUNS) FLAT_CORNER=SS SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_REPORT=$(FLAT)/fault/skew_SS.rpt \
	  FLAT_EXTRA_SDC=tests/cases/skew_fault.sdc $(STA) scripts/check_skew.tcl > $(FLAT)/fault/skew_SS.log 2>&1
	grep -q 'FAIL skew .* over $(SKEW_LIMIT_PS) ps' $(FLAT)/fault/skew_SS.rpt

# Static drop of the tile and the top added per rail, from both sign-off runs.
IR_LIMIT_PCT := 3.0

ir-levels:
	python3 scripts/check_ir.py --tile $(TILE)/signoff/report.json --top $(TOP)/signoff/report.json \
	  --limit $(IR_LIMIT_PCT)

# The check must fail on a top drop that, with the tile's, passes the limit.
ir-levels-fault:
	! python3 scripts/check_ir.py --tile tests/cases/ir_drop_tile.json --top tests/cases/ir_drop_top_high.json \
	  --limit $(IR_LIMIT_PCT)

# Tiles, channels, pins and layers of the final layout. The check must fail
# on a copy with tile 8 moved 8 um east, which widens its west channel to
# 12.3 um.
check-channels-top: $(TOP)/final/dds_top.def
	python3 scripts/check_floorplan.py --level top --def $< --lef $(TILE)/views/dds_tile.lef \
	  --settings flow/top/settings.tcl

check-channels-top-fault: $(TOP)/final/dds_top.def
	mkdir -p $(TOP)/final/fault
	awk '$$2 == "u_tile_8" && $$5 == "FIXED" { $$7 += 8000 } { print }' $< > $(TOP)/final/fault/dds_top.def
	! python3 scripts/check_floorplan.py --level top --def $(TOP)/final/fault/dds_top.def \
	  --lef $(TILE)/views/dds_tile.lef --settings flow/top/settings.tcl \
	  > $(TOP)/final/fault/check.log
	grep -q 'channel between u_tile_7 and u_tile_8 is 12.32 um' $(TOP)/final/fault/check.log

# SUPPLY BUMPS

# The sign-off's drop analysis feeds the top at the bumps of the supply
# pattern, which signoff/dds_top.power.toml lists. They follow the die, so
# the list is written from the floorplan and checked against it.
BUMP_SOURCES := signoff/dds_top.power.toml

.PHONY: bump-sources check-bump-sources bump-sources-fault
bump-sources: $(TOP)/floorplan/dds_top.odb
	python3 scripts/bump_sources.py --settings flow/top/settings.tcl --def $(TOP)/floorplan/dds_top.def --out $(BUMP_SOURCES)

check-bump-sources: $(TOP)/floorplan/dds_top.odb
	python3 scripts/bump_sources.py --settings flow/top/settings.tcl --def $(TOP)/floorplan/dds_top.def \
	  --out $(TOP)/floorplan/power.toml
	cmp $(TOP)/floorplan/power.toml $(BUMP_SOURCES) || \
	  { echo "FAIL $(BUMP_SOURCES) does not match the floorplan: run make bump-sources"; exit 1; }

# The list must fail on bumps whose rails are swapped, since their points
# then lie on the other rail's straps.
bump-sources-fault: $(TOP)/floorplan/dds_top.odb
	mkdir -p $(TOP)/floorplan/fault
	sed -e 's/^set strap_m9_centres {VSS -3.0 VDD 3.0}/set strap_m9_centres {VSS 3.0 VDD -3.0}/' \
	  flow/top/settings.tcl > $(TOP)/floorplan/fault/settings.tcl
	! cmp -s flow/top/settings.tcl $(TOP)/floorplan/fault/settings.tcl
	! python3 scripts/bump_sources.py --settings $(TOP)/floorplan/fault/settings.tcl --def $(TOP)/floorplan/dds_top.def \
	  --out $(TOP)/floorplan/fault/power.toml > $(TOP)/floorplan/fault/bump_sources.log
	grep -q 'lie on no M9 strap of their rail' $(TOP)/floorplan/fault/bump_sources.log

# SIGN-OFF

# One whole sign-off run of the top, then the own checks across the levels,
# which read the tile's last run as well, so that one comes first. Every
# part runs, and the target fails if any part does.
signoff-top: $(TOP_FINAL) $(TOP)/final/dds_top.gds
	status=0; \
	$(MAKE) --no-print-directory check-bump-sources || status=1; \
	signoff run $(TOP_CONFIG) $(SIGNOFF_FLAGS) --out $(TOP)/signoff || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory skew-tiles || status=1; \
	$(MAKE) --no-print-directory ir-levels || status=1; \
	$(MAKE) --no-print-directory check-channels-top || status=1; \
	exit $$status

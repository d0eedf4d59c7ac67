SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build

# SPEED GRADE

# GRADE=1250 builds the 1,250 MHz grade from the same sources, in folders and
# configurations of its own. Scan shift is the same at both grades, so its
# constraints are shared.
GRADE ?=
SUFFIX := $(if $(GRADE),_$(GRADE))
export GRADE

CLK_PERIOD_NS := $(if $(filter 1250,$(GRADE)),0.8,1.0)

TILE := $(BUILD)/dds_tile$(SUFFIX)
TOP := $(BUILD)/dds_top$(SUFFIX)
TILE_CONFIG := signoff/dds_tile$(SUFFIX).toml
TOP_CONFIG := signoff/dds_top$(SUFFIX).toml
mode_sdc = constraints/$(1)$(if $(filter func,$(2)),$(SUFFIX)).$(2).sdc
TILE_SDC := $(call mode_sdc,dds_tile,func)
TOP_SDC := $(call mode_sdc,dds_top,func)
TILE_SETTINGS := flow/tile/settings.tcl $(wildcard flow/tile/settings$(SUFFIX).tcl)
TOP_SETTINGS := flow/top/settings.tcl $(wildcard flow/top/settings$(SUFFIX).tcl)

# SOURCES

TILE_RTL := \
  rtl/sine_pkg.sv \
  rtl/sine_rom.sv \
  rtl/clock_gate.sv \
  rtl/amplitude_stage.sv \
  rtl/tile_base.sv \
  rtl/tile_lane.sv \
  rtl/dds_tile.sv

TOP_RTL := \
  rtl/profile_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sync_2ff.sv \
  rtl/rst_sync.sv \
  rtl/metal_bit.sv \
  rtl/prefix_adder.sv \
  rtl/accum.sv \
  rtl/cmd_if.sv \
  rtl/reg_if.sv \
  rtl/profile_bank.sv \
  rtl/ramp_ctrl.sv \
  rtl/bc_stage.sv \
  rtl/bc_pipe.sv \
  rtl/dds_tile.sv \
  rtl/dds_top.sv

FLOW_COMMON := flow/kit.tcl flow/checks.tcl flow/scan.tcl flow/vt.tcl flow/spares.tcl $(PNR_HOOKS)

# STAGE STAMPS

# Each stage has a stamp that holds a hash of its inputs' content, its
# command and the tool versions. The stamp is rewritten only when the hash
# changes, so a stage is redone when what it reads changes, whatever the
# files' dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# TILE

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile final-tile gds-tile views-tile \
  picture-tile early-tile equiv-place-tile equiv-tile utilization-tile vt-share-tile signoff-tile

synth-tile: $(TILE)/synth/dds_tile.v
floorplan-tile: $(TILE)/floorplan/dds_tile.odb
place-tile: $(TILE)/place/dds_tile.odb
cts-tile: $(TILE)/cts/dds_tile.odb
route-tile: $(TILE)/route/dds_tile.odb
eco-tile: $(TILE)/eco/dds_tile.odb
final-tile: $(TILE)/final/dds_tile.def
gds-tile: $(TILE)/final/dds_tile.gds
views-tile: $(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib $(TILE)/views/dds_tile_ff.lib
picture-tile: $(TILE)/place/dds_tile.png $(TILE)/final/dds_tile.png

$(TILE)/synth/inputs.sha: $(TILE_RTL) tools/synth.tcl $(TILE_SDC) FORCE
	$(call stamp,$(SYNTHESIZE))

$(TILE)/synth/dds_tile.v: $(TILE)/synth/inputs.sha
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	$(SYNTHESIZE) dds_tile $(@D) $(TILE_SDC) $(@D)/files.f 2>&1 | tee $(@D)/synth.log

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/dds_tile.v $(TILE_SDC) $(FLOW_COMMON) \
    $(TILE_SETTINGS) flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/grid.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/floorplan/dds_tile.odb: $(TILE)/floorplan/inputs.sha
	$(PNR) flow/tile/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TILE)/place/inputs.sha: $(TILE)/floorplan/dds_tile.odb $(TILE_SDC) $(FLOW_COMMON) \
    $(TILE_SETTINGS) flow/tile/place.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/place/dds_tile.odb: $(TILE)/place/inputs.sha
	$(PNR) flow/tile/place.tcl 2>&1 | tee $(@D)/place.log

# From the clock tree on, each stage loads the slow and the fast corner.
TILE_LATE := $(FLOW_COMMON) $(TILE_SETTINGS) flow/tile/common.tcl $(TILE_SDC)

$(TILE)/cts/inputs.sha: $(TILE)/place/dds_tile.odb $(TILE_LATE) flow/tile/cts.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/cts/dds_tile.odb: $(TILE)/cts/inputs.sha
	$(PNR) flow/tile/cts.tcl 2>&1 | tee $(@D)/cts.log

$(TILE)/route/inputs.sha: $(TILE)/cts/dds_tile.odb $(TILE_LATE) flow/tile/route.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/route/dds_tile.odb: $(TILE)/route/inputs.sha
	$(PNR) flow/tile/route.tcl 2>&1 | tee $(@D)/route.log

$(TILE)/eco/inputs.sha: $(TILE)/route/dds_tile.odb $(TILE_LATE) flow/tile/eco.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/eco/dds_tile.odb: $(TILE)/eco/inputs.sha
	$(PNR) flow/tile/eco.tcl 2>&1 | tee $(@D)/eco.log

$(TILE)/final/inputs.sha: $(TILE)/eco/dds_tile.odb $(TILE_LATE) flow/tile/finish.tcl FORCE
	$(call stamp,$(PNR))

TILE_FINAL := $(addprefix $(TILE)/final/dds_tile,.def .odb .v _power.v _ss.spef _tt.spef _ff.spef)

$(TILE_FINAL) &: $(TILE)/final/inputs.sha
	$(PNR) flow/tile/finish.tcl 2>&1 | tee $(@D)/finish.log

# The GDS keeps the kit's cells as instances, on the platform's layer map.
PLATFORM := $(FLOW_HOME)/platforms/asap7

$(TILE)/final/gds_inputs.sha: $(TILE)/final/dds_tile.def flow/gds.py FORCE
	$(call stamp,python3 flow/gds.py)

$(TILE)/final/dds_tile.gds: $(TILE)/final/gds_inputs.sha
	python3 flow/gds.py --def $(@D)/dds_tile.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --cells $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --out $@ 2>&1 | tee $(@D)/gds.log

# The views are written from the final layout, one corner a session, from
# constraints without the port drivers, which would otherwise be counted into
# every arc.
$(TILE)/views/inputs.sha: $(TILE)/final/dds_tile.odb $(TILE)/final/dds_tile_ss.spef $(TILE)/final/dds_tile_tt.spef \
    $(TILE)/final/dds_tile_ff.spef $(TILE_SDC) flow/kit.tcl $(TILE_SETTINGS) flow/tile/views.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib $(TILE)/views/dds_tile_ff.lib &: \
    $(TILE)/views/inputs.sha
	grep -v set_driving_cell $(TILE_SDC) > $(@D)/dds_tile.views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PNR) flow/tile/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done

$(TILE)/place/dds_tile.png: $(TILE)/place/dds_tile.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/place/dds_tile.def PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

$(TILE)/final/dds_tile.png: $(TILE)/final/dds_tile.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

early-tile: $(TILE)/place/dds_tile.odb
	signoff run $(TILE_CONFIG) --early $(TILE)/place/dds_tile.def

# Equivalence of the placed netlist (for CI) and of the final one with the RTL.
equiv-place-tile: $(TILE)/place/dds_tile.odb
	$(PROVE_EQUIVALENCE) dds_tile $(TILE)/place/dds_tile.v $(TILE)/equiv/place $(TILE)/synth/stages $(TILE_RTL)

equiv-tile: $(TILE)/final/dds_tile.v
	$(PROVE_EQUIVALENCE) dds_tile $< $(TILE)/equiv/final $(TILE)/synth/stages $(TILE_RTL)

# The final netlist of this grade against the tile's RTL of the previous
# release (RELEASE_REF, release 1.5.1), read from the history. Both releases
# have the same clock gates, so the job is the one of equiv-tile, with the
# gates as cells and no reset. The fault run swaps the data and scan inputs
# of the mute flop and must find a difference.
RELEASE_REF ?= ed6fccc
RELEASE_RTL := $(TILE)/equiv/release_rtl

.PHONY: equiv-release-tile equiv-release-tile-fault
$(RELEASE_RTL)/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	for f in $(TILE_RTL); do git show $(RELEASE_REF):$$f > $(@D)/$$(basename $$f) || exit 1; done
	printf '%s\n' $(addprefix $(@D)/,$(notdir $(TILE_RTL))) > $@

equiv-release-tile: $(TILE)/final/dds_tile.v $(RELEASE_RTL)/files.f
	$(PROVE_EQUIVALENCE) dds_tile $< $(TILE)/equiv/release $(TILE)/synth/stages $$(cat $(RELEASE_RTL)/files.f)

equiv-release-tile-fault: $(TILE)/final/dds_tile.v $(RELEASE_RTL)/files.f
	mkdir -p $(TILE)/equiv/release_fault
	sed -e '/ \\mute_in\$$_SDFF_PP1_ /,/;/{s/\.D(/.SWAP(/;s/\.SI(/.D(/;s/\.SWAP(/.SI(/}' \
	  $< > $(TILE)/equiv/release_fault/swapped.v
	! cmp -s $< $(TILE)/equiv/release_fault/swapped.v
	$(PROVE_EQUIVALENCE) --expect-difference dds_tile $(TILE)/equiv/release_fault/swapped.v \
	  $(TILE)/equiv/release_fault/job $(TILE)/synth/stages $$(cat $(RELEASE_RTL)/files.f)

# Targets that sign-off does not measure.
TILE_CELL_LEF := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

utilization-tile: $(TILE)/final/dds_tile.def
	python3 scripts/check_utilization.py --def $< --lef $(TILE_CELL_LEF) --target 62.0

vt-share-tile: $(TILE)/final/dds_tile.def
	python3 scripts/check_vt_share.py --def $< --limit 28

# No two clock leaf buffers in one row between two M5 straps. The list of
# leaf buffers and their spans stays beside the DEF.
.PHONY: check-leaf-spans-tile check-leaf-spans-fault
CHECK_LEAF_SPANS = python3 scripts/check_leaf_spans.py --lef $(TILE_CELL_LEF) --def
LEAF_SPANS_FAULT := $(TILE)/leaf_spans_fault

check-leaf-spans-tile: $(TILE)/final/dds_tile.def
	$(CHECK_LEAF_SPANS) $< > $(TILE)/final/leaf_spans.txt || { grep -v '^leaf ' $(TILE)/final/leaf_spans.txt; exit 1; }
	grep -v '^leaf ' $(TILE)/final/leaf_spans.txt

# The check must fail on a copy of the DEF in which the second leaf buffer
# of the list stands on the first one's site.
check-leaf-spans-fault: $(TILE)/final/dds_tile.def
	rm -rf $(LEAF_SPANS_FAULT)
	mkdir -p $(LEAF_SPANS_FAULT)
	$(CHECK_LEAF_SPANS) $< > $(LEAF_SPANS_FAULT)/layout.txt || true
	awk '$$1 == "leaf" && count < 2 { print $$2; count++ }' $(LEAF_SPANS_FAULT)/layout.txt > $(LEAF_SPANS_FAULT)/pair.txt
	test "$$(wc -l < $(LEAF_SPANS_FAULT)/pair.txt)" = 2
	awk -v first="$$(sed -n 1p $(LEAF_SPANS_FAULT)/pair.txt)" -v second="$$(sed -n 2p $(LEAF_SPANS_FAULT)/pair.txt)" \
	  '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  NR == FNR { if (inside && $$1 == "-" && $$2 == first) for (i = 3; i < NF; i++) if ($$i == "(") site = $$(i + 1) " " $$(i + 2); next } \
	  inside && $$1 == "-" && $$2 == second { for (i = 3; i < NF; i++) if ($$i == "(") { split(site, xy); $$(i + 1) = xy[1]; $$(i + 2) = xy[2] } } \
	  { print }' $< $< > $(LEAF_SPANS_FAULT)/dds_tile.def
	! cmp -s $< $(LEAF_SPANS_FAULT)/dds_tile.def
	! $(CHECK_LEAF_SPANS) $(LEAF_SPANS_FAULT)/dds_tile.def > $(LEAF_SPANS_FAULT)/fault.txt
	grep -F "holds 2 leaf buffers: $$(paste -s -d ' ' $(LEAF_SPANS_FAULT)/pair.txt)" $(LEAF_SPANS_FAULT)/fault.txt
	tail -1 $(LEAF_SPANS_FAULT)/fault.txt

# One whole sign-off run of the tile, then the own checks. Every part runs,
# and the target fails if any part does. A recorded run passes --record in
# SIGNOFF_FLAGS.
SIGNOFF_FLAGS ?=

signoff-tile: $(TILE)/final/dds_tile.def $(TILE)/final/dds_tile.gds views-tile
	status=0; \
	signoff run $(TILE_CONFIG) $(SIGNOFF_FLAGS) --out $(TILE)/signoff || status=1; \
	$(MAKE) --no-print-directory utilization-tile || status=1; \
	$(MAKE) --no-print-directory vt-share-tile || status=1; \
	exit $$status

# TOP

.PHONY: synth-top floorplan-top place-top picture-top early-top

synth-top: $(TOP)/synth/dds_top.v
floorplan-top: $(TOP)/floorplan/dds_top.odb
place-top: $(TOP)/place/dds_top.odb
picture-top: $(TOP)/place/dds_top.png

$(TOP)/synth/inputs.sha: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) FORCE
	$(call stamp,$(SYNTHESIZE))

$(TOP)/synth/dds_top.v: $(TOP)/synth/inputs.sha
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(SYNTHESIZE) dds_top $(@D) $(TOP_SDC) $(@D)/files.f dds_tile 2>&1 | tee $(@D)/synth.log

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/dds_top.v $(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib \
    $(TOP_SDC) $(FLOW_COMMON) \
    $(TOP_SETTINGS) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/fences.tcl flow/top/grid.tcl FORCE
	$(call stamp,$(PNR))

$(TOP)/floorplan/dds_top.odb: $(TOP)/floorplan/inputs.sha
	$(PNR) flow/top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TOP)/place/inputs.sha: $(TOP)/floorplan/dds_top.odb $(TILE)/views/dds_tile_ss.lib \
    $(TOP_SDC) $(FLOW_COMMON) $(TOP_SETTINGS) flow/top/place.tcl FORCE
	$(call stamp,$(PNR))

$(TOP)/place/dds_top.odb: $(TOP)/place/inputs.sha
	$(PNR) flow/top/place.tcl 2>&1 | tee $(@D)/place.log

$(TOP)/place/dds_top.png: $(TOP)/place/dds_top.odb $(TILE)/views/dds_tile.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/place/dds_top.def PICTURE=$@ \
	  PICTURE_LEF=$(TILE)/views/dds_tile.lef \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

early-top: $(TOP)/place/dds_top.odb views-tile
	signoff run $(TOP_CONFIG) --early $(TOP)/place/dds_top.def

# Equivalence of the final netlist with the RTL, the 16 tiles as black boxes.
# The tile's source gives only the ports of the box.
.PHONY: equiv-top equiv-top-fault
equiv-top: $(TOP)/final/dds_top.v
	$(PROVE_EQUIVALENCE_TOP) dds_top $< $(TOP)/equiv/final $(TOP)/synth/stages $(TOP_RTL)

# The job must find a difference in a netlist whose stage B mute flop for
# tile 5 has its data and scan inputs swapped.
EQUIV_TOP_FAULT := $(TOP)/equiv/fault

equiv-top-fault: $(TOP)/final/dds_top.v
	mkdir -p $(EQUIV_TOP_FAULT)
	sed -e '/u_bc_pipe\.u_stage_b_5\.mute_out\$$_DFF_P_ /,/;/{s/\.D(/.SWAP(/;s/\.SI(/.D(/;s/\.SWAP(/.SI(/}' \
	  $< > $(EQUIV_TOP_FAULT)/swapped.v
	! cmp -s $< $(EQUIV_TOP_FAULT)/swapped.v
	$(PROVE_EQUIVALENCE_TOP) --expect-difference dds_top $(EQUIV_TOP_FAULT)/swapped.v $(EQUIV_TOP_FAULT)/job \
	  $(TOP)/synth/stages $(TOP_RTL)

# SETUP ENDPOINTS BY CAUSE

# Every setup endpoint of the placed level at SS with ideal clocks, grouped
# by the logic that drives it. ENDPOINT_SDC and ENDPOINT_DB time another
# placed layout against these constraints, such as one of the 1,000 MHz
# grade against the 1,250 MHz grade's.
ENDPOINT_ENV = $(if $(ENDPOINT_SDC),ENDPOINT_SDC=$(ENDPOINT_SDC)) $(if $(ENDPOINT_DB),ENDPOINT_DB=$(ENDPOINT_DB))

.PHONY: endpoint-groups-tile endpoint-groups-top
endpoint-groups-tile: $(TILE)/place/dds_tile.odb
	ENDPOINT_LEVEL=tile ENDPOINT_REPORT=$(TILE)/place/endpoints.rpt $(ENDPOINT_ENV) $(PNR) scripts/endpoint_slack.tcl \
	  > $(TILE)/place/endpoints.log 2>&1
	python3 scripts/endpoint_groups.py --level tile --report $(TILE)/place/endpoints.rpt | tee $(TILE)/place/endpoint_groups.txt

endpoint-groups-top: $(TOP)/place/dds_top.odb
	ENDPOINT_LEVEL=top ENDPOINT_REPORT=$(TOP)/place/endpoints.rpt $(ENDPOINT_ENV) $(PNR) scripts/endpoint_slack.tcl \
	  > $(TOP)/place/endpoints.log 2>&1
	python3 scripts/endpoint_groups.py --level top --report $(TOP)/place/endpoints.rpt | tee $(TOP)/place/endpoint_groups.txt

# MODEL

PYTHON_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONPYCACHEPREFIX=$(BUILD)/model/pycache

.PHONY: model model-test
model:
	$(PYTHON_ENV) python3 model/gen_sine_table.py
	$(PYTHON_ENV) python3 model/write_vectors.py

model-test:
	mkdir -p $(BUILD)/model
	$(PYTHON_ENV) python3 -m pytest -q -p no:cacheprovider --basetemp=$(BUILD)/model/pytest model
	$(PYTHON_ENV) python3 model/accuracy.py | tee $(BUILD)/model/accuracy.txt

# FUNCTION AT EACH LEVEL

# Bench runs on the RTL, mutants, and coverage from the RTL freeze on.
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: function-tile function-top
function-tile:
	signoff run $(TILE_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/dds_tile$(SUFFIX).function

function-top:
	signoff run $(TOP_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/dds_top$(SUFFIX).function

# FLOORPLAN TARGETS

KIT_CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-fault
check-floorplan-tile: $(TILE)/place/dds_tile.odb
	python3 scripts/check_floorplan.py --level tile --def $(TILE)/place/dds_tile.def \
	  --lef $(KIT_CELL_LEF) --settings flow/tile/settings.tcl --chains

check-floorplan-top: $(TOP)/place/dds_top.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP)/place/dds_top.def \
	  --lef $(TILE)/views/dds_tile.lef --settings flow/top/settings.tcl

# The check must fail on a top with one tile mirrored and one sample pin
# moved under the wrong tile.
check-floorplan-fault: $(TOP)/place/dds_top.odb
	sed -e 's/\(- u_tile_3 dds_tile + [A-Z]* ( [0-9]* [0-9]* )\) N/\1 FN/' \
	  $(TOP)/place/dds_top.def > $(TOP)/place/fault.def
	! python3 scripts/check_floorplan.py --level top --def $(TOP)/place/fault.def \
	  --lef $(TILE)/views/dds_tile.lef --settings flow/top/settings.tcl

# SCAN SHIFT AND FOUR-STATE RESET

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
# The RTL instantiates the kit's clock gate and tie cells.
KIT_RTL_MODELS := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
VERIF := $(BUILD)/verif$(SUFFIX)

.PHONY: scan-shift-tile scan-shift-tile-fault reset-x-tile reset-x-tile-fault reset-x-top reset-x-top-fault

# Every chain of the tile netlist is traced, and a pattern is shifted
# through all of them from X. TILE_GATES can name another netlist of the
# tile, such as the placed one.
TILE_GATES ?= $(TILE)/final/dds_tile.v
SCAN_TILE := $(VERIF)/scan_shift_tile

scan-shift-tile: $(TILE_GATES)
	$(PYTHON_ENV) python3 scripts/scan_shift.py prepare --netlist $(TILE_GATES) --top dds_tile --chains 4 \
	  --models $(KIT_CELL_MODELS) --out $(SCAN_TILE)
	$(call SIMULATE_FILES,$(SCAN_TILE)/files.f,scan_shift_tb) 2>&1 | tee $(SCAN_TILE)/sim.log
	$(PYTHON_ENV) python3 scripts/scan_shift.py verdict --out $(SCAN_TILE)

# The top's 73 chains: the tiles' own chains run through their final
# netlists, the top's nine through its own flops, both clocks at 10 ns.
SCAN_TOP := $(VERIF)/scan_shift_top

.PHONY: scan-shift-top
scan-shift-top: $(TOP)/final/dds_top.v $(TILE)/final/dds_tile.v
	$(PYTHON_ENV) python3 scripts/scan_shift.py prepare --netlist $(TOP)/final/dds_top.v \
	  --netlist $(TILE)/final/dds_tile.v --top dds_top --chains 73 --clock clk --clock reg_clk \
	  --models $(KIT_CELL_MODELS) --out $(SCAN_TOP)
	$(call SIMULATE_FILES,$(SCAN_TOP)/files.f,scan_shift_tb) 2>&1 | tee $(SCAN_TOP)/sim.log
	$(PYTHON_ENV) python3 scripts/scan_shift.py verdict --out $(SCAN_TOP)

# The shift must fail on a tile with two scan inputs crossed, and on one
# whose clock gate ignores the scan enable.
SCAN_FAULT := $(VERIF)/scan_shift_fault

scan-shift-tile-fault: $(TILE_GATES)
	mkdir -p $(SCAN_FAULT)
	sed -e 's/(scan_in\[1\])/(scan_in[9])/' -e 's/(scan_in\[2\])/(scan_in[1])/' \
	  -e 's/(scan_in\[9\])/(scan_in[2])/' $(TILE_GATES) > $(SCAN_FAULT)/crossed.v
	! cmp -s $(TILE_GATES) $(SCAN_FAULT)/crossed.v
	! $(PYTHON_ENV) python3 scripts/scan_shift.py prepare --netlist $(SCAN_FAULT)/crossed.v --top dds_tile \
	  --chains 4 --models $(KIT_CELL_MODELS) --out $(SCAN_FAULT)/crossed > $(SCAN_FAULT)/crossed.log
	grep -q 'traces back to scan_in' $(SCAN_FAULT)/crossed.log
	sed -e '/u_clock_gate\.u_icg /,/;/s/\.SE([^)]*)/.SE()/' $(TILE_GATES) > $(SCAN_FAULT)/gate.v
	! cmp -s $(TILE_GATES) $(SCAN_FAULT)/gate.v
	$(PYTHON_ENV) python3 scripts/scan_shift.py prepare --netlist $(SCAN_FAULT)/gate.v --top dds_tile \
	  --chains 4 --models $(KIT_CELL_MODELS) --out $(SCAN_FAULT)/gate
	! $(call SIMULATE_FILES,$(SCAN_FAULT)/gate/files.f,scan_shift_tb) > $(SCAN_FAULT)/gate/sim.log 2>&1
	grep -q 'SCAN FAIL' $(SCAN_FAULT)/gate/sim.log

# The tile from X, on its RTL and on the final netlist. Every reset in the
# bench is at its minimum length, and an unknown output after the first fails.
RESET_X_TILE := $(VERIF)/reset_x_tile

reset-x-tile: $(TILE_GATES)
	mkdir -p $(RESET_X_TILE)
	printf '%s\n' $(KIT_RTL_MODELS) $(TILE_RTL) tb/reset_x_tile_tb.sv > $(RESET_X_TILE)/rtl.f
	$(call SIMULATE_FILES,$(RESET_X_TILE)/rtl.f,reset_x_tile_tb) 2>&1 | tee $(RESET_X_TILE)/rtl.log
	grep -q 'RESET X PASS' $(RESET_X_TILE)/rtl.log
	$(PYTHON_ENV) python3 scripts/gate_netlist.py --netlist $(TILE_GATES) --top dds_tile \
	  --models $(KIT_CELL_MODELS) --out $(RESET_X_TILE)/cells.v
	printf '%s\n' $(KIT_CELL_MODELS) $(RESET_X_TILE)/cells.v $(TILE_GATES) tb/reset_x_tile_tb.sv \
	  > $(RESET_X_TILE)/netlist.f
	$(call SIMULATE_FILES,$(RESET_X_TILE)/netlist.f,reset_x_tile_tb) 2>&1 | tee $(RESET_X_TILE)/netlist.log
	grep -q 'RESET X PASS' $(RESET_X_TILE)/netlist.log

# The check must fail on a tile whose clock gate does not open for reset.
reset-x-tile-fault:
	mkdir -p $(RESET_X_TILE)/fault
	sed -e 's/(bc_enable | ~rst_n)/(bc_enable)/' rtl/dds_tile.sv > $(RESET_X_TILE)/fault/dds_tile.sv
	! cmp -s rtl/dds_tile.sv $(RESET_X_TILE)/fault/dds_tile.sv
	printf '%s\n' $(KIT_RTL_MODELS) $(patsubst rtl/dds_tile.sv,$(RESET_X_TILE)/fault/dds_tile.sv,$(TILE_RTL)) \
	  tb/reset_x_tile_tb.sv > $(RESET_X_TILE)/fault/rtl.f
	! $(call SIMULATE_FILES,$(RESET_X_TILE)/fault/rtl.f,reset_x_tile_tb) > $(RESET_X_TILE)/fault/rtl.log 2>&1
	grep -q 'RESET X FAIL' $(RESET_X_TILE)/fault/rtl.log

# The top from X at the grade's clk period, on the RTL of both levels, then on
# the final netlists of the top and its 16 tiles.
RESET_X_TOP := $(VERIF)/reset_x_top
TOP_ALL_RTL := $(TILE_RTL) $(filter-out $(TILE_RTL),$(TOP_RTL))
TOP_GATES := $(TOP)/final/dds_top.v $(TILE)/final/dds_tile.v

reset-x-top: $(TOP_GATES)
	mkdir -p $(RESET_X_TOP)
	printf '%s\n' $(KIT_RTL_MODELS) $(TOP_ALL_RTL) tb/reset_x_top_tb.sv > $(RESET_X_TOP)/rtl.f
	$(call SIMULATE_FILES,$(RESET_X_TOP)/rtl.f,reset_x_top_tb) +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) 2>&1 \
	  | tee $(RESET_X_TOP)/rtl.log
	grep -q 'RESET X PASS' $(RESET_X_TOP)/rtl.log
	$(PYTHON_ENV) python3 scripts/gate_netlist.py $(addprefix --netlist ,$(TOP_GATES)) --top dds_top \
	  --models $(KIT_CELL_MODELS) --out $(RESET_X_TOP)/cells.v
	printf '%s\n' $(KIT_CELL_MODELS) $(RESET_X_TOP)/cells.v $(TOP_GATES) tb/reset_x_top_tb.sv > $(RESET_X_TOP)/netlist.f
	$(call SIMULATE_FILES,$(RESET_X_TOP)/netlist.f,reset_x_top_tb) +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) 2>&1 \
	  | tee $(RESET_X_TOP)/netlist.log
	grep -q 'RESET X PASS' $(RESET_X_TOP)/netlist.log

# The check must fail on a top whose read data register keeps no reset.
reset-x-top-fault:
	mkdir -p $(RESET_X_TOP)/fault
	sed -e "s/reg_rdata <= '0;/reg_rdata <= reg_rdata;/" rtl/reg_if.sv > $(RESET_X_TOP)/fault/reg_if.sv
	! cmp -s rtl/reg_if.sv $(RESET_X_TOP)/fault/reg_if.sv
	printf '%s\n' $(KIT_RTL_MODELS) $(patsubst rtl/reg_if.sv,$(RESET_X_TOP)/fault/reg_if.sv,$(TOP_ALL_RTL)) \
	  tb/reset_x_top_tb.sv > $(RESET_X_TOP)/fault/rtl.f
	! $(call SIMULATE_FILES,$(RESET_X_TOP)/fault/rtl.f,reset_x_top_tb) +period_ns=$(CLK_PERIOD_NS) $(REVISION_ARG) \
	  > $(RESET_X_TOP)/fault/rtl.log 2>&1
	grep -q 'RESET X FAIL' $(RESET_X_TOP)/fault/rtl.log

# RESET ORDER

# The register clock's copy of rst_n takes up to three reg_clk edges to block
# reg_ack, when its first flop misses an edge. A copy of rst_sync with one
# more flop on that copy stands for the case. Core reads with rst_n falling
# at swept times must each return whole data, and none may be acknowledged
# while the core is in reset, at both speed grades' periods.
RESET_ORDER := $(VERIF)/reset_order
LATE_COPY := s/^  assign reg_core_rst_n = reg_core_sync_n;/  logic reg_core_late_n;\n\n  always_ff @(posedge reg_clk) begin\n    reg_core_late_n <= reg_core_sync_n;\n  end\n\n  assign reg_core_rst_n = reg_core_late_n;/

# $(1) is the folder, $(2) the reset synchronizer's source.
define reset_order_files
	mkdir -p $(1)
	sed -e '$(LATE_COPY)' $(2) > $(1)/rst_sync.sv
	! cmp -s $(2) $(1)/rst_sync.sv
	printf '%s\n' $(KIT_RTL_MODELS) $(patsubst rtl/rst_sync.sv,$(1)/rst_sync.sv,$(TOP_ALL_RTL)) \
	  tests/cases/reset_order_tb.sv > $(1)/files.f
endef

.PHONY: reset-order reset-order-fault
reset-order:
	$(call reset_order_files,$(RESET_ORDER),rtl/rst_sync.sv)
	for period in 1.0 0.8; do \
	  $(call SIMULATE_FILES,$(RESET_ORDER)/files.f,reset_order_tb) +period_ns=$$period 2>&1 \
	    | tee $(RESET_ORDER)/sim_$$period.log | tail -2; \
	  grep -q 'RESET ORDER PASS' $(RESET_ORDER)/sim_$$period.log || exit 1; \
	done

# The check must fail at 0.8 ns on a core whose reset follows the early
# reset by 16 cycles.
reset-order-fault:
	mkdir -p $(RESET_ORDER)/fault
	sed -e 's/localparam int CORE_DELAY = 20;/localparam int CORE_DELAY = 16;/' rtl/rst_sync.sv > $(RESET_ORDER)/fault/rst_sync_16.sv
	! cmp -s rtl/rst_sync.sv $(RESET_ORDER)/fault/rst_sync_16.sv
	$(call reset_order_files,$(RESET_ORDER)/fault,$(RESET_ORDER)/fault/rst_sync_16.sv)
	$(call SIMULATE_FILES,$(RESET_ORDER)/fault/files.f,reset_order_tb) +period_ns=0.8 > $(RESET_ORDER)/fault/sim.log 2>&1
	grep -q 'RESET ORDER FAIL' $(RESET_ORDER)/fault/sim.log
	grep -m 1 'WRONG read' $(RESET_ORDER)/fault/sim.log
	tail -2 $(RESET_ORDER)/fault/sim.log

# BROADCAST PIPELINE

BC_PIPE := $(VERIF)/bc_pipe
BC_PIPE_RTL := $(KIT_RTL_MODELS) rtl/clock_gate.sv rtl/bc_stage.sv rtl/bc_pipe.sv

.PHONY: function-bc-pipe function-bc-pipe-fault
function-bc-pipe:
	mkdir -p $(BC_PIPE)
	printf '%s\n' $(BC_PIPE_RTL) tb/bc_pipe_tb.sv > $(BC_PIPE)/rtl.f
	$(call SIMULATE_FILES,$(BC_PIPE)/rtl.f,bc_pipe_tb) 2>&1 | tee $(BC_PIPE)/rtl.log
	grep -q 'BC PIPE PASS' $(BC_PIPE)/rtl.log

# The bench must fail on a pipeline whose stage B bank 0 drives its enable
# stuck at 1, and on one with that enable stuck at 0.
function-bc-pipe-fault:
	mkdir -p $(BC_PIPE)/fault/enable_1 $(BC_PIPE)/fault/enable_0
	sed -e 's/(tile_enable\[0\])/()/' -e "s/^endmodule/  assign tile_enable[0] = 1'b1;\nendmodule/" \
	  rtl/bc_pipe.sv > $(BC_PIPE)/fault/enable_1/bc_pipe.sv
	! cmp -s rtl/bc_pipe.sv $(BC_PIPE)/fault/enable_1/bc_pipe.sv
	printf '%s\n' $(KIT_RTL_MODELS) rtl/clock_gate.sv rtl/bc_stage.sv $(BC_PIPE)/fault/enable_1/bc_pipe.sv tb/bc_pipe_tb.sv > $(BC_PIPE)/fault/enable_1/rtl.f
	! $(call SIMULATE_FILES,$(BC_PIPE)/fault/enable_1/rtl.f,bc_pipe_tb) > $(BC_PIPE)/fault/enable_1/rtl.log 2>&1
	grep -m 1 'BC PIPE FAIL cycle [0-9]* bank 0 tile_enable got 1 expected 0' $(BC_PIPE)/fault/enable_1/rtl.log
	sed -e 's/(tile_enable\[0\])/()/' -e "s/^endmodule/  assign tile_enable[0] = 1'b0;\nendmodule/" \
	  rtl/bc_pipe.sv > $(BC_PIPE)/fault/enable_0/bc_pipe.sv
	! cmp -s rtl/bc_pipe.sv $(BC_PIPE)/fault/enable_0/bc_pipe.sv
	printf '%s\n' $(KIT_RTL_MODELS) rtl/clock_gate.sv rtl/bc_stage.sv $(BC_PIPE)/fault/enable_0/bc_pipe.sv tb/bc_pipe_tb.sv > $(BC_PIPE)/fault/enable_0/rtl.f
	! $(call SIMULATE_FILES,$(BC_PIPE)/fault/enable_0/rtl.f,bc_pipe_tb) > $(BC_PIPE)/fault/enable_0/rtl.log 2>&1
	grep -m 1 'BC PIPE FAIL cycle [0-9]* bank 0 tile_enable got 0 expected 1' $(BC_PIPE)/fault/enable_0/rtl.log

# CONTINUOUS INTEGRATION

# The tile is the main partition. Its flow stops on a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply, and both levels' constraints are judged early.
.PHONY: ci-flow ci
ci-flow: place-tile early-tile early-top

CI_STEPS := model-test function-tile function-top function-bc-pipe function-bc-pipe-fault ramp-counters \
  ramp-counters-fault ci-flow equiv-place-tile check-gate-test-pins check-gate-test-pins-fault check-floorplan-tile \
  check-floorplan-top check-floorplan-fault \
  check-bump-sources bump-sources-fault check-grade-benches check-grade-benches-fault reset-order reset-order-fault \
  function-tile@1250 function-top@1250 ci-flow@1250 equiv-place-tile@1250 check-gate-test-pins@1250 \
  check-floorplan-tile@1250 check-floorplan-top@1250 check-bump-sources@1250 ci-spares function-revision \
  function-revision-fault function-revision-plusarg-fault function-error-mute-fault function-error-mute-fault@1250 \
  function-stale-fault function-stale-fault@1250
CI_STEPS += function-tile-bits function-tile-bits-fault function-tile-bits@1250

ci:
	scripts/run_steps.sh $(CI_STEPS)

# RAMP COUNTERS

# The ramp controller and the accumulators alone, through ramps and dwells
# of up to 2^24 - 1 cycles, checked at every boundary against the model's
# closed form. The bench also counts the counter's borrows into each bit.
RAMP_COUNTERS := $(VERIF)/ramp_counters
RAMP_RTL := rtl/profile_pkg.sv rtl/prefix_adder.sv rtl/ramp_ctrl.sv rtl/accum.sv

.PHONY: ramp-counters ramp-counters-fault
ramp-counters:
	mkdir -p $(RAMP_COUNTERS)
	$(PYTHON_ENV) python3 model/ramp_boundaries.py --out $(RAMP_COUNTERS)/boundaries.txt
	printf '%s\n' $(RAMP_RTL) tb/ramp_ctrl_tb.sv > $(RAMP_COUNTERS)/rtl.f
	$(call SIMULATE_FILES,$(RAMP_COUNTERS)/rtl.f,ramp_ctrl_tb) +boundaries=$(RAMP_COUNTERS)/boundaries.txt 2>&1 \
	  | tee $(RAMP_COUNTERS)/rtl.log
	grep -q 'RAMP COUNTERS PASS' $(RAMP_COUNTERS)/rtl.log

# The run must fail on a controller whose counter loses the borrow into bit 20.
ramp-counters-fault:
	mkdir -p $(RAMP_COUNTERS)/fault
	$(PYTHON_ENV) python3 model/ramp_boundaries.py --out $(RAMP_COUNTERS)/fault/boundaries.txt
	sed -e "s/remaining     <= remaining_less;/remaining     <= remaining_less + {3'b000, ~|remaining[19:0], 20'h00000};/" \
	  rtl/ramp_ctrl.sv > $(RAMP_COUNTERS)/fault/ramp_ctrl.sv
	! cmp -s rtl/ramp_ctrl.sv $(RAMP_COUNTERS)/fault/ramp_ctrl.sv
	printf '%s\n' $(patsubst rtl/ramp_ctrl.sv,$(RAMP_COUNTERS)/fault/ramp_ctrl.sv,$(RAMP_RTL)) tb/ramp_ctrl_tb.sv \
	  > $(RAMP_COUNTERS)/fault/rtl.f
	! $(call SIMULATE_FILES,$(RAMP_COUNTERS)/fault/rtl.f,ramp_ctrl_tb) \
	  +boundaries=$(RAMP_COUNTERS)/fault/boundaries.txt > $(RAMP_COUNTERS)/fault/rtl.log 2>&1
	grep -q 'RAMP COUNTERS FAIL' $(RAMP_COUNTERS)/fault/rtl.log
	grep 'MISMATCH cycle [0-9]* (boundary)' $(RAMP_COUNTERS)/fault/rtl.log

# CLEAN

.PHONY: clean
clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/signoff

include flow/top.mk
include flow/handoff.mk
include flow/grades.mk
include flow/spares.mk
include flow/bench.mk
include eco/eco.mk
include flow/proof.mk
include flow/power.mk
include flow/gating.mk

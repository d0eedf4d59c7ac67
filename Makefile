SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build
TILE := $(BUILD)/dds_tile
TOP := $(BUILD)/dds_top

# SOURCES

TILE_RTL := \
  rtl/sine_pkg.sv \
  rtl/sine_rom.sv \
  rtl/clock_gate.sv \
  rtl/tile_base.sv \
  rtl/tile_lane.sv \
  rtl/dds_tile.sv

TOP_RTL := \
  rtl/profile_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sync_2ff.sv \
  rtl/rst_sync.sv \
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

FLOW_COMMON := flow/kit.tcl flow/checks.tcl flow/scan.tcl flow/vt.tcl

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

.PHONY: synth-tile floorplan-tile place-tile views-tile picture-tile early-tile

synth-tile: $(TILE)/synth/dds_tile.v
floorplan-tile: $(TILE)/floorplan/dds_tile.odb
place-tile: $(TILE)/place/dds_tile.odb
views-tile: $(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib $(TILE)/views/dds_tile_ff.lib
picture-tile: $(TILE)/place/dds_tile.png

$(TILE)/synth/inputs.sha: $(TILE_RTL) tools/synth.tcl constraints/dds_tile.func.sdc FORCE
	$(call stamp,$(SYNTHESIZE))

$(TILE)/synth/dds_tile.v: $(TILE)/synth/inputs.sha
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	$(SYNTHESIZE) dds_tile $(@D) constraints/dds_tile.func.sdc $(@D)/files.f 2>&1 | tee $(@D)/synth.log

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/dds_tile.v constraints/dds_tile.func.sdc $(FLOW_COMMON) \
    flow/tile/settings.tcl flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/grid.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/floorplan/dds_tile.odb: $(TILE)/floorplan/inputs.sha
	$(PNR) flow/tile/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TILE)/place/inputs.sha: $(TILE)/floorplan/dds_tile.odb constraints/dds_tile.func.sdc $(FLOW_COMMON) \
    flow/tile/settings.tcl flow/tile/place.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/place/dds_tile.odb: $(TILE)/place/inputs.sha
	$(PNR) flow/tile/place.tcl 2>&1 | tee $(@D)/place.log

# The views are written one corner a session, from constraints without the
# port drivers, which would otherwise be counted into every arc.
$(TILE)/views/inputs.sha: $(TILE)/place/dds_tile.odb constraints/dds_tile.func.sdc flow/kit.tcl \
    flow/tile/settings.tcl flow/tile/views.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib $(TILE)/views/dds_tile_ff.lib &: \
    $(TILE)/views/inputs.sha
	grep -v set_driving_cell constraints/dds_tile.func.sdc > $(@D)/dds_tile.views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PNR) flow/tile/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done

$(TILE)/place/dds_tile.png: $(TILE)/place/dds_tile.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/place/dds_tile.def PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

early-tile: $(TILE)/place/dds_tile.odb
	signoff run signoff/dds_tile.toml --early $(TILE)/place/dds_tile.def

# TOP

.PHONY: synth-top floorplan-top place-top picture-top early-top

synth-top: $(TOP)/synth/dds_top.v
floorplan-top: $(TOP)/floorplan/dds_top.odb
place-top: $(TOP)/place/dds_top.odb
picture-top: $(TOP)/place/dds_top.png

$(TOP)/synth/inputs.sha: $(TOP_RTL) tools/synth.tcl constraints/dds_top.func.sdc FORCE
	$(call stamp,$(SYNTHESIZE))

$(TOP)/synth/dds_top.v: $(TOP)/synth/inputs.sha
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(SYNTHESIZE) dds_top $(@D) constraints/dds_top.func.sdc $(@D)/files.f dds_tile 2>&1 | tee $(@D)/synth.log

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/dds_top.v $(TILE)/views/dds_tile.lef $(TILE)/views/dds_tile_ss.lib \
    constraints/dds_top.func.sdc $(FLOW_COMMON) \
    flow/top/settings.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/fences.tcl flow/top/grid.tcl FORCE
	$(call stamp,$(PNR))

$(TOP)/floorplan/dds_top.odb: $(TOP)/floorplan/inputs.sha
	$(PNR) flow/top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TOP)/place/inputs.sha: $(TOP)/floorplan/dds_top.odb $(TILE)/views/dds_tile_ss.lib \
    constraints/dds_top.func.sdc $(FLOW_COMMON) flow/top/settings.tcl flow/top/place.tcl FORCE
	$(call stamp,$(PNR))

$(TOP)/place/dds_top.odb: $(TOP)/place/inputs.sha
	$(PNR) flow/top/place.tcl 2>&1 | tee $(@D)/place.log

$(TOP)/place/dds_top.png: $(TOP)/place/dds_top.odb $(TILE)/views/dds_tile.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/place/dds_top.def PICTURE=$@ \
	  PICTURE_LEF=$(TILE)/views/dds_tile.lef \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

early-top: $(TOP)/place/dds_top.odb views-tile
	signoff run signoff/dds_top.toml --early $(TOP)/place/dds_top.def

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

# Bench runs on the RTL, and mutants once the benches pass.
FUNCTION_CHECKS := lock,design,bench,mutants

.PHONY: function-tile function-top
function-tile:
	signoff run signoff/dds_tile.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/dds_tile.function

function-top:
	signoff run signoff/dds_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/dds_top.function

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

# CONTINUOUS INTEGRATION

# The tile is the main partition. Its flow stops on a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply, and both levels' constraints are judged early.
.PHONY: ci-flow ci
ci-flow: place-tile early-tile early-top

CI_STEPS := model-test function-tile function-top ci-flow check-floorplan-tile check-floorplan-top \
  check-floorplan-fault

ci:
	scripts/run_steps.sh $(CI_STEPS)

# CLEAN

.PHONY: clean
clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/signoff

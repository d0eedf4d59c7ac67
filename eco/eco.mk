# METAL-ONLY ECO

# A functional change to a released top goes into metal alone. The design of
# the release stays as it is, and the change's patches to the RTL, the model
# and the top bench stand in eco/$(ECO)/, which make applies to copies in the
# ECO's own folder. The layout step works on the routed top of the release at
# the same grade, which the rules above rebuild. ECO names the change and
# ECO_METAL is the METAL byte that it sets, for example
# make ECO=eco2 ECO_METAL=0x01 metal-eco.
ECO ?=
ECO_METAL ?=
ECO_BUILD := $(BUILD)/dds_top$(SUFFIX)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_CONFIG := signoff/dds_top$(SUFFIX)_$(ECO).toml

.PHONY: eco-sources synth-eco cones-eco metal-eco gds-eco views-eco signoff-eco equiv-eco

# SOURCES

eco-sources: $(ECO_SRC)/patched.sha

$(ECO_SRC)/inputs.sha: $(ECO_PATCHES) rtl/*.sv tb/dds_top_tb.sv model/dds_model.py FORCE
	@test -n '$(ECO)' && test -n '$(ECO_PATCHES)' && test -n '$(ECO_METAL)' || \
	  { echo "FAIL no ECO to build: ECO names a folder of patches in eco/, ECO_METAL its METAL byte"; exit 1; }
	$(call stamp,patch)

$(ECO_SRC)/patched.sha: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/dds_top_tb.sv $(ECO_SRC)/tb/
	cp model/*.py model/sine_table.hex $(ECO_SRC)/model/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cat $(ECO_PATCHES) | sha256sum > $@

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_TILE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))
ECO_ALL_RTL := $(ECO_TILE_RTL) $(filter-out $(ECO_TILE_RTL),$(ECO_RTL))

# SYNTHESIS

# The patched RTL is synthesized whole, as the reference of the ECO's
# equivalence and the source of its cones.
synth-eco: $(ECO_BUILD)/synth/dds_top.v

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/patched.sha tools/synth.tcl $(TOP_SDC) FORCE
	$(call stamp,$(SYNTHESIZE))

$(ECO_BUILD)/synth/dds_top.v: $(ECO_BUILD)/synth/inputs.sha
	printf '%s\n' $(ECO_RTL) > $(@D)/files.f
	$(SYNTHESIZE) dds_top $(@D) $(TOP_SDC) $(@D)/files.f dds_tile 2>&1 | tee $(@D)/synth.log

# CONES

# The changed registers and their fan-in cones, cut where a net of the
# routed top computes the same function, mapped onto the spare kinds alone
# and written as the layout step's plan.
ECO_CONES := $(ECO_BUILD)/cones
SPARE_KINDS := INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
ECO_LIBERTY := $(foreach lib,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
  AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
  SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(lib)) \
  $(TILE)/views/dds_tile_ss.lib

cones-eco: $(ECO_CONES)/plan.tcl

$(ECO_CONES)/plan.tcl: $(ECO_BUILD)/synth/dds_top.v $(TOP)/final/dds_top.v $(TILE)/views/dds_tile_ss.lib eco/eco_cones.py \
    eco/eco_plan.py tools/eco_synth.tcl
	mkdir -p $(@D)
	$(PYTHON_ENV) python3 eco/eco_cones.py --old $(TOP)/final/dds_top.v --new $(ECO_BUILD)/synth/dds_top.v \
	  --liberty $(ECO_LIBERTY) --seed $(ECO) --out $(@D) 2>&1 | tee $(@D)/cones.log
	$(MAP_CONES) $(@D) 2>&1 | tee $(@D)/map.log
	$(PYTHON_ENV) python3 eco/eco_cones.py --old $(TOP)/final/dds_top.v --new $(ECO_BUILD)/synth/dds_top.v \
	  --liberty $(ECO_LIBERTY) --seed $(ECO) --out $(@D)/verify --verify $(@D)/cone_mapped.v 2>&1 | tee $(@D)/verify.log
	python3 eco/eco_plan.py --mapped $(@D)/cone_mapped.v --cut-points $(@D)/cut_points.tsv \
	  --registers $(@D)/registers.tsv --allowed $(SPARE_KINDS) --out $@

# METAL-ONLY LAYOUT

metal-eco: $(ECO_BUILD)/final/dds_top.def

$(ECO_BUILD)/inputs.sha: $(ECO_CONES)/plan.tcl $(TOP)/final/dds_top.odb $(TOP)/final/dds_top_ss.spef \
    $(TOP)/final/dds_top_ff.spef $(TOP_LATE) eco/metal_eco.tcl FORCE
	$(call stamp,$(PNR))

ECO_FINAL := $(addprefix $(ECO_BUILD)/final/dds_top,.def .odb .v _power.v _ss.spef _tt.spef _ff.spef)

$(ECO_FINAL) &: $(ECO_BUILD)/inputs.sha
	ECO_DIR=$(ECO_BUILD) ECO_METAL=$(ECO_METAL) $(PNR) eco/metal_eco.tcl 2>&1 | tee $(ECO_BUILD)/eco.log

gds-eco: $(ECO_BUILD)/final/dds_top.gds

$(ECO_BUILD)/final/dds_top.gds: $(ECO_BUILD)/final/dds_top.def $(TILE)/final/dds_tile.gds $(TILE)/views/dds_tile.lef flow/gds.py
	python3 flow/gds.py --def $< --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEF) $(TILE)/views/dds_tile.lef \
	  --cells $(TOP_CELL_GDS) $(TILE)/final/dds_tile.gds \
	  --out $@ 2>&1 | tee $(@D)/gds.log

# CHECKS

# The final netlist of the ECO against the patched RTL, tiles as boxes.
equiv-eco: $(ECO_BUILD)/final/dds_top.v $(ECO_SRC)/patched.sha
	$(PROVE_EQUIVALENCE_TOP) dds_top $< $(ECO_BUILD)/equiv $(ECO_BUILD)/synth/stages $(ECO_RTL)

signoff-eco: $(ECO_FINAL) $(ECO_BUILD)/final/dds_top.gds
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff

# SPARE REACH OF ECO 1

# The stage's reach check on the grade's own top, with ECO 1's cone as the
# plan. It reads the layout and changes nothing.
ECO_REACH_DIR ?= $(TOP)/eco_reach
ECO_REACH_PLAN := tests/cases/eco1_reach_plan.tcl
ECO_REACH_FAULT := $(ECO_REACH_DIR)/fault

.PHONY: eco-reach eco-reach-fault
eco-reach: $(TOP)/final/dds_top.odb
	rm -rf $(ECO_REACH_DIR)/cones
	mkdir -p $(ECO_REACH_DIR)/cones
	cp $(ECO_REACH_PLAN) $(ECO_REACH_DIR)/cones/plan.tcl
	ECO_DIR=$(ECO_REACH_DIR) ECO_METAL=0x00 ECO_REACH_ONLY=1 $(PNR) eco/metal_eco.tcl > $(ECO_REACH_DIR)/eco.log 2>&1 \
	  || { tail -3 $(ECO_REACH_DIR)/eco.log; exit 1; }
	grep '^eco: cone centre\|^eco reach' $(ECO_REACH_DIR)/eco.log

# The stage must stop before any change when one kind is short: the plan
# asks for one NAND2 more than the reach check found free within reach. It
# must write no ECO layout and leave the grade's own layout as it was.
eco-reach-fault: eco-reach
	rm -rf $(ECO_REACH_FAULT)
	mkdir -p $(ECO_REACH_FAULT)/cones
	set -- $$(sed -n 's/^eco reach: NAND2x1_ASAP7_75t_L needs \([0-9]*\), \([0-9]*\) free within .*/\1 \2/p' \
	  $(ECO_REACH_DIR)/eco.log); \
	  test $$# -eq 2 || { echo "FAIL no NAND2 reach line in $(ECO_REACH_DIR)/eco.log"; exit 1; }; \
	  awk -v extra=$$(($$2 - $$1 + 1)) '{ print } /^set eco_gates {$$/ { for (i = 0; i < extra; i++) \
	    printf "  {extra_%d NAND2x1_ASAP7_75t_L {}}\n", i }' $(ECO_REACH_PLAN) > $(ECO_REACH_FAULT)/cones/plan.tcl
	! cmp -s $(ECO_REACH_PLAN) $(ECO_REACH_FAULT)/cones/plan.tcl
	sha256sum $(TOP)/final/dds_top.odb $(TOP)/final/dds_top.def > $(ECO_REACH_FAULT)/layout.sha256
	! ECO_DIR=$(ECO_REACH_FAULT) ECO_METAL=0x00 $(PNR) eco/metal_eco.tcl > $(ECO_REACH_FAULT)/eco.log 2>&1
	grep 'eco reach: NAND2x1' $(ECO_REACH_FAULT)/eco.log
	grep 'spare kinds are short within .* nothing was changed' $(ECO_REACH_FAULT)/eco.log
	! test -e $(ECO_REACH_FAULT)/final
	sha256sum --check --quiet $(ECO_REACH_FAULT)/layout.sha256

# BASE LAYERS OF THE RELEASE

# The ECO works on the layouts that make rebuilds from the release's files.
# Their DEFs must equal the released ones, whose hashes eco/$(ECO)/base.sha256
# holds (written by eco-base-hashes from the release's own run).
ECO_BASE := eco/$(ECO)/base.sha256
ECO_BASE_DEFS := $(TILE)/final/dds_tile.def $(TOP)/final/dds_top.def

.PHONY: eco-base-hashes check-eco-base
eco-base-hashes: $(ECO_BASE_DEFS)
	test -d eco/$(ECO) -a -n '$(ECO)'
	touch $(ECO_BASE)
	{ grep -v ' $(BUILD)/dds_t[io][lp][e]*$(SUFFIX)/' $(ECO_BASE); sha256sum $(ECO_BASE_DEFS); } | sort -k 2 > $(ECO_BASE).new
	mv $(ECO_BASE).new $(ECO_BASE)
	cat $(ECO_BASE)

check-eco-base: $(ECO_BASE_DEFS)
	grep ' $(BUILD)/dds_t[io][lp][e]*$(SUFFIX)/' $(ECO_BASE) | sha256sum --check --strict

# VIEWS AND HAND-OFF

# The ECO top's views, as the release's, and its LEF against the release's:
# a metal-only change leaves the abstract as it was.
views-eco: $(ECO_BUILD)/views/dds_top.lef

$(ECO_BUILD)/views/dds_top.lef: $(ECO_BUILD)/final/dds_top.odb $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib \
    $(TILE)/views/dds_tile_ff.lib eco/views.tcl
	mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $(@D)/dds_top.views.sdc
	for corner in SS TT FF; do \
	  ECO_DIR=$(ECO_BUILD) VIEW_CORNER=$$corner $(PNR) eco/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done

.PHONY: check-eco-lef
check-eco-lef: $(ECO_BUILD)/views/dds_top.lef $(TOP)/views/dds_top.lef
	python3 scripts/compare_lef.py $(TOP)/views/dds_top.lef $(ECO_BUILD)/views/dds_top.lef

# Flat timing of the broadcast, from the ECO's and the tile's sign-off runs.
ECO_FLAT := $(ECO_BUILD)/flat

.PHONY: flat-timing-eco
flat-timing-eco: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(ECO_FLAT)
	status=0; for corner in SS FF; do \
	  FLAT_TOP_RUN=$(ECO_BUILD)/signoff FLAT_TILE_RUN=$(TILE)/signoff FLAT_SDC=$(TOP_SDC) FLAT_CORNER=$$corner \
	    FLAT_REPORT=$(ECO_FLAT)/timing_$$corner.rpt $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(ECO_FLAT)/timing_$$corner.log 2>&1 || status=1; \
	  tail -1 $(ECO_FLAT)/timing_$$corner.rpt; \
	done; exit $$status

# Lane alignment of the patched design with the patched bench, which must
# read the release's BASE with the ECO's METAL byte.
ECO_ALIGNMENT := $(ECO_BUILD)/lane_alignment
ECO_REVISION = $(shell printf '%.6s%02x' $(EXPECTED_REVISION) $(ECO_METAL))

.PHONY: lane-alignment-eco
lane-alignment-eco: $(ECO_SRC)/patched.sha model/sine_table.hex
	mkdir -p $(ECO_ALIGNMENT)
	rm -f $(ECO_ALIGNMENT)/lane_alignment.txt
	printf '%s\n' $(KIT_RTL_MODELS) $(ECO_ALL_RTL) $(ECO_SRC)/tb/dds_top_tb.sv > $(ECO_ALIGNMENT)/files.f
	$(call SIMULATE_FILES,$(ECO_ALIGNMENT)/files.f,dds_top_tb) +test=alignment +seed=4 +period_ns=$(CLK_PERIOD_NS) \
	  +revision=$(ECO_REVISION) 2>&1 | tee $(ECO_ALIGNMENT)/sim.log | tail -1
	python3 scripts/lane_alignment.py --log $(ECO_ALIGNMENT)/sim.log --out $(ECO_ALIGNMENT)/lane_alignment.txt

# The written SDCs read the ECO's layout and sign-off parasitics through a
# folder of links laid out as the build folder, with the release's tile.
ECO_LINKS := $(ECO_BUILD)/links
HANDOFF_ECO := $(BUILD)/handoff$(SUFFIX)_$(ECO)

.PHONY: handoff-sdc-eco handoff-eco
handoff-sdc-eco: $(ECO_BUILD)/final/dds_top.odb
	mkdir -p $(ECO_LINKS)
	ln -sfn $(abspath $(ECO_BUILD)) $(ECO_LINKS)/dds_top$(SUFFIX)
	ln -sfn $(abspath $(TILE)) $(ECO_LINKS)/dds_tile$(SUFFIX)
	for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	  name=dds_top.$$mode.$$corner; sdc=constraints/dds_top.$$mode.sdc; \
	  [ $$mode = func ] && sdc=$(TOP_SDC); \
	  HANDOFF_BUILD=$(ECO_LINKS) HANDOFF_SUFFIX=$(SUFFIX) HANDOFF_LEVEL=dds_top HANDOFF_CORNER=$${corner^^} \
	    HANDOFF_SDC=$$sdc HANDOFF_OUT=$(ECO_BUILD)/views/$$name.sdc $(PNR) flow/handoff_sdc.tcl \
	    > $(ECO_BUILD)/views/$$name.log 2>&1 || { tail -5 $(ECO_BUILD)/views/$$name.log; exit 1; }; \
	done; done

handoff-eco: gds-eco views-eco check-eco-lef handoff-sdc-eco flat-timing-eco lane-alignment-eco
	for corner in SS FF; do \
	  grep -q "^flat timing $$corner: 0 failures" $(ECO_FLAT)/timing_$$corner.rpt || \
	    { echo "FAIL $(ECO_FLAT)/timing_$$corner.rpt is missing or not clean"; exit 1; }; \
	done
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)
	cp $(ECO_BUILD)/final/dds_top.gds $(ECO_BUILD)/final/dds_top.v $(ECO_BUILD)/final/dds_top_*.spef $(HANDOFF_ECO)/
	cp $(ECO_BUILD)/views/dds_top.lef $(ECO_BUILD)/views/dds_top_ss.lib $(ECO_BUILD)/views/dds_top_tt.lib \
	  $(ECO_BUILD)/views/dds_top_ff.lib $(HANDOFF_ECO)/
	cp $(call sdc_files,$(ECO_BUILD)/views,dds_top) $(HANDOFF_ECO)/
	cp $(ECO_FLAT)/timing_SS.rpt $(HANDOFF_ECO)/dds_top_flat_timing_SS.rpt
	cp $(ECO_FLAT)/timing_FF.rpt $(HANDOFF_ECO)/dds_top_flat_timing_FF.rpt
	cp $(ECO_ALIGNMENT)/lane_alignment.txt $(HANDOFF_ECO)/dds_top_lane_alignment.txt
	python3 scripts/write_manifest.py --run $(RUN) $(HANDOFF_ECO)
	cat $(HANDOFF_ECO)/MANIFEST.txt

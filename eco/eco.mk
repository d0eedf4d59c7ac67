# ECO 1: MUTE ON COMMAND ERROR, IN METAL ONLY

# The design of release 1.2 stays as it is. ECO 1's changes to the RTL, the
# model and the top bench are patches that make applies to copies of those
# files in the ECO's own folder. The layout step works on the routed top of
# release 1.2 of the same grade, which the rules above rebuild.
ECO1 := $(BUILD)/dds_top$(SUFFIX)_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
ECO1_CONFIG := signoff/dds_top$(SUFFIX)_eco1.toml
ECO1_METAL := 0x01

.PHONY: eco1-sources synth-eco1 cones-eco1 eco1 gds-eco1 views-eco1 signoff-eco1 equiv-eco1

# SOURCES

eco1-sources: $(ECO1_SRC)/patched.sha

$(ECO1_SRC)/inputs.sha: $(ECO1_PATCHES) rtl/*.sv tb/dds_top_tb.sv model/dds_model.py FORCE
	$(call stamp,patch)

$(ECO1_SRC)/patched.sha: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model
	mkdir -p $(ECO1_SRC)/tb $(ECO1_SRC)/model
	cp -r rtl $(ECO1_SRC)/rtl
	cp tb/dds_top_tb.sv $(ECO1_SRC)/tb/
	cp model/*.py model/sine_table.hex $(ECO1_SRC)/model/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	cat $(ECO1_PATCHES) | sha256sum > $@

ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

# SYNTHESIS

# The patched RTL is synthesized whole, as the reference of the ECO's
# equivalence and the source of its cones.
synth-eco1: $(ECO1)/synth/dds_top.v

$(ECO1)/synth/inputs.sha: $(ECO1_SRC)/patched.sha tools/synth.tcl $(TOP_SDC) FORCE
	$(call stamp,$(SYNTHESIZE))

$(ECO1)/synth/dds_top.v: $(ECO1)/synth/inputs.sha
	printf '%s\n' $(ECO1_RTL) > $(@D)/files.f
	$(SYNTHESIZE) dds_top $(@D) $(TOP_SDC) $(@D)/files.f dds_tile 2>&1 | tee $(@D)/synth.log

# CONES

# The changed registers and their fan-in cones, cut where a net of the
# routed top computes the same function, mapped onto the spare kinds alone
# and written as the layout step's plan.
ECO1_CONES := $(ECO1)/cones
SPARE_KINDS := INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
ECO_LIBERTY := $(foreach lib,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
  AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
  SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(lib)) \
  $(TILE)/views/dds_tile_ss.lib

cones-eco1: $(ECO1_CONES)/plan.tcl

$(ECO1_CONES)/plan.tcl: $(ECO1)/synth/dds_top.v $(TOP)/final/dds_top.v $(TILE)/views/dds_tile_ss.lib eco/eco_cones.py \
    eco/eco_plan.py tools/eco_synth.tcl
	mkdir -p $(@D)
	$(PYTHON_ENV) python3 eco/eco_cones.py --old $(TOP)/final/dds_top.v --new $(ECO1)/synth/dds_top.v \
	  --liberty $(ECO_LIBERTY) --out $(@D) 2>&1 | tee $(@D)/cones.log
	$(MAP_CONES) $(@D) 2>&1 | tee $(@D)/map.log
	$(PYTHON_ENV) python3 eco/eco_cones.py --old $(TOP)/final/dds_top.v --new $(ECO1)/synth/dds_top.v \
	  --liberty $(ECO_LIBERTY) --out $(@D)/verify --verify $(@D)/cone_mapped.v 2>&1 | tee $(@D)/verify.log
	python3 eco/eco_plan.py --mapped $(@D)/cone_mapped.v --cut-points $(@D)/cut_points.tsv \
	  --registers $(@D)/registers.tsv --allowed $(SPARE_KINDS) --out $@

# METAL-ONLY LAYOUT

eco1: $(ECO1)/final/dds_top.def

$(ECO1)/inputs.sha: $(ECO1_CONES)/plan.tcl $(TOP)/final/dds_top.odb $(TOP)/final/dds_top_ss.spef \
    $(TOP)/final/dds_top_ff.spef $(TOP_LATE) eco/metal_eco.tcl FORCE
	$(call stamp,$(PNR))

ECO1_FINAL := $(addprefix $(ECO1)/final/dds_top,.def .odb .v _power.v _ss.spef _tt.spef _ff.spef)

$(ECO1_FINAL) &: $(ECO1)/inputs.sha
	ECO_DIR=$(ECO1) ECO_METAL=$(ECO1_METAL) $(PNR) eco/metal_eco.tcl 2>&1 | tee $(ECO1)/eco.log

gds-eco1: $(ECO1)/final/dds_top.gds

$(ECO1)/final/dds_top.gds: $(ECO1)/final/dds_top.def $(TILE)/final/dds_tile.gds $(TILE)/views/dds_tile.lef flow/gds.py
	python3 flow/gds.py --def $< --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEF) $(TILE)/views/dds_tile.lef \
	  --cells $(TOP_CELL_GDS) $(TILE)/final/dds_tile.gds \
	  --out $@ 2>&1 | tee $(@D)/gds.log

# CHECKS

# The final netlist of the ECO against the patched RTL, tiles as boxes.
equiv-eco1: $(ECO1)/final/dds_top.v $(ECO1_SRC)/patched.sha
	$(PROVE_EQUIVALENCE_TOP) dds_top $< $(ECO1)/equiv $(ECO1)/synth/stages $(ECO1_RTL)

signoff-eco1: $(ECO1_FINAL) $(ECO1)/final/dds_top.gds
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1)/signoff

# REACH FAULT

# The stage must stop before any change when a kind is short: here the plan
# asks for six more NAND2 gates than the cone needs.
ECO1_REACH_FAULT := $(ECO1)/reach_fault

.PHONY: eco1-reach-fault
eco1-reach-fault: $(ECO1_CONES)/plan.tcl $(TOP)/final/dds_top.odb
	rm -rf $(ECO1_REACH_FAULT)
	mkdir -p $(ECO1_REACH_FAULT)/cones
	sed -e 's/^set eco_gates {$$/set eco_gates {\n  {extra_0 NAND2x1_ASAP7_75t_L {}} {extra_1 NAND2x1_ASAP7_75t_L {}} {extra_2 NAND2x1_ASAP7_75t_L {}}\n  {extra_3 NAND2x1_ASAP7_75t_L {}} {extra_4 NAND2x1_ASAP7_75t_L {}} {extra_5 NAND2x1_ASAP7_75t_L {}}/' \
	  $(ECO1_CONES)/plan.tcl > $(ECO1_REACH_FAULT)/cones/plan.tcl
	! cmp -s $(ECO1_CONES)/plan.tcl $(ECO1_REACH_FAULT)/cones/plan.tcl
	! ECO_DIR=$(ECO1_REACH_FAULT) ECO_METAL=$(ECO1_METAL) $(PNR) eco/metal_eco.tcl > $(ECO1_REACH_FAULT)/eco.log 2>&1
	grep 'eco reach: NAND2x1' $(ECO1_REACH_FAULT)/eco.log
	grep -q 'spare kinds are short within .* nothing was changed' $(ECO1_REACH_FAULT)/eco.log
	! test -e $(ECO1_REACH_FAULT)/final/dds_top.def

# BASE LAYERS OF RELEASE 1.2

# The ECO works on the layouts that make rebuilds from release 1.2's files.
# Their DEFs must equal the released ones, whose hashes eco/eco1/base.sha256
# holds (written by eco1-base-hashes from the release's own run).
ECO1_BASE := eco/eco1/base.sha256
ECO1_BASE_DEFS := $(TILE)/final/dds_tile.def $(TOP)/final/dds_top.def

.PHONY: eco1-base-hashes check-eco1-base
eco1-base-hashes: $(ECO1_BASE_DEFS)
	touch $(ECO1_BASE)
	{ grep -v ' $(BUILD)/dds_t[io][lp][e]*$(SUFFIX)/' $(ECO1_BASE); sha256sum $(ECO1_BASE_DEFS); } | sort -k 2 > $(ECO1_BASE).new
	mv $(ECO1_BASE).new $(ECO1_BASE)
	cat $(ECO1_BASE)

check-eco1-base: $(ECO1_BASE_DEFS)
	grep ' $(BUILD)/dds_t[io][lp][e]*$(SUFFIX)/' $(ECO1_BASE) | sha256sum --check

# VIEWS AND HAND-OFF

# The ECO top's views, as release 1.2's, and its LEF against release 1.2's:
# a metal-only change leaves the abstract as it was.
views-eco1: $(ECO1)/views/dds_top.lef

$(ECO1)/views/dds_top.lef: $(ECO1)/final/dds_top.odb $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib \
    $(TILE)/views/dds_tile_ff.lib eco/views.tcl
	mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $(@D)/dds_top.views.sdc
	for corner in SS TT FF; do \
	  ECO_DIR=$(ECO1) VIEW_CORNER=$$corner $(PNR) eco/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done

.PHONY: check-eco1-lef
check-eco1-lef: $(ECO1)/views/dds_top.lef $(TOP)/views/dds_top.lef
	python3 scripts/compare_lef.py $(TOP)/views/dds_top.lef $(ECO1)/views/dds_top.lef

# Flat timing of the broadcast, from the ECO's and the tile's sign-off runs.
ECO1_FLAT := $(ECO1)/flat

.PHONY: flat-timing-eco1
flat-timing-eco1: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(ECO1_FLAT)
	status=0; for corner in SS FF; do \
	  FLAT_TOP_RUN=$(ECO1)/signoff FLAT_TILE_RUN=$(TILE)/signoff FLAT_SDC=$(TOP_SDC) FLAT_CORNER=$$corner \
	    FLAT_REPORT=$(ECO1_FLAT)/timing_$$corner.rpt $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(ECO1_FLAT)/timing_$$corner.log 2>&1 || status=1; \
	  tail -1 $(ECO1_FLAT)/timing_$$corner.rpt; \
	done; exit $$status

# Lane alignment of the patched design with the patched bench.
ECO1_ALIGNMENT := $(ECO1)/lane_alignment

.PHONY: lane-alignment-eco1
lane-alignment-eco1: $(ECO1_SRC)/patched.sha model/sine_table.hex
	mkdir -p $(ECO1_ALIGNMENT)
	rm -f $(ECO1_ALIGNMENT)/lane_alignment.txt
	printf '%s\n' $(KIT_RTL_MODELS) $(ECO1_ALL_RTL) $(ECO1_SRC)/tb/dds_top_tb.sv > $(ECO1_ALIGNMENT)/files.f
	$(call SIMULATE_FILES,$(ECO1_ALIGNMENT)/files.f,dds_top_tb) +test=alignment +seed=4 +period_ns=$(CLK_PERIOD_NS) 2>&1 \
	  | tee $(ECO1_ALIGNMENT)/sim.log | tail -1
	python3 scripts/lane_alignment.py --log $(ECO1_ALIGNMENT)/sim.log --out $(ECO1_ALIGNMENT)/lane_alignment.txt

# The written SDCs read the ECO's layout and sign-off parasitics through a
# folder of links laid out as the build folder, with the tile of release 1.2.
ECO1_LINKS := $(ECO1)/links
HANDOFF_ECO1 := $(BUILD)/handoff$(SUFFIX)_eco1

.PHONY: handoff-sdc-eco1 handoff-eco1
handoff-sdc-eco1: $(ECO1)/final/dds_top.odb
	mkdir -p $(ECO1_LINKS)
	ln -sfn $(abspath $(ECO1)) $(ECO1_LINKS)/dds_top$(SUFFIX)
	ln -sfn $(abspath $(TILE)) $(ECO1_LINKS)/dds_tile$(SUFFIX)
	for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	  name=dds_top.$$mode.$$corner; sdc=constraints/dds_top.$$mode.sdc; \
	  [ $$mode = func ] && sdc=$(TOP_SDC); \
	  HANDOFF_BUILD=$(ECO1_LINKS) HANDOFF_SUFFIX=$(SUFFIX) HANDOFF_LEVEL=dds_top HANDOFF_CORNER=$${corner^^} \
	    HANDOFF_SDC=$$sdc HANDOFF_OUT=$(ECO1)/views/$$name.sdc $(PNR) flow/handoff_sdc.tcl \
	    > $(ECO1)/views/$$name.log 2>&1 || { tail -5 $(ECO1)/views/$$name.log; exit 1; }; \
	done; done

handoff-eco1: gds-eco1 views-eco1 check-eco1-lef handoff-sdc-eco1 flat-timing-eco1 lane-alignment-eco1
	for corner in SS FF; do \
	  grep -q "^flat timing $$corner: 0 failures" $(ECO1_FLAT)/timing_$$corner.rpt || \
	    { echo "FAIL $(ECO1_FLAT)/timing_$$corner.rpt is missing or not clean"; exit 1; }; \
	done
	rm -rf $(HANDOFF_ECO1)
	mkdir -p $(HANDOFF_ECO1)
	cp $(ECO1)/final/dds_top.gds $(ECO1)/final/dds_top.v $(ECO1)/final/dds_top_*.spef $(HANDOFF_ECO1)/
	cp $(ECO1)/views/dds_top.lef $(ECO1)/views/dds_top_ss.lib $(ECO1)/views/dds_top_tt.lib \
	  $(ECO1)/views/dds_top_ff.lib $(HANDOFF_ECO1)/
	cp $(call sdc_files,$(ECO1)/views,dds_top) $(HANDOFF_ECO1)/
	cp $(ECO1_FLAT)/timing_SS.rpt $(HANDOFF_ECO1)/dds_top_flat_timing_SS.rpt
	cp $(ECO1_FLAT)/timing_FF.rpt $(HANDOFF_ECO1)/dds_top_flat_timing_FF.rpt
	cp $(ECO1_ALIGNMENT)/lane_alignment.txt $(HANDOFF_ECO1)/dds_top_lane_alignment.txt
	python3 scripts/write_manifest.py --run $(RUN) $(HANDOFF_ECO1)
	cat $(HANDOFF_ECO1)/MANIFEST.txt

include eco/eco1/bench.mk

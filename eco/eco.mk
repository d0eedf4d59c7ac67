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

include eco/eco1/bench.mk

# RELEASE 1.3 AGAINST RELEASE 1.2.1

# The reference is release 1.2.1's top: release 1.2's RTL with ECO 1's patch,
# both read from the history. Its REVISION is then set to release 1.3's value,
# so that the two tops must be equal in every other bit. The ramp controller
# differs between them, so the proof is made on the whole top, with the tiles
# compared at their pins.
PROOF13 := $(BUILD)/proof13
PROOF13_BASE := cd0628f
PROOF13_ECO := 022bd77

.PHONY: equiv-rtl-base equiv-rtl-base-fault

# REFERENCE SOURCES

# The revision must change in exactly two lines of reg_if.sv, METAL from
# 0x01 to 0x00 and BASE_REVISION from 0x01 to 0x02, or the target stops.
$(PROOF13)/reference/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	for f in $(TOP_RTL); do git show $(PROOF13_BASE):$$f > $(@D)/$$f || exit 1; done
	git show $(PROOF13_ECO):eco/eco1/rtl.patch > $(@D)/rtl.patch
	patch -s -p1 -d $(@D) < $(@D)/rtl.patch
	sed -e "s/^\(  parameter logic \[7:0\] METAL = \)8'h01 /\18'h00 /" \
	  -e "s/^\(  localparam logic \[7:0\]  BASE_REVISION = \)8'h01;/\18'h02;/" \
	  $(@D)/rtl/reg_if.sv > $(@D)/reg_if.sv
	diff $(@D)/rtl/reg_if.sv $(@D)/reg_if.sv > $(@D)/revision.diff; test $$? -eq 1
	test $$(grep -c '^<' $(@D)/revision.diff) -eq 2
	test $$(grep -c '^>' $(@D)/revision.diff) -eq 2
	grep -q "^>   parameter logic \[7:0\] METAL = 8'h00 " $(@D)/revision.diff
	grep -q "^>   localparam logic \[7:0\]  BASE_REVISION = 8'h02;" $(@D)/revision.diff
	mv $(@D)/reg_if.sv $(@D)/rtl/reg_if.sv
	printf '%s\n' $(addprefix $(@D)/,$(TOP_RTL)) > $@

# RELEASE 1.3 SOURCES

$(PROOF13)/release/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $@

# SYNTHESIS

# Each side is synthesized as the top is, and its netlist is proved against
# both sides' RTL.
$(PROOF13)/%/dds_top.v: $(PROOF13)/%/files.f
	$(SYNTHESIZE) dds_top $(@D) $(TOP_SDC) $< dds_tile > $(@D)/synth.log 2>&1

# PROOF

equiv-rtl-base: $(PROOF13)/reference/dds_top.v $(PROOF13)/release/dds_top.v
	$(PROVE_RTL_EQUIVALENCE_TOP) dds_top $(PROOF13)/proof $(PROOF13)/reference $(PROOF13)/release

# FAULT

# A copy of release 1.3's RTL whose error mute takes BSN_ERROR alone. Both
# netlists must still match their own RTL, and each must differ from the
# other side's RTL at the mute of the tiles.
$(PROOF13)/fault/files.f: tests/cases/equiv_rtl_base_fault.patch FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(TOP_RTL) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $<
	! cmp -s rtl/reg_if.sv $(@D)/rtl/reg_if.sv
	printf '%s\n' $(addprefix $(@D)/,$(TOP_RTL)) > $@

equiv-rtl-base-fault: $(PROOF13)/reference/dds_top.v $(PROOF13)/fault/dds_top.v
	! $(PROVE_RTL_EQUIVALENCE_TOP) dds_top $(PROOF13)/fault/proof $(PROOF13)/reference $(PROOF13)/fault \
	  | tee $(PROOF13)/fault/proof.log
	grep -q '^reference netlist against reference RTL: equivalent$$' $(PROOF13)/fault/proof.log
	grep -q '^fault netlist against fault RTL: equivalent$$' $(PROOF13)/fault/proof.log
	grep '^reference netlist against fault RTL: not equivalent at u_tile_[0-9]*\.bc_mute$$' $(PROOF13)/fault/proof.log
	grep '^fault netlist against reference RTL: not equivalent at u_tile_[0-9]*\.bc_mute$$' $(PROOF13)/fault/proof.log

# RELEASE 1.6 AGAINST RELEASE 1.5.1

# Each level's RTL is proved against release 1.5.1's, read from the history,
# at the netlists of both grades. The two intended differences, the arming
# index kept on a disarming ARM write and BASE_REVISION, are written into
# the top's reference. Both releases have the same clock gates, so no unit
# needs a proof of its own.
PROOF16_BASE := ed6fccc
PROOF16 := $(BUILD)/proof16$(SUFFIX)
PROOF16_TILE := $(PROOF16)/tile
PROOF16_TOP := $(PROOF16)/top
ARM_INDEX_PATCH := tests/cases/release16_arm_index.patch

.PHONY: equiv-rtl-base equiv-rtl-base-fault equiv-rtl-grade equiv-rtl-grade-fault equiv-rtl-tile equiv-rtl-top \
  equiv-rtl-tile-fault equiv-rtl-top-fault

equiv-rtl-base:
	$(MAKE) --no-print-directory GRADE= equiv-rtl-grade
	$(MAKE) --no-print-directory GRADE=1250 equiv-rtl-grade

equiv-rtl-grade: equiv-rtl-tile equiv-rtl-top

equiv-rtl-base-fault:
	$(MAKE) --no-print-directory GRADE= equiv-rtl-grade-fault
	$(MAKE) --no-print-directory GRADE=1250 equiv-rtl-grade-fault

equiv-rtl-grade-fault: equiv-rtl-tile-fault equiv-rtl-top-fault

# SOURCES

$(PROOF16_TILE)/reference/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	for f in $(TILE_RTL); do git show $(PROOF16_BASE):$$f > $(@D)/$$f || exit 1; done
	printf '%s\n' $(addprefix $(@D)/,$(TILE_RTL)) > $@

$(PROOF16_TILE)/release/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $@

$(PROOF16_TILE)/fault/files.f: tests/cases/equiv_tile_rate_bit_47.patch FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(TILE_RTL) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $<
	! cmp -s rtl/dds_tile.sv $(@D)/rtl/dds_tile.sv
	printf '%s\n' $(addprefix $(@D)/,$(TILE_RTL)) > $@

# Release 1.5.1's top with BASE_REVISION changed from 0x04 to 0x05 in
# exactly one line of reg_if.sv. Any other count stops the target.
$(PROOF16_TOP)/revision_05/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	for f in $(TOP_RTL); do git show $(PROOF16_BASE):$$f > $(@D)/$$f || exit 1; done
	sed -e "s/^\(  localparam logic \[7:0\]  BASE_REVISION = \)8'h04;/\18'h05;/" \
	  $(@D)/rtl/reg_if.sv > $(@D)/reg_if.sv
	diff $(@D)/rtl/reg_if.sv $(@D)/reg_if.sv > $(@D)/revision.diff; test $$? -eq 1
	test $$(grep -c '^<' $(@D)/revision.diff) -eq 1
	test $$(grep -c '^>' $(@D)/revision.diff) -eq 1
	grep -q "^>   localparam logic \[7:0\]  BASE_REVISION = 8'h05;" $(@D)/revision.diff
	mv $(@D)/reg_if.sv $(@D)/rtl/reg_if.sv
	printf '%s\n' $(addprefix $(@D)/,$(TOP_RTL)) > $@

# The reference adds the arming fix to it, two lines of profile_bank.sv
# replaced by three. Any other count stops the target.
$(PROOF16_TOP)/reference/files.f: $(PROOF16_TOP)/revision_05/files.f $(ARM_INDEX_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(PROOF16_TOP)/revision_05/rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(ARM_INDEX_PATCH)
	diff $(PROOF16_TOP)/revision_05/rtl/profile_bank.sv $(@D)/rtl/profile_bank.sv > $(@D)/arm_index.diff; test $$? -eq 1
	test $$(grep -c '^<' $(@D)/arm_index.diff) -eq 2
	test $$(grep -c '^>' $(@D)/arm_index.diff) -eq 3
	printf '%s\n' $(addprefix $(@D)/,$(TOP_RTL)) > $@

$(PROOF16_TOP)/release/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $@

# SYNTHESIS

$(PROOF16_TILE)/%/dds_tile.v: $(PROOF16_TILE)/%/files.f
	$(SYNTHESIZE) dds_tile $(@D) $(TILE_SDC) $< > $(@D)/synth.log 2>&1

$(PROOF16_TOP)/%/dds_top.v: $(PROOF16_TOP)/%/files.f
	$(SYNTHESIZE) dds_top $(@D) $(TOP_SDC) $< dds_tile > $(@D)/synth.log 2>&1

# LEVELS

equiv-rtl-tile: $(PROOF16_TILE)/reference/dds_tile.v $(PROOF16_TILE)/release/dds_tile.v
	$(PROVE_RTL_EQUIVALENCE_TILE) dds_tile $(PROOF16_TILE)/proof $(PROOF16_TILE)/reference $(PROOF16_TILE)/release \
	  | tee $(PROOF16_TILE)/proof.log

equiv-rtl-top: $(PROOF16_TOP)/reference/dds_top.v $(PROOF16_TOP)/release/dds_top.v
	$(PROVE_RTL_EQUIVALENCE_TOP) dds_top $(PROOF16_TOP)/proof $(PROOF16_TOP)/reference $(PROOF16_TOP)/release \
	  | tee $(PROOF16_TOP)/proof.log

# FAULTS

# A tile whose rate gate leaves bit 47 out of its compare, against release
# 1.5.1's tile. Both netlists must still match their own RTL, and each must
# differ from the other side's RTL at the samples.
equiv-rtl-tile-fault: $(PROOF16_TILE)/reference/dds_tile.v $(PROOF16_TILE)/fault/dds_tile.v
	! $(PROVE_RTL_EQUIVALENCE_TILE) dds_tile $(PROOF16_TILE)/fault/proof $(PROOF16_TILE)/reference \
	  $(PROOF16_TILE)/fault | tee $(PROOF16_TILE)/fault/proof.log
	grep -q '^reference netlist against reference RTL: equivalent$$' $(PROOF16_TILE)/fault/proof.log
	grep -q '^fault netlist against fault RTL: equivalent$$' $(PROOF16_TILE)/fault/proof.log
	grep '^reference netlist against fault RTL: not equivalent at sample\[[0-9]*\]$$' $(PROOF16_TILE)/fault/proof.log
	grep '^fault netlist against reference RTL: not equivalent at sample\[[0-9]*\]$$' $(PROOF16_TILE)/fault/proof.log

# Release 1.5.1's top with the REVISION edit alone, which still loads the
# arming index on a disarm, must differ from release 1.6's at the register
# port's read data.
equiv-rtl-top-fault: $(PROOF16_TOP)/revision_05/dds_top.v $(PROOF16_TOP)/release/dds_top.v
	! $(PROVE_RTL_EQUIVALENCE_TOP) dds_top $(PROOF16_TOP)/fault $(PROOF16_TOP)/revision_05 $(PROOF16_TOP)/release \
	  | tee $(PROOF16_TOP)/fault.log
	grep -q '^revision_05 netlist against revision_05 RTL: equivalent$$' $(PROOF16_TOP)/fault.log
	grep -q '^release netlist against release RTL: equivalent$$' $(PROOF16_TOP)/fault.log
	grep '^revision_05 netlist against release RTL: not equivalent at reg_rdata\[[0-9]*\]$$' $(PROOF16_TOP)/fault.log
	grep '^release netlist against revision_05 RTL: not equivalent at reg_rdata\[[0-9]*\]$$' $(PROOF16_TOP)/fault.log

# RELEASE 1.4 AGAINST RELEASE 1.3

# Each level's RTL of release 1.4, read from the history, is proved against
# release 1.3's at the netlists of both grades, with every clock gate read
# as the enable of its registers. The one intended difference,
# BASE_REVISION, is written into the top's reference. These proofs held at
# release 1.4 and are kept buildable, but sign-off runs the proofs above.
PROOF14_BASE := 656eb33
PROOF14_RELEASE := b863f4f
PROOF14 := $(BUILD)/proof14$(SUFFIX)
PROOF14_TILE := $(PROOF14)/tile
PROOF14_TOP := $(PROOF14)/top
PROOF14_BC_PIPE := $(BUILD)/proof14/bc_pipe
PROOF14_CMD_IF := $(BUILD)/proof14/cmd_if

.PHONY: equiv-rtl14-base equiv-rtl14-base-fault equiv-rtl14-grade equiv-rtl14-tile equiv-rtl14-top \
  equiv-rtl14-tile-fault equiv-rtl-bc-pipe equiv-rtl-bc-pipe-fault equiv-rtl-cmd-if equiv-rtl-cmd-if-fault

# The proofs of the broadcast pipeline and the command interface hold for
# both grades, because they are made on the RTL.
equiv-rtl14-base:
	$(MAKE) --no-print-directory GRADE= equiv-rtl14-grade
	$(MAKE) --no-print-directory GRADE=1250 equiv-rtl14-grade
	$(MAKE) --no-print-directory equiv-rtl-bc-pipe equiv-rtl-cmd-if

equiv-rtl14-grade: equiv-rtl14-tile equiv-rtl14-top

equiv-rtl14-base-fault:
	$(MAKE) --no-print-directory GRADE= equiv-rtl14-tile-fault
	$(MAKE) --no-print-directory GRADE=1250 equiv-rtl14-tile-fault
	$(MAKE) --no-print-directory equiv-rtl-bc-pipe-fault equiv-rtl-cmd-if-fault

# TILE SOURCES

# Release 1.3's tile has no amplitude stage module.
PROOF14_TILE_RTL := $(filter-out rtl/amplitude_stage.sv,$(TILE_RTL))

$(PROOF14_TILE)/reference/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	for f in $(PROOF14_TILE_RTL); do git show $(PROOF14_BASE):$$f > $(@D)/$$f || exit 1; done
	printf '%s\n' $(addprefix $(@D)/,$(PROOF14_TILE_RTL)) > $@

$(PROOF14_TILE)/release/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	for f in $(TILE_RTL); do git show $(PROOF14_RELEASE):$$f > $(@D)/$$f || exit 1; done
	printf '%s\n' $(addprefix $(@D)/,$(TILE_RTL)) > $@

$(PROOF14_TILE)/fault/files.f: tests/cases/equiv_tile_rate_bit_47.patch FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(TILE_RTL) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $<
	! cmp -s rtl/dds_tile.sv $(@D)/rtl/dds_tile.sv
	printf '%s\n' $(addprefix $(@D)/,$(TILE_RTL)) > $@

# TOP SOURCES

# The reference is release 1.3's top with release 1.4's broadcast pipeline
# and command interface, which are proved against release 1.3's on their
# own below. The pipeline's bank registers follow a carried flag and pair
# with 1.3's only under an invariant, which the equivalence tool cannot
# take. The interface's FIFO entries are renamed, and the tool found no
# partner for them in the release netlist.
PROOF14_OWN_RTL := rtl/cmd_if.sv rtl/bc_stage.sv rtl/bc_pipe.sv

# The interface's new scan_en input has no default, so the reference top
# drives it from scan_en in exactly one added line. BASE_REVISION must
# change from 0x02 to 0x03 in exactly one line of reg_if.sv. Any other
# count stops the target.
$(PROOF14_TOP)/reference/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	for f in $(filter-out $(PROOF14_OWN_RTL),$(TOP_RTL)); do \
	  git show $(PROOF14_BASE):$$f > $(@D)/$$f || exit 1; \
	done
	for f in $(PROOF14_OWN_RTL); do git show $(PROOF14_RELEASE):$$f > $(@D)/$$f || exit 1; done
	sed -e 's/^\(    \.cmd_valid         (cmd_valid),\)$$/    .scan_en           (scan_en),\n\1/' \
	  $(@D)/rtl/dds_top.sv > $(@D)/dds_top.sv
	diff $(@D)/rtl/dds_top.sv $(@D)/dds_top.sv > $(@D)/scan_en.diff; test $$? -eq 1
	test $$(grep -c '^[<>]' $(@D)/scan_en.diff) -eq 1
	grep -q '^>     \.scan_en           (scan_en),$$' $(@D)/scan_en.diff
	mv $(@D)/dds_top.sv $(@D)/rtl/dds_top.sv
	sed -e "s/^\(  localparam logic \[7:0\]  BASE_REVISION = \)8'h02;/\18'h03;/" \
	  $(@D)/rtl/reg_if.sv > $(@D)/reg_if.sv
	diff $(@D)/rtl/reg_if.sv $(@D)/reg_if.sv > $(@D)/revision.diff; test $$? -eq 1
	test $$(grep -c '^<' $(@D)/revision.diff) -eq 1
	test $$(grep -c '^>' $(@D)/revision.diff) -eq 1
	grep -q "^>   localparam logic \[7:0\]  BASE_REVISION = 8'h03;" $(@D)/revision.diff
	mv $(@D)/reg_if.sv $(@D)/rtl/reg_if.sv
	printf '%s\n' $(addprefix $(@D)/,$(TOP_RTL)) > $@

$(PROOF14_TOP)/release/files.f: FORCE
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	for f in $(TOP_RTL); do git show $(PROOF14_RELEASE):$$f > $(@D)/$$f || exit 1; done
	printf '%s\n' $(addprefix $(@D)/,$(TOP_RTL)) > $@

# SYNTHESIS

# Each side is synthesized as its level is, and its netlist is proved
# against both sides' RTL.
$(PROOF14_TILE)/%/dds_tile.v: $(PROOF14_TILE)/%/files.f
	$(SYNTHESIZE) dds_tile $(@D) $(TILE_SDC) $< > $(@D)/synth.log 2>&1

$(PROOF14_TOP)/%/dds_top.v: $(PROOF14_TOP)/%/files.f
	$(SYNTHESIZE) dds_top $(@D) $(TOP_SDC) $< dds_tile > $(@D)/synth.log 2>&1

# LEVELS

equiv-rtl14-tile: $(PROOF14_TILE)/reference/dds_tile.v $(PROOF14_TILE)/release/dds_tile.v
	$(PROVE_RTL_EQUIVALENCE_TILE) dds_tile $(PROOF14_TILE)/proof $(PROOF14_TILE)/reference $(PROOF14_TILE)/release \
	  | tee $(PROOF14_TILE)/proof.log

equiv-rtl14-top: $(PROOF14_TOP)/reference/dds_top.v $(PROOF14_TOP)/release/dds_top.v
	$(PROVE_RTL_EQUIVALENCE_TOP) dds_top $(PROOF14_TOP)/proof $(PROOF14_TOP)/reference $(PROOF14_TOP)/release \
	  | tee $(PROOF14_TOP)/proof.log

# A tile whose rate gate leaves bit 47 out of its compare. Both netlists
# must still match their own RTL, and each must differ from the other
# side's RTL at the samples.
equiv-rtl14-tile-fault: $(PROOF14_TILE)/reference/dds_tile.v $(PROOF14_TILE)/fault/dds_tile.v
	! $(PROVE_RTL_EQUIVALENCE_TILE) dds_tile $(PROOF14_TILE)/fault/proof $(PROOF14_TILE)/reference \
	  $(PROOF14_TILE)/fault | tee $(PROOF14_TILE)/fault/proof.log
	grep -q '^reference netlist against reference RTL: equivalent$$' $(PROOF14_TILE)/fault/proof.log
	grep -q '^fault netlist against fault RTL: equivalent$$' $(PROOF14_TILE)/fault/proof.log
	grep '^reference netlist against fault RTL: not equivalent at sample\[[0-9]*\]$$' $(PROOF14_TILE)/fault/proof.log
	grep '^fault netlist against reference RTL: not equivalent at sample\[[0-9]*\]$$' $(PROOF14_TILE)/fault/proof.log

# UNITS

# Sequential proofs of release 1.4's unit against release 1.3's, side by
# side in one miter, with the clock gate cell modelled as its latch and AND
# gate so that the gated registers see the real clock. Release 1.3's module
# is renamed, with a count of every name changed. Only a proof by
# induction passes, and a failed or undecided run fails the target.
PROOF14_GATE_MODEL := tests/cases/icg_cell_model.sv rtl/clock_gate.sv

define proof14_run
	cd $(1) && sby -f -d run $(2) > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -m 1 'successful proof by k-induction' $(1)/sby.log
	grep -m 1 'DONE (PASS, rc=0)' $(1)/sby.log
endef

# Release 1.4's pipeline, with test_enable at 0, must give release 1.3's
# outputs from the second edge after a reset edge on, from any start state
# of either, and every bank must hold the trunk's rate and amplitude
# whenever the carried flag is 0, from the first reset edge on.
define proof14_bc_pipe_sources
	rm -rf $(1) && mkdir -p $(1)
	cp tests/cases/bc_pipe_proof.sby tests/cases/bc_pipe_miter.sv $(PROOF14_GATE_MODEL) $(1)/
	git show $(PROOF14_BASE):rtl/bc_stage.sv | sed -e 's/^module bc_stage (/module release13_bc_stage (/' \
	  > $(1)/release13_bc_stage.sv
	git show $(PROOF14_BASE):rtl/bc_pipe.sv | sed -e 's/^module bc_pipe (/module release13_bc_pipe (/' \
	  -e 's/^  bc_stage u_stage_/  release13_bc_stage u_stage_/' > $(1)/release13_bc_pipe.sv
	test $$(grep -c '^module release13_bc_stage (' $(1)/release13_bc_stage.sv) -eq 1
	test $$(grep -c '^module release13_bc_pipe (' $(1)/release13_bc_pipe.sv) -eq 1
	test $$(grep -c '^  release13_bc_stage u_stage_' $(1)/release13_bc_pipe.sv) -eq 17
endef

equiv-rtl-bc-pipe:
	$(call proof14_bc_pipe_sources,$(PROOF14_BC_PIPE)/pass)
	cp rtl/bc_stage.sv rtl/bc_pipe.sv $(PROOF14_BC_PIPE)/pass/
	$(call proof14_run,$(PROOF14_BC_PIPE)/pass,bc_pipe_proof.sby)

# Stage B bank 9 opens its gate on stage A's compare in place of the
# carried flag. Both the invariant and the outputs must fail at that bank.
equiv-rtl-bc-pipe-fault: tests/cases/equiv_bank_9_early_change.patch
	$(call proof14_bc_pipe_sources,$(PROOF14_BC_PIPE)/fault)
	mkdir -p $(PROOF14_BC_PIPE)/fault/rtl
	cp rtl/bc_stage.sv rtl/bc_pipe.sv $(PROOF14_BC_PIPE)/fault/rtl/
	patch -s -p1 -d $(PROOF14_BC_PIPE)/fault < $<
	! cmp -s rtl/bc_pipe.sv $(PROOF14_BC_PIPE)/fault/rtl/bc_pipe.sv
	mv $(PROOF14_BC_PIPE)/fault/rtl/bc_stage.sv $(PROOF14_BC_PIPE)/fault/rtl/bc_pipe.sv $(PROOF14_BC_PIPE)/fault/
	! (cd $(PROOF14_BC_PIPE)/fault && sby -f -d run bc_pipe_proof.sby > sby.log 2>&1)
	grep -m 1 'DONE (FAIL, rc=2)' $(PROOF14_BC_PIPE)/fault/sby.log
	grep -m 1 'Assert failed in bc_pipe_miter: g_bank\[9\]\.holds_trunk$$' $(PROOF14_BC_PIPE)/fault/sby.log
	grep -m 1 'Assert failed in bc_pipe_miter: g_bank\[9\]\.outputs_equal$$' $(PROOF14_BC_PIPE)/fault/sby.log

# Each register of release 1.4's interface, with scan_en at 0, pairs with
# its release 1.3 register. From any state in which the pairs are equal
# they must stay equal, and so must the outputs. Both modules read one
# profile package, which must be release 1.3's.
define proof14_cmd_if_sources
	rm -rf $(1) && mkdir -p $(1)
	git diff --quiet $(PROOF14_BASE) -- rtl/profile_pkg.sv
	cp tests/cases/cmd_if_proof.sby tests/cases/cmd_if_miter.sv $(PROOF14_GATE_MODEL) rtl/profile_pkg.sv $(1)/
	git show $(PROOF14_BASE):rtl/cmd_if.sv | sed -e 's/^module cmd_if (/module release13_cmd_if (/' \
	  > $(1)/release13_cmd_if.sv
	test $$(grep -c '^module release13_cmd_if (' $(1)/release13_cmd_if.sv) -eq 1
endef

equiv-rtl-cmd-if:
	$(call proof14_cmd_if_sources,$(PROOF14_CMD_IF)/pass)
	cp rtl/cmd_if.sv $(PROOF14_CMD_IF)/pass/
	$(call proof14_run,$(PROOF14_CMD_IF)/pass,cmd_if_proof.sby)

# The staging words' gates take the core reset, as in the review's case
# of a reset term on a load-only gate, so a reset edge loads them.
equiv-rtl-cmd-if-fault: tests/cases/equiv_cmd_if_staging_reset.patch
	$(call proof14_cmd_if_sources,$(PROOF14_CMD_IF)/fault)
	mkdir -p $(PROOF14_CMD_IF)/fault/rtl
	cp rtl/cmd_if.sv $(PROOF14_CMD_IF)/fault/rtl/
	patch -s -p1 -d $(PROOF14_CMD_IF)/fault < $<
	! cmp -s rtl/cmd_if.sv $(PROOF14_CMD_IF)/fault/rtl/cmd_if.sv
	mv $(PROOF14_CMD_IF)/fault/rtl/cmd_if.sv $(PROOF14_CMD_IF)/fault/
	! (cd $(PROOF14_CMD_IF)/fault && sby -f -d run cmd_if_proof.sby > sby.log 2>&1)
	grep -m 1 'DONE (FAIL, rc=2)' $(PROOF14_CMD_IF)/fault/sby.log
	grep -m 1 'Assert failed in cmd_if_miter: staging_pairs$$' $(PROOF14_CMD_IF)/fault/sby.log

# STAGE 2 COMPARE MUTANTS

# The mutant check leaves two survivors in the enable of the tile's stage 2
# rate gate: the compares of t*R and of the index, each stuck at 0. They
# change no output because t*R, the held rate and the held index load
# together, so t*R always equals the held rate times the held index. That
# invariant is proved first, on the tile base alone, for the design and for
# each mutant. Three facts about the stage 3 term hold for all values and are
# proved apart. Each mutant's tile base is then proved to give the design's
# base and lane offsets from a reset edge on, under any inputs, with the
# invariant and the facts taken as given. The rest of the tile reads the
# tile base only at those outputs, so the mutant tile's samples are the
# design's. Each clock gate of the tile base is read as the enable of its
# registers, as in the equivalence proofs, and the products are 48 bits
# wide, so every run takes z3. A run is cut after 10 minutes, and anything
# but a proof fails the target.
STAGE2_COMPARES := $(BUILD)/stage2_compares
STAGE2_FILES := tests/cases/stage2_compares.sby tests/cases/tile_base_product.sv tests/cases/tile_base_miter.sv \
  tests/cases/index_term_facts.sv tests/cases/index_term_facts_proof.sv
STAGE2_PROOFS := product_design product_index product_index_rate facts_congruent facts_stale_index facts_compare \
  index index_rate

.PHONY: stage2-sources proof-tile-stage2-compares proof-tile-stage2-compares-fault

# $(1) is the compare that is stuck at 0, in exactly line 44, and $(2) the
# name of the mutant.
define stage2_mutant
	sed -e "s/($(1))/1'b0/" rtl/tile_base.sv > $(STAGE2_COMPARES)/$(2).sv
	diff rtl/tile_base.sv $(STAGE2_COMPARES)/$(2).sv > $(STAGE2_COMPARES)/$(2).diff; test $$? -eq 1
	test "$$(head -1 $(STAGE2_COMPARES)/$(2).diff)" = 44c44
	test $$(grep -c '^[<>]' $(STAGE2_COMPARES)/$(2).diff) -eq 2
	sed -e 's/^module tile_base (/module mutant_tile_base (/' $(STAGE2_COMPARES)/$(2).sv > $(STAGE2_COMPARES)/$(2)_renamed.sv
	test $$(grep -c '^module mutant_tile_base (' $(STAGE2_COMPARES)/$(2)_renamed.sv) -eq 1
	$(PYTHON_EXE) scripts/gates_as_enables.py --gates 2 $(STAGE2_COMPARES)/$(2)_renamed.sv > $(STAGE2_COMPARES)/$(2)_tile_base.sv
endef

# The faults: t*R loaded from the held rate, the stale index fact without
# its equal rates, and the rate compare stuck at 0, which the benches catch,
# in both of the miter's settings.
stage2-sources:
	rm -rf $(STAGE2_COMPARES) && mkdir -p $(STAGE2_COMPARES)
	cp $(STAGE2_FILES) $(STAGE2_COMPARES)/
	$(PYTHON_EXE) scripts/gates_as_enables.py --gates 2 rtl/tile_base.sv > $(STAGE2_COMPARES)/tile_base.sv
	$(call stage2_mutant,index != index_2,mutant_index)
	$(call stage2_mutant,index_rate_next != index_rate,mutant_index_rate)
	$(call stage2_mutant,rate != rate_2,mutant_rate)
	sed -e "s/^    index_rate <= index_rate_next;$$/    index_rate <= 47'(rate_2 * index_wide);/" rtl/tile_base.sv \
	  > $(STAGE2_COMPARES)/product_fault.sv
	diff rtl/tile_base.sv $(STAGE2_COMPARES)/product_fault.sv > $(STAGE2_COMPARES)/product_fault.diff; test $$? -eq 1
	test $$(grep -c '^[<>]' $(STAGE2_COMPARES)/product_fault.diff) -eq 2
	$(PYTHON_EXE) scripts/gates_as_enables.py --gates 2 $(STAGE2_COMPARES)/product_fault.sv \
	  > $(STAGE2_COMPARES)/product_fault_tile_base.sv
	sed -e 's/ && index_rate_a == index_rate_b && rate_a == rate_b) ||$$/ \&\& index_rate_a == index_rate_b) ||/' \
	  tests/cases/index_term_facts.sv > $(STAGE2_COMPARES)/facts_fault_index_term_facts.sv
	diff tests/cases/index_term_facts.sv $(STAGE2_COMPARES)/facts_fault_index_term_facts.sv \
	  > $(STAGE2_COMPARES)/facts_fault.diff; test $$? -eq 1
	test $$(grep -c '^[<>]' $(STAGE2_COMPARES)/facts_fault.diff) -eq 2

# Each proof's engine and time go to results.txt.
proof-tile-stage2-compares: stage2-sources
	cd $(STAGE2_COMPARES) && for task in $(STAGE2_PROOFS); do \
	  sby -f stage2_compares.sby $$task > $$task.log 2>&1 || { tail -20 $$task.log; exit 1; }; \
	  grep -q 'successful proof by k-induction' $$task.log || exit 1; \
	  grep -q 'DONE (PASS, rc=0)' $$task.log || exit 1; \
	  engine=$$(sed -n 's/.*summary: engine_0 (\(.*\)) returned pass for induction$$/\1/p' $$task.log); \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\))$$/\1/p' $$task.log); \
	  [ -n "$$engine" ] && [ -n "$$seconds" ] || exit 1; \
	  printf '%-20s proved, %s, %s s\n' $$task "$$engine" $$seconds | tee -a results.txt; \
	done

# $(1) is the task and $(2) the claim that must fail.
define stage2_fault
	! (cd $(STAGE2_COMPARES) && sby -f stage2_compares.sby $(1) > $(1).log 2>&1)
	grep -m 1 'DONE (FAIL, rc=2)' $(STAGE2_COMPARES)/$(1).log
	grep -m 1 'Assert failed in $(2)$$' $(STAGE2_COMPARES)/$(1).log
endef

proof-tile-stage2-compares-fault: stage2-sources
	$(call stage2_fault,product_fault,tile_base_product: product)
	$(call stage2_fault,facts_fault,index_term_facts_proof: stale_index_holds)
	$(call stage2_fault,mutant_fault,tile_base_miter: outputs_equal)
	$(call stage2_fault,stale_fault,tile_base_miter: outputs_equal)

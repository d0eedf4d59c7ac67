# SPARE CELL REACH

SPARE_CELL_LEF := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SPARES_TOP = python3 scripts/check_spares.py --lef $(SPARE_CELL_LEF) $(TILE)/views/dds_tile.lef \
  --reach 40 --strip port_strip --beside-macros --def

.PHONY: check-spares-tile check-spares-top check-spares-fault

# The checks read the final layouts, or the placed ones in CI
# (SPARES_STAGE=place), where the spares already stand.
SPARES_STAGE ?= final
SPARES_TILE_DEF := $(TILE)/$(SPARES_STAGE)/dds_tile.def
SPARES_TOP_DEF := $(TOP)/$(SPARES_STAGE)/dds_top.def
CHECK_SPARES_TILE = python3 scripts/check_spares.py --lef $(SPARE_CELL_LEF) --reach 20 --def

check-spares-tile: $(TILE)/$(SPARES_STAGE)/dds_tile.odb
	$(CHECK_SPARES_TILE) $(SPARES_TILE_DEF)

check-spares-top: $(TOP)/$(SPARES_STAGE)/dds_top.odb $(TILE)/views/dds_tile.lef
	$(CHECK_SPARES_TOP) $(SPARES_TOP_DEF)

# The check must fail on a top without the spare clusters that serve its
# worst cell: every cluster with a spare of the worst kind within the reach
# of the worst cell is taken out of COMPONENTS. Release 1.4's top still met
# the reach with only the nearest cluster taken out.
SPARES_FAULT := $(TOP)/spares_fault_$(SPARES_STAGE)

check-spares-fault: $(TOP)/$(SPARES_STAGE)/dds_top.odb $(TILE)/views/dds_tile.lef scripts/spares_fault.py
	mkdir -p $(SPARES_FAULT)
	$(CHECK_SPARES_TOP) $(SPARES_TOP_DEF) > $(SPARES_FAULT)/layout.txt || true
	python3 scripts/spares_fault.py --def $(SPARES_TOP_DEF) --layout $(SPARES_FAULT)/layout.txt --reach 40 \
	  --out $(SPARES_FAULT)/dds_top.def
	! cmp -s $(SPARES_TOP_DEF) $(SPARES_FAULT)/dds_top.def
	! $(CHECK_SPARES_TOP) $(SPARES_FAULT)/dds_top.def > $(SPARES_FAULT)/fault.txt
	grep ' over the [0-9.]* um limit$$' $(SPARES_FAULT)/fault.txt
	tail -1 $(SPARES_FAULT)/fault.txt

# CI has the placed tile and top, where the spares already stand.
.PHONY: ci-spares
ci-spares:
	$(MAKE) --no-print-directory SPARES_STAGE=place check-spares-tile check-spares-top check-spares-fault

# METAL-ONLY TRIAL AT THE STRIP'S CENTRE

# On a copy of the grade's routed top, one input of every spare at the
# strip's centre is tied to the output of its nearest logic cell, and the
# touched nets are routed again in metal alone. The trial shows that a
# patch there can be routed without moving a cell.
SPARE_TRIAL := $(TOP)/spare_trial

.PHONY: spare-trial
spare-trial: $(TOP)/final/dds_top.odb
	mkdir -p $(SPARE_TRIAL)
	TRIAL_DIR=$(SPARE_TRIAL) $(PNR) flow/top/spare_trial.tcl 2>&1 | tee $(SPARE_TRIAL)/trial.log | grep '^spare trial'
	cat $(SPARE_TRIAL)/trial.rpt
	grep -q '^detailed routing violations: 0$$' $(SPARE_TRIAL)/trial.rpt

# SPARE CELL REACH

SPARE_CELL_LEF := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SPARES_TOP = python3 scripts/check_spares.py --lef $(SPARE_CELL_LEF) $(TILE)/views/dds_tile.lef \
  --reach 40 --strip port_strip --beside-macros --def

.PHONY: check-spares-tile check-spares-top check-spares-fault
check-spares-tile: $(TILE)/final/dds_tile.def
	python3 scripts/check_spares.py --def $< --lef $(SPARE_CELL_LEF) --reach 20

check-spares-top: $(TOP)/final/dds_top.def $(TILE)/views/dds_tile.lef
	$(CHECK_SPARES_TOP) $<

# The check must fail on a top with one spare cluster taken out of COMPONENTS.
# The cluster taken out holds the spare nearest the worst cell of the kind whose held distance is largest.
SPARES_FAULT := $(TOP)/spares_fault

check-spares-fault: $(TOP)/final/dds_top.def $(TILE)/views/dds_tile.lef
	mkdir -p $(SPARES_FAULT)
	$(CHECK_SPARES_TOP) $< > $(SPARES_FAULT)/layout.txt || true
	awk '($$3 == "all" || $$3 == "off-strip") && $$4 + 0 > worst { worst = $$4 + 0; spare = $$5 } \
	  END { if (spare == "") exit 1; split(spare, part, "_"); print part[2] }' \
	  $(SPARES_FAULT)/layout.txt > $(SPARES_FAULT)/cluster.txt
	awk -v cut="spare_$$(cat $(SPARES_FAULT)/cluster.txt)_" \
	  '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  NR == FNR { removed += inside && $$1 == "-" && index($$2, cut) == 1; next } \
	  /^COMPONENTS / { $$2 -= removed } \
	  !(inside && $$1 == "-" && index($$2, cut) == 1)' $< $< > $(SPARES_FAULT)/dds_top.def
	! cmp -s $< $(SPARES_FAULT)/dds_top.def
	! $(CHECK_SPARES_TOP) $(SPARES_FAULT)/dds_top.def > $(SPARES_FAULT)/fault.txt
	echo "cluster $$(cat $(SPARES_FAULT)/cluster.txt) taken out"
	grep ' over the [0-9.]* um limit$$' $(SPARES_FAULT)/fault.txt
	tail -1 $(SPARES_FAULT)/fault.txt

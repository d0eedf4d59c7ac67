# POWER BY GROUP AND UNIT

# Each level's sign-off power run split into units of the design, with the
# clock-pin power of every flop. Both read the run's own netlist,
# parasitics, loads and activity.
.PHONY: power-units power-units-fault

POWER_UNITS := $(BUILD)/power_units$(SUFFIX)
POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS := $(foreach vt,LVT RVT SLVT,$(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz))

# $(1) is the level's build folder, $(2) its design, $(3) the macro's view.
flop_clock_power = POWER_LIBS='$(POWER_LIBS) $(3)' POWER_DESIGN=$(2) POWER_NETLIST=$(1)/signoff/layout/final.v \
  POWER_SPEF=$(1)/signoff/parasitics/TT.spef POWER_LOADS=$(1)/signoff/power/ports.sdc \
  POWER_ACTIVITY=$(1)/signoff/activity/activity.tcl POWER_CLOCK_PINS=$@ \
  sta -no_splash -threads 1 -exit scripts/flop_clock_power.tcl > $(@:.tsv=.log) 2>&1

$(POWER_UNITS)/tile_clock_pins.tsv: $(TILE)/signoff/power/instances.tsv scripts/flop_clock_power.tcl
	mkdir -p $(@D)
	$(call flop_clock_power,$(TILE),dds_tile)

# The tiles link through their own view, which the script looks for.
$(POWER_UNITS)/top_clock_pins.tsv: $(TOP)/signoff/power/instances.tsv scripts/flop_clock_power.tcl
	mkdir -p $(@D)
	$(call flop_clock_power,$(TOP),dds_top,$(TILE)/views/dds_tile_tt.lib)

POWER_UNITS_TILE = python3 scripts/power_units.py --level tile --design dds_tile --power $(TILE)/signoff/power \
  --report $(TILE)/signoff/report.json --netlist $(TILE)/signoff/layout/final.v \
  --clock-pins $(POWER_UNITS)/tile_clock_pins.tsv --liberty $(POWER_LIBS)
POWER_UNITS_TOP = python3 scripts/power_units.py --level top --design dds_top --macro dds_tile \
  --power $(TOP)/signoff/power --report $(TOP)/signoff/report.json --netlist $(TOP)/signoff/layout/final.v \
  --clock-pins $(POWER_UNITS)/top_clock_pins.tsv --liberty $(POWER_LIBS) $(TILE)/views/dds_tile_tt.lib

power-units: $(POWER_UNITS)/tile_clock_pins.tsv $(POWER_UNITS)/top_clock_pins.tsv scripts/power_units.py
	status=0; \
	$(POWER_UNITS_TILE) --members $(POWER_UNITS)/tile_units.tsv > $(POWER_UNITS)/tile.rpt || status=1; \
	$(POWER_UNITS_TOP) --members $(POWER_UNITS)/top_units.tsv > $(POWER_UNITS)/top.rpt || status=1; \
	grep -h -E '^(FAIL|power units)' $(POWER_UNITS)/tile.rpt $(POWER_UNITS)/top.rpt; \
	exit $$status

# The check must fail on the tile's table without the spare cells' rows.
power-units-fault: $(POWER_UNITS)/tile_clock_pins.tsv scripts/power_units.py
	mkdir -p $(POWER_UNITS)/fault
	awk -F'\t' '$$1 !~ /^spare_/' $(TILE)/signoff/power/instances.tsv > $(POWER_UNITS)/fault/instances.tsv
	! cmp -s $(TILE)/signoff/power/instances.tsv $(POWER_UNITS)/fault/instances.tsv
	! $(POWER_UNITS_TILE) --table $(POWER_UNITS)/fault/instances.tsv > $(POWER_UNITS)/fault/tile.rpt
	grep '^FAIL spares: no instance matches$$' $(POWER_UNITS)/fault/tile.rpt

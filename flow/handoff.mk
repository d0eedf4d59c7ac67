# HAND-OFF VIEWS

# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels,
# gathered from the final layouts into one folder.
HANDOFF := $(BUILD)/handoff

.PHONY: views-top handoff

views-top: $(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib $(TOP)/views/dds_top_ff.lib

$(TOP)/views/inputs.sha: $(TOP)/final/dds_top.odb $(TOP)/final/dds_top_ss.spef $(TOP)/final/dds_top_tt.spef \
    $(TOP)/final/dds_top_ff.spef constraints/dds_top.func.sdc flow/kit.tcl flow/top/settings.tcl flow/top/views.tcl \
    $(TILE)/views/dds_tile_ss.lib $(TILE)/views/dds_tile_tt.lib $(TILE)/views/dds_tile_ff.lib FORCE
	$(call stamp,$(PNR))

$(TOP)/views/dds_top.lef $(TOP)/views/dds_top_ss.lib $(TOP)/views/dds_top_tt.lib $(TOP)/views/dds_top_ff.lib &: \
    $(TOP)/views/inputs.sha
	grep -v set_driving_cell constraints/dds_top.func.sdc > $(@D)/dds_top.views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PNR) flow/top/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done

handoff: gds-tile views-tile gds-top views-top
	mkdir -p $(HANDOFF)
	for level in dds_tile dds_top; do \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(HANDOFF)/ && \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/ && \
	  cp $(BUILD)/$$level/final/$${level}_*.spef $(HANDOFF)/ && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/ || exit 1; \
	done
	ls -l $(HANDOFF)

# FULL SIGN-OFF

# Both levels from the RTL to GDS, the whole sign-off of each, and the
# project's own checks of the targets that sign-off does not measure.
OWN_CHECKS := utilization-tile vt-share-tile equiv-tile scan-shift-tile scan-shift-top reset-x-tile reset-x-top \
  flat-timing skew-tiles ir-levels check-channels-top

.PHONY: signoff
signoff:
	scripts/run_steps.sh signoff-tile signoff-top $(OWN_CHECKS) handoff

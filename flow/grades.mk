# SPEED GRADES

# Either grade must drop into the same chip floorplan and run the same
# testbench, so the abstracts and design files of the two grades are
# compared level by level. The checks read what the builds left and rebuild
# nothing, and a missing abstract fails.
GRADE_FAULT := $(BUILD)/grades_fault
GRADE_LEVELS := dds_tile dds_top
GRADE_PERIODS := --period-a 1.0 --period-b 0.8

.PHONY: check-grade-outline check-grade-outline-fault check-grade-benches check-grade-benches-fault

# Outline and pins
check-grade-outline:
	status=0; \
	for level in $(GRADE_LEVELS); do \
	  python3 scripts/compare_lef.py $(BUILD)/$$level/views/$$level.lef $(BUILD)/$${level}_1250/views/$$level.lef \
	    || status=1; \
	  python3 scripts/compare_rows.py $$level $(BUILD)/$$level/final/$$level.def \
	    $(BUILD)/$${level}_1250/final/$$level.def || status=1; \
	done; exit $$status

# The compare must fail on a 1,250 MHz tile whose bc_mute is one M5 track
# (0.048 um) east of its place in the 1,000 MHz tile, on one whose M5
# obstruction is moved east by as much, and on one whose eighth row starts
# one site east.
check-grade-outline-fault:
	mkdir -p $(GRADE_FAULT)
	awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  pin == "bc_mute" && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048 } { print }' \
	  $(BUILD)/dds_tile_1250/views/dds_tile.lef > $(GRADE_FAULT)/dds_tile.lef
	! cmp -s $(BUILD)/dds_tile_1250/views/dds_tile.lef $(GRADE_FAULT)/dds_tile.lef
	! python3 scripts/compare_lef.py $(BUILD)/dds_tile/views/dds_tile.lef $(GRADE_FAULT)/dds_tile.lef \
	  > $(GRADE_FAULT)/compare_lef.log
	grep -q 'FAIL bc_mute: M5 RECT .* only in $(GRADE_FAULT)/dds_tile.lef' $(GRADE_FAULT)/compare_lef.log
	tail -1 $(GRADE_FAULT)/compare_lef.log
	awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "END" && NF == 1 { obs = 0 } obs && $$1 == "LAYER" { layer = $$2 } \
	  obs && layer == "M5" && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; layer = "" } { print }' \
	  $(BUILD)/dds_tile_1250/views/dds_tile.lef > $(GRADE_FAULT)/dds_tile_obs.lef
	! cmp -s $(BUILD)/dds_tile_1250/views/dds_tile.lef $(GRADE_FAULT)/dds_tile_obs.lef
	! python3 scripts/compare_lef.py $(BUILD)/dds_tile/views/dds_tile.lef $(GRADE_FAULT)/dds_tile_obs.lef \
	  > $(GRADE_FAULT)/compare_obs.log
	grep 'FAIL OBS: M5 RECT .* only in $(GRADE_FAULT)/dds_tile_obs.lef' $(GRADE_FAULT)/compare_obs.log
	tail -1 $(GRADE_FAULT)/compare_obs.log
	sed -e 's/^ROW ROW_7 asap7sc7p5t 432 /ROW ROW_7 asap7sc7p5t 486 /' $(BUILD)/dds_tile_1250/final/dds_tile.def \
	  > $(GRADE_FAULT)/dds_tile.def
	! cmp -s $(BUILD)/dds_tile_1250/final/dds_tile.def $(GRADE_FAULT)/dds_tile.def
	! python3 scripts/compare_rows.py dds_tile $(BUILD)/dds_tile/final/dds_tile.def $(GRADE_FAULT)/dds_tile.def \
	  > $(GRADE_FAULT)/compare_rows.log
	grep -q 'FAIL row ROW_7: asap7sc7p5t 432 .* and asap7sc7p5t 486 ' $(GRADE_FAULT)/compare_rows.log
	tail -1 $(GRADE_FAULT)/compare_rows.log

# Bench runs
check-grade-benches:
	status=0; \
	python3 scripts/check_grade_benches.py $(GRADE_PERIODS) designs/dds_tile.json designs/dds_tile_1250.json \
	  || status=1; \
	python3 scripts/check_grade_benches.py $(GRADE_PERIODS) design.json designs/dds_top_1250.json || status=1; \
	exit $$status

# The check must fail on a 1,250 MHz top that leaves out the core reset run.
check-grade-benches-fault:
	mkdir -p $(GRADE_FAULT)
	sed -e '/"+test=reset_core[ ,]/d' designs/dds_top_1250.json > $(GRADE_FAULT)/dds_top_1250.json
	! cmp -s designs/dds_top_1250.json $(GRADE_FAULT)/dds_top_1250.json
	! python3 scripts/check_grade_benches.py $(GRADE_PERIODS) design.json $(GRADE_FAULT)/dds_top_1250.json \
	  > $(GRADE_FAULT)/benches.log
	grep -q 'FAIL bench.plusargs: run "+test=reset_core[ ,].* is missing from' $(GRADE_FAULT)/benches.log
	tail -1 $(GRADE_FAULT)/benches.log

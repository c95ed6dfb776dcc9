# Continuous integration
# Each step fails the run on its own; signoff exits 0 on PARTIAL and OPEN, 1 on FAIL. CI places the
# top against views of the placed partition (LANE_VIEWS=3_place), so it never routes.
.PHONY: ci test_model function_lane function_top early_lane early_top

# Steps side by side
# Every step writes a folder of its own, so CI runs three at a time (make -j 3). The top's
# mutants take longest and start first, with the most cores. The lane's placement and the top's
# synthesis start beside them, and the top is placed once the lane's views exist.
SIGNOFF_JOBS ?= 8
SIDE_JOBS ?= 4

ci: function_top early_top early_lane check_floorplan check_floorplan_fails function_lane four_state four_state_fails \
	marker_realign marker_realign_fails histogram_clear histogram_clear_fails test_model

test_model:
	cd model && python3 -m pytest -q

function_lane:
	signoff run signoff/cdr_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cdr_lane -j $(SIDE_JOBS)

function_top:
	signoff run signoff/edasich_cdr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_edasich_cdr -j $(SIGNOFF_JOBS)

early_lane: $(LANE)/3_place.odb
	signoff run signoff/cdr_lane.toml --early $< --out build/signoff/ci_cdr_lane_early -j $(SIDE_JOBS)

early_top: $(TOP)/3_place.odb
	signoff run signoff/edasich_cdr.toml --early $< --out build/signoff/ci_edasich_cdr_early -j $(SIDE_JOBS)

# Continuous integration
# Each step fails the run on its own; signoff exits 0 on PARTIAL and OPEN, 1 on FAIL. CI places the
# top against views of the placed partition (LANE_VIEWS=3_place), so it never routes.
.PHONY: ci test_model function_lane function_top early_lane early_top

ci: test_model function_lane function_top four_state four_state_fails early_lane early_top check_floorplan check_floorplan_fails

test_model:
	cd model && python3 -m pytest -q

function_lane:
	signoff run signoff/cdr_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cdr_lane -j 8

function_top:
	signoff run signoff/edasich_cdr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_edasich_cdr -j 8

early_lane: $(LANE)/3_place.odb
	signoff run signoff/cdr_lane.toml --early $< --out build/signoff/ci_cdr_lane_early -j 8

early_top: $(TOP)/3_place.odb
	signoff run signoff/edasich_cdr.toml --early $(TOP)/3_place.odb --out build/signoff/ci_edasich_cdr_early -j 8

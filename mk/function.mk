# Four-state run of both levels
.PHONY: four_state four_state_fails

four_state:
	checks/four_state.sh --out build/function/four_state

# The run must fail on RTL in which the loop's phase register has lost its reset assignment.
FOUR_STATE_BAD := build/function/four_state_bad

four_state_fails:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/rtl
	sed -i "s/phase <= 24'd0;/;/" $(FOUR_STATE_BAD)/rtl/loop_filter.v
	! cmp -s rtl/loop_filter.v $(FOUR_STATE_BAD)/rtl/loop_filter.v
	! checks/four_state.sh --rtl $(FOUR_STATE_BAD)/rtl --out $(FOUR_STATE_BAD)/run

.PHONY: four-state four-state-bad own-checks

four-state:
	scripts/four_state.sh build/checks/four_state

# the same simulation without a reset must fail
four-state-bad:
	! scripts/four_state.sh build/checks/four_state_bad +skip_reset

own-checks: four-state four-state-bad

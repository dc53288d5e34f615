.PHONY: four-state four-state-bad own-checks

four-state:
	scripts/four_state.sh build/checks/four_state

# bad case without a reset
four-state-bad:
	! scripts/four_state.sh build/checks/four_state_bad +skip_reset

own-checks: four-state four-state-bad

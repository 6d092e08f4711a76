# ============================================================================
# power.mk : idle standard-cell power against full load
# ============================================================================

.PHONY: idle-power

# Routed netlists of every level by default, IDLE_POWER_ARGS to point elsewhere
idle-power:
	python3 scripts/idle_power.py $(IDLE_POWER_ARGS)

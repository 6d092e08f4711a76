# ============================================================================
# power.mk : idle standard-cell power against full load
# ============================================================================

.PHONY: idle-power idle-power-ab

# Routed netlists of every level by default, IDLE_POWER_ARGS to point elsewhere
idle-power:
	python3 scripts/idle_power.py $(IDLE_POWER_ARGS)

# Both steppings in one table, and the lane power of each on the throttled
# stream, where stepping B's lane gate closes while a lane waits
idle-power-ab: stepb-rtl
	python3 scripts/idle_power.py --steppings AB --throttled $(IDLE_POWER_ARGS)

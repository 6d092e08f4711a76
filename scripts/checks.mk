# ============================================================================
# checks.mk : reset checks and full-volume run
# ============================================================================

.PHONY: xcheck reset-retime full-volume

# Control outputs known after every reset, Icarus on the lowered RTL
xcheck:
	scripts/xcheck $(XCHECK_ARGS)

# Asynchronous reset assertion retimed before any data input, Yosys on the RTL
reset-retime:
	python3 scripts/reset_retime.py

# 512 tiles in Verilator against the workload's projection, outside CI
full-volume:
	scripts/full_volume $(FULL_VOLUME_ARGS)

# ============================================================================
# checks.mk : reset checks, R15 mutants and full-volume run
# ============================================================================

.PHONY: xcheck reset-retime mutant-r15 full-volume

# Control outputs known after every reset, Icarus on the lowered RTL
xcheck:
	scripts/xcheck $(XCHECK_ARGS)

# Asynchronous reset assertion retimed before any data input, Yosys on the RTL
reset-retime:
	python3 scripts/reset_retime.py

# Partial sums carried into the next volume, on patched copies of the RTL.
# The copies are built without the RTL's assertions, so that only the bench's
# own checks count, and the target fails if any mutant passes both runs.
mutant-r15:
	scripts/mutant tests/mutants/r15_no_completion.patch tests/mutants/r15_no_drain_zero.patch \
	  --no-assertions --run '+test=err_short' --run '+test=err_notlast' $(MUTANT_ARGS)

# 512 tiles in Verilator against the workload's projection, outside CI
full-volume:
	scripts/full_volume $(FULL_VOLUME_ARGS)

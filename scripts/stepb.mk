# ============================================================================
# stepb.mk : stepping-B sources patched from eco/
# ============================================================================

STEPB         := build/stepb
STEPB_PATCHES := eco/lane_wait_gating.patch eco/sticky_overflow.patch eco/bench.patch

.PHONY: stepb-rtl

# Rebuilt from a fresh copy every time. No fuzz is allowed, so a patch whose
# context no longer matches the frozen sources stops the build.
stepb-rtl:
	rm -rf $(STEPB)
	mkdir -p $(STEPB)
	cp -r rtl tb $(STEPB)/
	for patch in $(STEPB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(STEPB) --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(ROOT)/$$patch || exit 1; \
	done

# ============================================================================
# xor.mk : GDS XOR of stepping B against stepping A
# ============================================================================

PYTHON_EXE  ?= python3
XOR_LEVELS  := lane pambiche
XOR_DIR     := $(ROOT)/build/xor
XOR_MAP     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
XOR_THREADS := 2
XOR_MODE    ?= deep

# Stepping B's GDS, or the file that XOR_B names
xor_a = $(call final_dir,$(1))/6_final.gds
xor_b = $(or $(XOR_B),$(ROOT)/build/$(1)/results/asap7/$(1)/stepb/6_final.gds)

.PHONY: $(XOR_LEVELS:%=xor-%) $(XOR_LEVELS:%=xor-%-bad)

$(XOR_LEVELS:%=xor-%): xor-%:
	mkdir -p $(XOR_DIR)
	$(PYTHON_EXE) scripts/gds_xor.py --a $(call xor_a,$*) --b $(call xor_b,$*) --map $(XOR_MAP) \
	  --mode $(XOR_MODE) --threads $(XOR_THREADS) --report $(XOR_DIR)/$*.txt

# Bad input: one inverter of the top cell moved by four sites. The XOR must
# fail on it with exit 1, which names a difference; exit 2 means it could not run.
$(XOR_LEVELS:%=xor-%-bad): xor-%-bad:
	mkdir -p $(XOR_DIR)
	rm -f $(XOR_DIR)/$*_moved.txt
	$(PYTHON_EXE) scripts/gds_move_cell.py --gds $(call xor_a,$*) --out $(XOR_DIR)/$*_moved.gds
	$(PYTHON_EXE) scripts/gds_xor.py --a $(call xor_a,$*) --b $(XOR_DIR)/$*_moved.gds --map $(XOR_MAP) \
	  --threads $(XOR_THREADS) --report $(XOR_DIR)/$*_moved.txt > /dev/null; \
	  status=$$?; cat $(XOR_DIR)/$*_moved.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL layers through M1 and V0 differ' $(XOR_DIR)/$*_moved.txt; then \
	    echo "XOR failed on the moved cell, as it must"; \
	  else \
	    echo "XOR did not fail on the moved cell (exit $$status)"; exit 1; \
	  fi

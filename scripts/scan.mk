# ============================================================================
# scan.mk : scan shift simulation of each level
# ============================================================================

.PHONY: lane-scan-shift accum-scan-shift pambiche-scan-shift lane-scan-shift-b pambiche-scan-shift-b

# Stitched netlists, routed by default; a database (.odb) is written out first
LANE_SCAN_NETLIST     ?= $(call final_dir,lane)/6_final.v
ACCUM_SCAN_NETLIST    ?= $(call final_dir,accum)/6_final.v
PAMBICHE_SCAN_NETLIST ?= $(call final_dir,pambiche)/6_final.v

lane-scan-shift:
	python3 scripts/scan_shift.py --level lane --netlist $(LANE_SCAN_NETLIST) \
	  --out build/scan_shift/lane

accum-scan-shift:
	python3 scripts/scan_shift.py --level accum --netlist $(ACCUM_SCAN_NETLIST) \
	  --out build/scan_shift/accum

# The partitions' own netlists are linked under the top's instances.
pambiche-scan-shift:
	python3 scripts/scan_shift.py --level pambiche --netlist $(PAMBICHE_SCAN_NETLIST) \
	  --lane $(LANE_SCAN_NETLIST) --accum $(ACCUM_SCAN_NETLIST) \
	  --out build/scan_shift/pambiche

# Stepping B: the lane and the top from their stepb variant, the
# accumulation partition as in stepping A
LANE_B_SCAN_NETLIST     ?= $(ROOT)/build/lane/results/asap7/lane/stepb/6_final.v
PAMBICHE_B_SCAN_NETLIST ?= $(ROOT)/build/pambiche/results/asap7/pambiche/stepb/6_final.v

lane-scan-shift-b:
	python3 scripts/scan_shift.py --level lane --netlist $(LANE_B_SCAN_NETLIST) \
	  --out build/scan_shift/lane_b

pambiche-scan-shift-b:
	python3 scripts/scan_shift.py --level pambiche --netlist $(PAMBICHE_B_SCAN_NETLIST) \
	  --lane $(LANE_B_SCAN_NETLIST) --accum $(ACCUM_SCAN_NETLIST) \
	  --out build/scan_shift/pambiche_b

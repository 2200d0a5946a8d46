# ============================================================================
# scan.mk    Scan flush simulation of both levels
# ============================================================================

BDM_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(BDM_ROOT)/build
PYTHON    ?= python3
SCAN_WORK ?= $(BUILD_DIR)/scan

# Final database of a level when there is one, else the placed one
scan_odb = $(firstword $(wildcard $(BUILD_DIR)/$(1)/results/6_final.odb) $(BUILD_DIR)/$(1)/results/3_place.odb)

SCAN_PART_ODB ?= $(call scan_odb,bdm_part)
# The top's closure ECO, when it has run, gives its final database
SCAN_TOP_ODB  ?= $(firstword $(wildcard $(BUILD_DIR)/bdm_top_eco/results/6_final.odb) $(call scan_odb,bdm_top))

.PHONY: scan-flush-part scan-flush-top
scan-flush-part:
	$(PYTHON) $(BDM_ROOT)/scripts/scan_flush.py --level bdm_part \
	  --odb $(SCAN_PART_ODB) --work $(SCAN_WORK)/bdm_part

# The partitions are simulated as gates inside the top.
scan-flush-top:
	$(PYTHON) $(BDM_ROOT)/scripts/scan_flush.py --level bdm_top \
	  --odb $(SCAN_TOP_ODB) --part-odb $(SCAN_PART_ODB) --work $(SCAN_WORK)/bdm_top

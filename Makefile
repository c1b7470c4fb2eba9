# ---------------------------------------------------------------------------
# Makefile  Build, hand-off and sign-off targets of AWASH-SWD
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3

export THREADS

# ---------------------------------------------------------------------------
# Tool rules and stage fragments
# ---------------------------------------------------------------------------
include tools/tools.mk
include flow/part.mk
include flow/top.mk
include scripts/checks.mk

.PHONY: help
help:
	@echo "make ci          what continuous integration runs"
	@echo "make part        partition from RTL to GDS and timing views"
	@echo "make top         assembled block from RTL to GDS"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC in $(BUILD)/handoff"
	@echo "make signoff     every level from a clean checkout, then the sign-off command and own checks"
	@echo "make cases       regenerate tests/cases from the reference model"

# ---------------------------------------------------------------------------
# Reference model and test vectors
# ---------------------------------------------------------------------------
.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: part top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/swd_top $(HANDOFF)/swd_part $(HANDOFF)/link_phy
	cp $(TOP_DIR)/7_eco.gds $(HANDOFF)/swd_top/swd_top.gds
	cp $(TOP_DIR)/7_eco.v $(HANDOFF)/swd_top/swd_top.v
	cp $(TOP_DIR)/7_eco.spef $(HANDOFF)/swd_top/swd_top.spef
	cp $(TOP_DIR)/views/swd_top.lef $(TOP_DIR)/views/swd_top_ss.lib $(TOP_DIR)/views/swd_top_ff.lib $(HANDOFF)/swd_top/
	cp constraints/swd_top_func.sdc constraints/swd_top_shift.sdc $(HANDOFF)/swd_top/
	cp $(PART_DIR)/6_final.gds $(HANDOFF)/swd_part/swd_part.gds
	cp $(PART_DIR)/6_final.v $(HANDOFF)/swd_part/swd_part.v
	cp $(PART_DIR)/6_final.spef $(HANDOFF)/swd_part/swd_part.spef
	cp $(PART_DIR)/views/swd_part.lef $(PART_DIR)/views/swd_part_ss.lib $(PART_DIR)/views/swd_part_ff.lib $(HANDOFF)/swd_part/
	cp constraints/swd_part_func.sdc constraints/swd_part_shift.sdc $(HANDOFF)/swd_part/
	cp views/link_phy/link_phy.lef views/link_phy/link_phy_ss.lib views/link_phy/link_phy_tt.lib \
	    views/link_phy/link_phy_ff.lib views/link_phy/link_phy.v $(HANDOFF)/link_phy/
	cd $(HANDOFF) && sha256sum */* > manifest.sha256

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
SIGNOFF      ?= signoff

# Run at full width, a partition's sign-off ran out of 48 GB beside other
# jobs, so its parallel jobs are bounded.
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-part signoff-top
signoff-part: final-part views-part
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) --record signoff/swd_part.toml

# The top is judged after its hold ECO, on the GDS streamed from it.
signoff-top: gds-top signoff-part
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) --record signoff/swd_top.toml

signoff: signoff-top own-checks image-part image-top

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci ci-signoff ci-early
ci-signoff:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/swd_part.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/swd_top.toml --only lock,design,bench,coverage

ci-early: ci-part
	$(MAKE) synth-top TOP_SYNTH_PART=
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/swd_part.toml --early $(BUILD)/swd_part/3_1_place_gp.def
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/swd_top.toml --early $(BUILD)/swd_top/synth/swd_top.v

ci: model-test ci-signoff ci-part ci-equiv ci-early check-floorplan-ci check-floorplan-bad check-size-bad \
    latency latency-bad

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)/swd_part $(BUILD)/swd_top $(BUILD)/handoff

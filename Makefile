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
# Everything comes from the signed-off databases: the partition's final
# stage, the top's ECO stage and both levels' views. HANDOFF_RUN names the
# sign-off run that judged them.
HANDOFF      := $(BUILD)/handoff
HANDOFF_LOGS := $(CHECKS)/handoff
HANDOFF_RUN  ?= runs/release_5.rst
HANDOFF_PHY  := views/link_phy
MODES        := func shift

# $(call handoff_copy,SOURCE,DESTINATION,STAGE)
handoff_copy = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\n' "$(2)" "$(1)" "$(3)" >> $(HANDOFF_LOGS)/sources.txt

.PHONY: handoff handoff-files handoff-sdc handoff-budgets handoff-bad
handoff-files: part top
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/swd_top $(HANDOFF)/swd_part $(HANDOFF)/link_phy $(HANDOFF)/budgets $(HANDOFF_LOGS)
	$(call handoff_copy,$(TOP_DIR)/7_eco.gds,swd_top/swd_top.gds,gds-top)
	$(call handoff_copy,$(TOP_DIR)/views/swd_top.lef,swd_top/swd_top.lef,views-top)
	$(call handoff_copy,$(TOP_DIR)/views/swd_top_ss.lib,swd_top/swd_top_ss.lib,views-top)
	$(call handoff_copy,$(TOP_DIR)/views/swd_top_ff.lib,swd_top/swd_top_ff.lib,views-top)
	$(call handoff_copy,$(TOP_DIR)/7_eco.v,swd_top/swd_top.v,eco-top)
	$(call handoff_copy,$(TOP_DIR)/7_eco.spef,swd_top/swd_top_ss.spef,eco-top)
	$(call handoff_copy,$(TOP_DIR)/7_eco.spef,swd_top/swd_top_ff.spef,eco-top)
	$(call handoff_copy,$(PART_DIR)/6_final.gds,swd_part/swd_part.gds,final-part)
	$(call handoff_copy,$(PART_DIR)/views/swd_part.lef,swd_part/swd_part.lef,views-part)
	$(call handoff_copy,$(PART_DIR)/views/swd_part_ss.lib,swd_part/swd_part_ss.lib,views-part)
	$(call handoff_copy,$(PART_DIR)/views/swd_part_ff.lib,swd_part/swd_part_ff.lib,views-part)
	$(call handoff_copy,$(PART_DIR)/6_final.v,swd_part/swd_part.v,final-part)
	$(call handoff_copy,$(PART_DIR)/6_final.spef,swd_part/swd_part_ss.spef,final-part)
	$(call handoff_copy,$(PART_DIR)/6_final.spef,swd_part/swd_part_ff.spef,final-part)
	for view in link_phy.lef link_phy_ss.lib link_phy_tt.lib link_phy_ff.lib link_phy.v; do \
	    $(call handoff_copy,$(HANDOFF_PHY)/$$view,link_phy/$$view,committed); \
	done

# $(call handoff_sdc,LEVEL,MODE,STEP,NETLIST,SPEF_SS,SPEF_FF,PART_VIEWS)
handoff_sdc = SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_STEP=$(3) SDC_FILE=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
              SDC_NETLIST=$(4) SDC_SPEF_SS=$(5) SDC_SPEF_FF=$(6) SDC_PART_VIEWS=$(7) SDC_PHY_VIEWS=$(HANDOFF_PHY) \
              SDC_PATHS=$(HANDOFF_LOGS)/$(1)_$(2)_$(3).paths \
              $(call time_flat,scripts/handoff_sdc.tcl) > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 \
              || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log; exit 1; }

# $(call sdc_write,LEVEL,NETLIST,SPEF,PART_VIEWS) and $(call sdc_read,LEVEL,PART_VIEWS)
sdc_write = $(call handoff_sdc,$(1),$${mode},write,$(2),$(3),$(3),$(4))
sdc_read  = $(call handoff_sdc,$(1),$${mode},read,$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1)_ss.spef,$(HANDOFF)/$(1)/$(1)_ff.spef,$(2))

# $(call sdc_messages,LOG): warnings and errors while the SDC was read, without file and line
sdc_messages = sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(1) | grep -i 'warning\|error' | sed -E 's/ \S+ line [0-9]+,/,/' | sort -u

# The mode SDCs source a common file and the sign-off helper, so each is
# written out by the timer on the final netlist instead, with the port
# delays' reference registers resolved. Each written file is then read
# alone on the hand-off files and must time the same 200 worst paths a
# group at both corners, and give the same check_setup report, as its
# source. Its read must print no message that its source does not.
handoff-sdc: handoff-files
	for mode in $(MODES); do \
	    $(call sdc_write,swd_part,$(PART_DIR)/6_final.v,$(PART_DIR)/6_final.spef,); \
	    $(call sdc_read,swd_part,); \
	    $(call sdc_write,swd_top,$(TOP_DIR)/7_eco.v,$(TOP_DIR)/7_eco.spef,$(PART_DIR)/views); \
	    $(call sdc_read,swd_top,$(HANDOFF)/swd_part); \
	done
	for level in swd_part swd_top; do \
	    for mode in $(MODES); do \
	        sdc=$(HANDOFF)/$$level/$${level}_$$mode.sdc; log=$(HANDOFF_LOGS)/$${level}_$${mode}_read.log; \
	        printf '%s\t%s\t%s\n' "$$level/$${level}_$$mode.sdc" "constraints/$${level}_$$mode.sdc" written >> $(HANDOFF_LOGS)/sources.txt; \
	        if grep -q '^source\|at_mean_arrival' $$sdc; then echo "$$sdc: not stand-alone"; exit 1; fi; \
	        grep -q '^SDC READ END' $$log || { echo "$$log: read not finished"; exit 1; }; \
	        extra=$$(comm -23 <($(call sdc_messages,$$log)) <($(call sdc_messages,$${log/_read/_write}))); \
	        if [ -n "$$extra" ]; then echo "$$sdc: read with messages that its source does not give"; echo "$$extra"; exit 1; fi; \
	        cmp $(HANDOFF_LOGS)/$${level}_$${mode}_write.paths $(HANDOFF_LOGS)/$${level}_$${mode}_read.paths \
	            || { echo "$$sdc: times differently from its source"; exit 1; }; \
	        echo "$$sdc: stand-alone, $$(wc -l < $(HANDOFF_LOGS)/$${level}_$${mode}_read.paths) report lines as its source"; \
	    done; \
	done

# Flat timing at the partition pins, one session a mode and corner
handoff-budgets: handoff-sdc
	for mode in $(MODES); do \
	    for corner in SS FF; do \
	        log=$(HANDOFF_LOGS)/budgets_$${mode}_$${corner}.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner BUDGET_PART_SDC=$(HANDOFF)/swd_part/swd_part_$$mode.sdc \
	            BUDGET_REPORTS=$(HANDOFF)/budgets $(call time_flat,scripts/part_budgets.tcl) > $$log 2>&1 \
	            || { tail -n 20 $$log; exit 1; }; \
	        grep '^BUDGETS' $$log; \
	    done; \
	done
	$(PYTHON) scripts/handoff_index.py budgets --reports $(HANDOFF)/budgets --part-netlist $(HANDOFF)/swd_part/swd_part.v \
	    --part-sdc $(foreach mode,$(MODES),$(HANDOFF)/swd_part/swd_part_$(mode).sdc) --run $(HANDOFF_RUN) \
	    --out $(HANDOFF)/budgets/swd_part_budgets.rst

# $(call handoff_index,SIGNOFF_REPORTS,OUT)
handoff_index = $(PYTHON) scripts/handoff_index.py index --handoff $(HANDOFF) --sources $(HANDOFF_LOGS)/sources.txt \
                --sdc-logs $(HANDOFF_LOGS) --signoff $(1) --run $(HANDOFF_RUN) --out $(2)

handoff: handoff-budgets
	$(call handoff_index,$(BUILD)/signoff,$(HANDOFF)/index.rst)
	cd $(HANDOFF) && find . -type f ! -name manifest.sha256 -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > manifest.sha256
	cd $(HANDOFF) && sha256sum --check --quiet manifest.sha256
	@echo "hand-off in $(HANDOFF): $$(wc -l < $(HANDOFF)/manifest.sha256) files"

# The index must refuse a top GDS that differs from the one that sign-off
# judged, and a level without SIGNOFF PASS. Both run on copies of the
# reports and need a built hand-off.
HANDOFF_BAD := $(CHECKS)/handoff_bad

handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/digest $(HANDOFF_BAD)/verdict
	cp -r $(BUILD)/signoff/swd_part $(BUILD)/signoff/swd_top $(HANDOFF_BAD)/digest/
	cp -r $(BUILD)/signoff/swd_part $(BUILD)/signoff/swd_top $(HANDOFF_BAD)/verdict/
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	    report["inputs"][sys.argv[2]] = "0" * 64; json.dump(report, open(path, "w"))' \
	    $(HANDOFF_BAD)/digest/swd_top/report.json $(TOP_DIR)/7_eco.gds
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	    report["verdict"] = "FAIL"; json.dump(report, open(path, "w"))' $(HANDOFF_BAD)/verdict/swd_part/report.json
	for case in digest verdict; do \
	    if $(call handoff_index,$(HANDOFF_BAD)/$$case,$(HANDOFF_BAD)/$$case/index.rst) > $(HANDOFF_BAD)/$$case.log; then \
	        echo "the index accepted a bad sign-off report ($$case)"; exit 1; fi; \
	done
	grep -q "^FAIL  swd_top/swd_top.gds: .* differs from the file that the swd_top sign-off run judged" $(HANDOFF_BAD)/digest.log
	grep -q "^FAIL  .*swd_part/report.json: verdict FAIL" $(HANDOFF_BAD)/verdict.log
	@echo "hand-off refused on a changed GDS and on a level without SIGNOFF PASS"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
SIGNOFF      ?= signoff

# A partition's sign-off at full width ran out of 48 GB beside other jobs.
# Its parallel jobs are bounded to avoid that.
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
.PHONY: ci ci-steps ci-signoff ci-signoff-part ci-signoff-top ci-mutants-top ci-early ci-group-part ci-group-top

# Continuous integration runs each sign-off command with fewer parallel
# jobs than a whole run, because three of them run side by side.
CI_JOBS ?= 5

ci-signoff-part:
	$(SIGNOFF) run -j $(CI_JOBS) signoff/swd_part.toml --only lock,design,bench,coverage,mutants

ci-signoff-top:
	$(SIGNOFF) run -j $(CI_JOBS) signoff/swd_top.toml --only lock,design,bench,coverage

ci-signoff: ci-signoff-part ci-signoff-top

# The top's mutant check writes to a folder of its own, so that it can run
# beside the top's other function checks. Its simulations start about 12
# minutes in, when the other groups have ended, and then take the cores
# that those have left.
CI_MUTANTS := $(BUILD)/ci/mutants_top
CI_MUTANT_JOBS ?= 12

ci-mutants-top:
	rm -rf $(CI_MUTANTS) && mkdir -p $(CI_MUTANTS)
	$(SIGNOFF) run -j $(CI_MUTANT_JOBS) signoff/swd_top.toml --only mutants --out $(CI_MUTANTS)/out

ci-early: ci-part
	$(MAKE) synth-top TOP_SYNTH_PART=
	$(SIGNOFF) run -j $(CI_JOBS) signoff/swd_part.toml --early $(BUILD)/swd_part/3_1_place_gp.def
	$(SIGNOFF) run -j $(CI_JOBS) signoff/swd_top.toml --early $(BUILD)/swd_top/synth/swd_top.v

# The steps fall into three groups that share no output folder: the
# partition's function checks with the own benches, the top's function
# checks with the early layout checks, and the top's mutant check, which
# is the longest. The groups run side by side, so that the
# whole run stays near the longest group. Every group must pass.
ci-group-part: model-test ci-signoff-part latency latency-bad window-gap window-gap-bad

ci-group-top: ci-signoff-top ci-part ci-equiv ci-early check-floorplan-ci check-floorplan-bad check-size-bad

ci-steps: ci-group-part ci-group-top ci-mutants-top

CI_LOGS := $(BUILD)/ci/logs
CI_GROUPS := ci-group-part ci-group-top ci-mutants-top

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	pids=""; for group in $(CI_GROUPS); do \
	    $(MAKE) --no-print-directory $$group > $(CI_LOGS)/$$group.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; summary=""; set -- $(CI_GROUPS); for pid in $$pids; do \
	    result=0; wait $$pid || result=$$?; \
	    echo "=== $$1: exit $$result"; cat $(CI_LOGS)/$$1.log; \
	    summary="$$summary  $$1 exit $$result;"; \
	    test $$result -eq 0 || status=1; shift; \
	done; \
	echo "groups:$$summary"; \
	exit $$status

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)/swd_part $(BUILD)/swd_top $(BUILD)/handoff

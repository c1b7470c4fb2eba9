# ---------------------------------------------------------------------------
# part.mk  Stages of the decoder partition swd_part
# ---------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs has changed, not
# its date. Its stamp holds the digest of those inputs, and each stage's
# database is an input of the next one.

BUILD        ?= build
PYTHON       ?= python3
PART_DIR     ?= $(BUILD)/swd_part
PART_STAMPS  := $(PART_DIR)/stamps
PART_LOGS    := $(PART_DIR)/logs
PART_FLOW    := flow/common
PART_DESIGN  := designs/swd_part.json
PART_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["files"]))')
PART_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
PART_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

PART_BASE = flow/part/settings.tcl $(PART_FLOW)/load.tcl $(PART_FLOW)/report.tcl constraints/swd_part.sdc
PART_ENV  = FLOW_SETTINGS=flow/part/settings.tcl FLOW_RESULTS=$(PART_DIR) FLOW_SDC=constraints/swd_part.sdc \
            FLOW_NETLIST=$(PART_DIR)/synth/swd_part.v

# $(call part_run,STAGE,INPUTS,COMMAND)
define part_run
	@mkdir -p $(PART_STAMPS) $(PART_LOGS)
	@digest=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$digest" = "$$(cat $(PART_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "swd_part $(1): inputs unchanged"; \
	else \
	    echo "swd_part $(1)"; \
	    rm -f $(PART_STAMPS)/$(1); \
	    start=$$(date +%s); \
	    if ! $(3) > $(PART_LOGS)/$(1).log 2>&1; then \
	        tail -n 30 $(PART_LOGS)/$(1).log; \
	        echo "swd_part $(1) failed, see $(PART_LOGS)/$(1).log"; \
	        exit 1; \
	    fi; \
	    echo "swd_part $(1): $$(( $$(date +%s) - start )) s"; \
	    echo $$digest > $(PART_STAMPS)/$(1); \
	fi
endef

.PHONY: part synth-part floorplan-part place-part cts-part route-part final-part views-part \
        ci-part ci-equiv eco-part image-part

part: final-part views-part

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth-part:
	$(call part_run,synth,tools/synth_part.tcl constraints/swd_part.sdc $(PART_DESIGN) $(PART_RTL), \
	    $(PART_SYNTHESIS) -out $(PART_DIR)/synth -design $(PART_DESIGN))

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
floorplan-part: synth-part
	$(call part_run,floorplan,$(PART_BASE) $(PART_DIR)/synth/swd_part.v \
	    $(addprefix $(PART_FLOW)/,floorplan.tcl scan_swap.tcl macros.tcl tapcells.tcl pdn.tcl io_pins.tcl), \
	    $(PART_ENV) $(PART_LAYOUT) $(PART_FLOW)/floorplan.tcl)

place-part: floorplan-part
	$(call part_run,place,$(PART_BASE) $(PART_DIR)/2_floorplan.odb \
	    $(addprefix $(PART_FLOW)/,place.tcl scan_stitch.tcl repair.tcl), \
	    $(PART_ENV) $(PART_LAYOUT) $(PART_FLOW)/place.tcl)

cts-part: place-part
	$(call part_run,cts,$(PART_BASE) $(PART_DIR)/3_place.odb \
	    $(addprefix $(PART_FLOW)/,cts.tcl scan_stitch.tcl repair.tcl), \
	    $(PART_ENV) $(PART_LAYOUT) $(PART_FLOW)/cts.tcl)

route-part: cts-part
	$(call part_run,route,$(PART_BASE) $(PART_DIR)/4_cts.odb $(PART_FLOW)/route.tcl $(PART_FLOW)/repair.tcl, \
	    $(PART_ENV) $(PART_LAYOUT) $(PART_FLOW)/route.tcl)

final-part: route-part
	$(call part_run,final,$(PART_BASE) $(PART_DIR)/5_route.odb $(PART_FLOW)/final.tcl $(PART_FLOW)/stream_out.py, \
	    $(PART_ENV) $(PART_LAYOUT) $(PART_FLOW)/final.tcl)

# One session a corner, so that each view has its own corner's delays
views-part: final-part
	$(call part_run,views,$(PART_BASE) $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.spef $(PART_FLOW)/views.tcl, \
	    for corner in slow typical fast; do \
	        $(PART_ENV) VIEW_CORNER=$$corner $(PART_LAYOUT) $(PART_FLOW)/views.tcl || exit 1; \
	    done)

# Picture of the final layout
PART_LEFS = $(PART_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavor,L R SL,$(PART_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
            $(addprefix $(PART_PLATFORM)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef fakeram7_64x256.lef)

image-part: final-part
	$(call part_run,image,$(PART_DIR)/6_final.def $(PART_FLOW)/image.tcl, \
	    DEF_FILE=$(PART_DIR)/6_final.def IMAGE=$(PART_DIR)/swd_part.png LEFS="$(strip $(PART_LEFS))" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(PART_FLOW)/image.tcl)

# A change on the routed database; ECO_EDITS names a script of edits.
eco-part: final-part
	$(call part_run,eco,$(PART_BASE) $(PART_DIR)/6_final.odb $(PART_FLOW)/eco.tcl $(PART_FLOW)/repair.tcl $(ECO_EDITS), \
	    $(PART_ENV) FLOW_ECO_EDITS=$(ECO_EDITS) $(PART_LAYOUT) $(PART_FLOW)/eco.tcl)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Through placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-part: place-part
	$(call part_run,check,$(PART_BASE) $(PART_DIR)/3_place.odb $(PART_FLOW)/check_place.tcl, \
	    $(PART_ENV) $(PART_LAYOUT) $(PART_FLOW)/check_place.tcl)

ci-equiv: equiv-part

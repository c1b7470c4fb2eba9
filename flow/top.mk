# ---------------------------------------------------------------------------
# top.mk  Stages of the assembled block swd_top
# ---------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs has changed. Its
# stamp holds the digest of those inputs, and the stage's database is one of
# the next stage's inputs.

include tools/top.mk

BUILD           ?= build
PYTHON          ?= python3
TOP_DIR         ?= $(BUILD)/swd_top
TOP_STAMPS      := $(TOP_DIR)/stamps
TOP_LOGS        := $(TOP_DIR)/logs
TOP_FLOW        := flow/top
TOP_COMMON      := flow/common
TOP_PART_VIEWS  ?= $(BUILD)/swd_part/views
TOP_PHY_VIEWS   ?= views/link_phy
TOP_PART_GDS    ?= $(BUILD)/swd_part/6_final.gds
TOP_PART_TARGET ?= views-part final-part
# Synthesis times the partition's ports with its own Liberty view, so the
# view is built first. An early check sets this empty and times them by
# estimate.
TOP_SYNTH_PART  ?= views-part
TOP_NO_LAYOUT   ?= link_phy
TOP_DESIGN      ?= design.json
TOP_RTL          = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

TOP_VIEWS = $(TOP_PART_VIEWS)/swd_part.lef $(TOP_PART_VIEWS)/swd_part_ss.lib $(TOP_PART_VIEWS)/swd_part_ff.lib \
            $(TOP_PHY_VIEWS)/link_phy.lef $(TOP_PHY_VIEWS)/link_phy_ss.lib $(TOP_PHY_VIEWS)/link_phy_ff.lib
TOP_BASE  = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_COMMON)/load.tcl $(TOP_COMMON)/report.tcl constraints/swd_top.sdc $(TOP_VIEWS) \
            $(TOP_LAYOUT_HOOK)
TOP_ENV   = FLOW_SETTINGS=$(TOP_FLOW)/settings.tcl FLOW_RESULTS=$(TOP_DIR) FLOW_SDC=constraints/swd_top.sdc \
            FLOW_NETLIST=$(TOP_DIR)/synth/swd_top.v FLOW_PART_VIEWS=$(TOP_PART_VIEWS) FLOW_PHY_VIEWS=$(TOP_PHY_VIEWS) \
            FLOW_HOOK=$(TOP_LAYOUT_HOOK)

# $(call top_run,STAGE,INPUTS,COMMAND)
define top_run
	@mkdir -p $(TOP_STAMPS) $(TOP_LOGS)
	@digest=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$digest" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "swd_top $(1): inputs unchanged"; \
	else \
	    echo "swd_top $(1)"; \
	    rm -f $(TOP_STAMPS)/$(1); \
	    if ! $(3) > $(TOP_LOGS)/$(1).log 2>&1; then \
	        tail -n 30 $(TOP_LOGS)/$(1).log; \
	        echo "swd_top $(1) failed, see $(TOP_LOGS)/$(1).log"; \
	        exit 1; \
	    fi; \
	    echo $$digest > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top synth-top floorplan-top place-top cts-top route-top final-top eco-top gds-top image-top views-top

top: gds-top views-top

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth-top: $(TOP_SYNTH_PART)
	$(call top_run,synth,tools/synth_top.tcl constraints/swd_top.sdc $(TOP_DESIGN) $(TOP_RTL) \
	    $(wildcard $(TOP_PART_VIEWS)/swd_part_ss.lib $(TOP_PHY_VIEWS)/link_phy_ss.lib), \
	    $(TOP_SYNTHESIS) -out $(TOP_DIR)/synth -design $(TOP_DESIGN) \
	    -part_lib $(TOP_PART_VIEWS)/swd_part_ss.lib -phy_lib $(TOP_PHY_VIEWS)/link_phy_ss.lib)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
floorplan-top: synth-top $(TOP_PART_TARGET)
	$(call top_run,floorplan,$(TOP_BASE) $(TOP_DIR)/synth/swd_top.v \
	    $(addprefix $(TOP_FLOW)/,floorplan.tcl macros.tcl keepout.tcl pdn.tcl) \
	    $(addprefix $(TOP_COMMON)/,scan_swap.tcl io_pins.tcl), \
	    $(TOP_ENV) $(TOP_LAYOUT) $(TOP_FLOW)/floorplan.tcl)

place-top: floorplan-top
	$(call top_run,place,$(TOP_BASE) $(TOP_DIR)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_COMMON)/repair.tcl, \
	    $(TOP_ENV) $(TOP_LAYOUT) $(TOP_FLOW)/place.tcl)

cts-top: place-top
	$(call top_run,cts,$(TOP_BASE) $(TOP_DIR)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/scan_stitch.tcl, \
	    $(TOP_ENV) $(TOP_LAYOUT) $(TOP_FLOW)/cts.tcl)

route-top: cts-top
	$(call top_run,route,$(TOP_BASE) $(TOP_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl, \
	    $(TOP_ENV) $(TOP_LAYOUT) $(TOP_FLOW)/route.tcl)

final-top: route-top
	$(call top_run,final,$(TOP_BASE) $(TOP_DIR)/5_route.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/bumps.tcl, \
	    $(TOP_ENV) $(TOP_LAYOUT) $(TOP_FLOW)/final.tcl)

# Hold repair on the extracted parasitics of the routed design
eco-top: final-top
	$(call top_run,eco,$(TOP_BASE) $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_FLOW)/eco.tcl, \
	    $(TOP_ENV) $(TOP_LAYOUT) $(TOP_FLOW)/eco.tcl)

# One session a corner, so that each view has its own corner's delays
views-top: eco-top
	$(call top_run,views,$(TOP_BASE) $(TOP_DIR)/7_eco.odb $(TOP_DIR)/7_eco.spef $(TOP_FLOW)/views.tcl, \
	    for corner in slow typical fast; do \
	        $(TOP_ENV) VIEW_CORNER=$$corner $(TOP_LAYOUT) $(TOP_FLOW)/views.tcl || exit 1; \
	    done)

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------
# The partitions' layouts are merged with the cells'. The PHY is a black box
# without a layout of its own.
TOP_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(TOP_PART_VIEWS)/swd_part.lef $(TOP_PHY_VIEWS)/link_phy.lef
TOP_LAYOUTS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
              $(wildcard $(TOP_PART_GDS))
comma := ,
empty :=
space := $(empty) $(empty)

gds-top: eco-top
	$(call top_run,gds,$(TOP_DIR)/7_eco.def $(TOP_COMMON)/stream_out.py $(TOP_LAYOUTS), \
	    klayout -zz -rd design=swd_top -rd def_file=$(abspath $(TOP_DIR)/7_eco.def) \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs=$(subst $(space),$(comma),$(abspath $(TOP_LEFS))) \
	    -rd layouts=$(subst $(space),$(comma),$(abspath $(TOP_LAYOUTS))) \
	    -rd empty=$(subst $(space),$(comma),$(strip $(TOP_NO_LAYOUT))) \
	    -rd out=$(abspath $(TOP_DIR)/7_eco.gds) -r $(TOP_COMMON)/stream_out.py)

image-top: eco-top
	$(call top_run,image,$(TOP_DIR)/7_eco.def $(TOP_COMMON)/image.tcl, \
	    DEF_FILE=$(TOP_DIR)/7_eco.def IMAGE=$(TOP_DIR)/swd_top.png LEFS="$(strip $(TOP_LEFS))" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_COMMON)/image.tcl)

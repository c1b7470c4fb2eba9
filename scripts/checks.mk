# ---------------------------------------------------------------------------
# checks.mk  Own checks beside the sign-off command
# ---------------------------------------------------------------------------
include tools/checks.mk

BUILD  ?= build
PYTHON ?= python3
CHECKS ?= $(BUILD)/checks
KIT    ?= $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The partition's chains are stitched during placement, the top's after the
# clock tree, so the top is checked on its clock tree database.
PART_PLACED_DEF    ?= $(BUILD)/swd_part/3_place.def
TOP_PLACED_DEF     ?= $(BUILD)/swd_top/4_cts.def
PART_FINAL_DEF     ?= $(BUILD)/swd_part/6_final.def
TOP_FINAL_DEF      ?= $(BUILD)/swd_top/7_eco.def
PART_SYNTH_NETLIST ?= $(BUILD)/swd_part/synth/swd_part.v
TOP_SYNTH_NETLIST  ?= $(BUILD)/swd_top/synth/swd_top.v
PART_NETLIST       ?= $(BUILD)/swd_part/6_final.v
TOP_NETLIST        ?= $(BUILD)/swd_top/7_eco.v
PART_SPEF          ?= $(BUILD)/swd_part/6_final.spef
TOP_SPEF           ?= $(BUILD)/swd_top/7_eco.spef
IR_FOLDER          ?= $(BUILD)/signoff/swd_top/ir
TOP_DESIGN         ?= design.json

export PART_NETLIST TOP_NETLIST PART_SPEF TOP_SPEF

KIT_LEFS   = $(addprefix $(KIT)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                                     asap7sc7p5t_28_SL_1x_220121a.lef)
SRAM_LEFS  = $(addprefix $(KIT)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef fakeram7_64x256.lef)
PHY_LEF    = views/link_phy/link_phy.lef
PART_LEF   = $(BUILD)/swd_part/views/swd_part.lef
SRAM_MODELS = models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeram7_64x256.v
PHY_MODEL   = tb/swd_tb_pkg.sv tb/link_phy_model.sv
PHY_VIEW    = views/link_phy/link_phy.v

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
# Sign-off solves static IR at the typical corner (TT, 0.7 V), and the
# PHY pin drop is given as a share of that supply.
IR_SUPPLY_V  ?= 0.70
PHY_IR_LIMIT ?= 2.0
SLVT_LIMIT   ?= 28

# $(call logged,COMMAND,LOG,PASS_LINE): run, show the log's end, want the pass line
logged = status=0; $(1) > $(2) 2>&1 || status=$$?; tail -n 40 $(2); test $$status -eq 0 && grep -q '$(3)' $(2)

.PHONY: own-checks check-floorplan check-floorplan-part check-floorplan-top check-floorplan-ci \
        check-floorplan-bad scan-shift scan-shift-part scan-shift-top xprop xprop-rtl xprop-netlist \
        xprop-bad latency latency-bad latency-netlist latency-netlist-bad window-gap window-gap-bad phy-ir slvt flat-timing phy-interface phy-interface-bad check-size \
        check-size-bad size-split size-split-bad check-liberty check-liberty-bad scan-shift-bad phy-ir-bad slvt-bad flat-timing-bad

own-checks: check-floorplan scan-shift xprop latency latency-netlist window-gap phy-ir slvt flat-timing phy-interface check-size size-split check-liberty \
            equiv-final

# ---------------------------------------------------------------------------
# Floorplan and scan rules of the placed design
# ---------------------------------------------------------------------------
check-floorplan: check-floorplan-part check-floorplan-top

check_part_floorplan = $(PYTHON) scripts/check_floorplan.py --level part --def $(PART_PLACED_DEF) \
                       --settings flow/part/settings.tcl --limits signoff/swd_part.limits.toml \
                       --lef $(KIT_LEFS) $(SRAM_LEFS)
check_top_floorplan  = $(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_PLACED_DEF) \
                       --settings flow/top/settings.tcl --limits signoff/swd_top.limits.toml \
                       --lef $(KIT_LEFS) $(SRAM_LEFS) $(PHY_LEF) $(PART_LEF)

check-floorplan-part: place-part
	$(check_part_floorplan)

check-floorplan-top: cts-top
	$(check_top_floorplan)

# CI places the partition alone and checks the top only where one was built.
check-floorplan-ci: place-part
	$(check_part_floorplan)
	$(if $(wildcard $(TOP_PLACED_DEF)),$(check_top_floorplan),@echo "no placed top to check")

# The bad cases must fail, and on each rule that they break. A top without
# four partitions and a PHY stops the top rules early, so it has a case of
# its own.
FLOORPLAN_BAD = tests/cases/floorplan_bad

# $(call check_top_bad,DEF,LOG)
check_top_bad = $(PYTHON) scripts/check_floorplan.py --level top --def $(FLOORPLAN_BAD)/$(1) \
                --settings flow/top/settings.tcl --limits signoff/swd_top.limits.toml \
                --lef $(KIT_LEFS) $(SRAM_LEFS) $(PHY_LEF) $(FLOORPLAN_BAD)/swd_part_bad.lef > $(CHECKS)/$(2)

check-floorplan-bad:
	mkdir -p $(CHECKS)
	if $(PYTHON) scripts/check_floorplan.py --level part --def tests/cases/floorplan_bad/swd_part_bad.def \
	    --settings flow/part/settings.tcl --limits signoff/swd_part.limits.toml \
	    --lef $(KIT_LEFS) $(SRAM_LEFS) > $(CHECKS)/floorplan_bad.log; then \
	    echo "the bad floorplan passed"; exit 1; fi
	while read -r rule; do \
	    grep -q "^FAIL  $$rule  " $(CHECKS)/floorplan_bad.log || { echo "not caught: $$rule"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected_failures.txt
	if $(call check_top_bad,swd_top_bad.def,floorplan_top_bad.log); then \
	    echo "the bad top floorplan passed"; exit 1; fi
	while read -r rule; do \
	    grep -q "^FAIL  $$rule  " $(CHECKS)/floorplan_top_bad.log || { echo "not caught at the top: $$rule"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected_failures_top.txt
	if $(call check_top_bad,swd_top_three_parts.def,floorplan_top_parts.log); then \
	    echo "the top with three partitions passed"; exit 1; fi
	grep -q "^FAIL  top instances  " $(CHECKS)/floorplan_top_parts.log || { echo "not caught at the top: top instances"; exit 1; }
	@echo "bad partition and top floorplans rejected on every expected rule"

# ---------------------------------------------------------------------------
# Placed cells against the size plan
# ---------------------------------------------------------------------------
SIZE_BAD = tests/cases/size_bad

check-size: final-part eco-top
	$(PYTHON) scripts/check_size.py --spec doc/spec.rst --part $(PART_FINAL_DEF) --top $(TOP_FINAL_DEF)

# Units of the size plan, measured on the final layouts
size-split: final-part eco-top
	mkdir -p $(CHECKS)/size
	$(PYTHON) scripts/size_split.py --level part --netlist $(PART_NETLIST) --def $(PART_FINAL_DEF) \
	    --out $(CHECKS)/size/part.rst
	$(PYTHON) scripts/size_split.py --level top --netlist $(TOP_NETLIST) --def $(TOP_FINAL_DEF) \
	    --out $(CHECKS)/size/top.rst
	cat $(CHECKS)/size/part.rst $(CHECKS)/size/top.rst

# A gate renamed out of every known pattern must stop the split.
SIZE_SPLIT_BAD = $(CHECKS)/size/bad

size-split-bad: eco-top
	mkdir -p $(CHECKS)/size
	gate=$$(grep -m 1 -o "^ *- _[0-9]*_ " $(TOP_FINAL_DEF) | awk '{print $$2}'); \
	sed "s/^\( *- \)$$gate /\1spare$$gate /" $(TOP_FINAL_DEF) > $(SIZE_SPLIT_BAD).def; \
	sed "s/^\( *[A-Za-z0-9_]* \)$$gate (/\1spare$$gate (/" $(TOP_NETLIST) > $(SIZE_SPLIT_BAD).v; \
	if $(PYTHON) scripts/size_split.py --level top --netlist $(SIZE_SPLIT_BAD).v --def $(SIZE_SPLIT_BAD).def \
	    > $(SIZE_SPLIT_BAD).log 2>&1; then echo "the renamed gate was counted"; exit 1; fi; \
	grep "no unit for .* spare$$gate" $(SIZE_SPLIT_BAD).log || { cat $(SIZE_SPLIT_BAD).log; exit 1; }
	@echo "unknown cell stops the size split"

# The bad layouts must fail, and on each rule that they break.
check-size-bad:
	mkdir -p $(CHECKS)
	if $(PYTHON) scripts/check_size.py --spec doc/spec.rst --part $(SIZE_BAD)/swd_part_small.def \
	    --top $(SIZE_BAD)/swd_top_small.def > $(CHECKS)/size_bad.log; then \
	    echo "the bad layouts passed"; exit 1; fi
	while read -r rule; do \
	    grep -q "^FAIL  $$rule  " $(CHECKS)/size_bad.log || { echo "not caught: $$rule"; exit 1; }; \
	done < $(SIZE_BAD)/expected_failures.txt
	@echo "bad layouts rejected on every expected rule"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit models the RVT cells only. LVT and SLVT get renamed copies,
# without the primitives, which the RVT file already defines.
CELL_MODELS = $(CHECKS)/cells/asap7_cells.v
KIT_MODELS  = $(addprefix $(KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	cat $^ > $@.rvt
	for flavor in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $@.rvt; \
	done > $@.other
	cat $@.rvt $@.other > $@
	rm $@.rvt $@.other

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
scan-shift: scan-shift-part scan-shift-top

scan-shift-part: $(CELL_MODELS) final-part
	mkdir -p $(CHECKS)/scan_part
	$(PYTHON) scripts/scan_chains.py --netlist $(PART_NETLIST) --top swd_part --lef $(KIT_LEFS) $(SRAM_LEFS) \
	    --chains 8 --svh $(CHECKS)/scan_part/chains.svh
	$(PYTHON) scripts/file_list.py $(CHECKS)/scan_part/files.f --include $(CHECKS)/scan_part \
	    $(CELL_MODELS) $(SRAM_MODELS) $(PART_NETLIST) tests/scan/scan_shift_tb.sv
	$(call logged,$(call simulate_netlist,$(CHECKS)/scan_part/files.f,scan_shift_tb,),$(CHECKS)/scan_part/sim.log,SCAN SHIFT PASS)

scan-shift-top: $(CELL_MODELS) final-part eco-top
	mkdir -p $(CHECKS)/scan_top
	$(PYTHON) scripts/scan_chains.py --netlist $(TOP_NETLIST) --top swd_top --lef $(KIT_LEFS) $(SRAM_LEFS) \
	    $(PHY_LEF) $(PART_LEF) --block swd_part=$(PART_NETLIST) --chains 36 --svh $(CHECKS)/scan_top/chains.svh
	$(PYTHON) scripts/file_list.py $(CHECKS)/scan_top/files.f --include $(CHECKS)/scan_top \
	    $(CELL_MODELS) $(SRAM_MODELS) $(PHY_MODEL) $(PART_NETLIST) $(TOP_NETLIST) tests/scan/scan_shift_tb.sv
	$(call logged,$(call simulate_netlist,$(CHECKS)/scan_top/files.f,scan_shift_tb,SCAN_TOP),$(CHECKS)/scan_top/sim.log,SCAN SHIFT PASS)

# The first scan flop of the partition gets its scan enable tied low, so
# its chain stops shifting there and the check must fail.
SCAN_BAD = $(CHECKS)/scan_bad

scan-shift-bad: $(CELL_MODELS) final-part
	mkdir -p $(SCAN_BAD)
	awk '!done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' $(PART_NETLIST) > $(SCAN_BAD)/swd_part.v
	! cmp -s $(SCAN_BAD)/swd_part.v $(PART_NETLIST)
	$(PYTHON) scripts/scan_chains.py --netlist $(PART_NETLIST) --top swd_part --lef $(KIT_LEFS) $(SRAM_LEFS) \
	    --chains 8 --svh $(SCAN_BAD)/chains.svh
	$(PYTHON) scripts/file_list.py $(SCAN_BAD)/files.f --include $(SCAN_BAD) \
	    $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_BAD)/swd_part.v tests/scan/scan_shift_tb.sv
	if $(call logged,$(call simulate_netlist,$(SCAN_BAD)/files.f,scan_shift_tb,),$(SCAN_BAD)/sim.log,SCAN SHIFT PASS); then \
	    echo "the shift passed with a scan enable tied low"; exit 1; fi
	grep -q "mismatches [1-9]" $(SCAN_BAD)/sim.log
	@echo "a chain with a scan enable tied low caught"

# ---------------------------------------------------------------------------
# Four-state outputs after reset
# ---------------------------------------------------------------------------
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	mkdir -p $(CHECKS)/xprop
	$(PYTHON) scripts/file_list.py $(CHECKS)/xprop/rtl.f --design $(TOP_DESIGN) --drop $(PHY_VIEW) \
	    models/ICGx1_ASAP7_75t_L.v $(SRAM_MODELS) $(PHY_MODEL) tests/xprop/xprop_tb.sv
	$(call logged,$(call simulate,$(CHECKS)/xprop/rtl.f,xprop_tb,),$(CHECKS)/xprop/rtl.log,XPROP PASS)

xprop-netlist: $(CELL_MODELS) synth-part synth-top
	mkdir -p $(CHECKS)/xprop
	$(PYTHON) scripts/file_list.py $(CHECKS)/xprop/netlist.f \
	    $(CELL_MODELS) $(SRAM_MODELS) $(PHY_MODEL) $(PART_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST) tests/xprop/xprop_tb.sv
	$(call logged,$(call simulate_netlist,$(CHECKS)/xprop/netlist.f,xprop_tb,),$(CHECKS)/xprop/netlist.log,XPROP PASS)

# The core reset is left high, so the check must fail.
xprop-bad:
	mkdir -p $(CHECKS)/xprop
	$(PYTHON) scripts/file_list.py $(CHECKS)/xprop/rtl.f --design $(TOP_DESIGN) --drop $(PHY_VIEW) \
	    models/ICGx1_ASAP7_75t_L.v $(SRAM_MODELS) $(PHY_MODEL) tests/xprop/xprop_tb.sv
	if $(call logged,$(call simulate,$(CHECKS)/xprop/rtl.f,xprop_tb,XPROP_NO_CORE_RESET),$(CHECKS)/xprop/bad.log,XPROP PASS); then \
	    echo "the check passed without a core reset"; exit 1; fi
	grep -q "XPROP FAIL" $(CHECKS)/xprop/bad.log
	@echo "unknown outputs caught without a core reset"

# ---------------------------------------------------------------------------
# Fixed latencies at the partition ports
# ---------------------------------------------------------------------------
# The sign-off bench may not reach inside the design, so the probe of the
# partition ports is added here, and every run must print the figures of
# all four partitions.
LATENCY_TESTS = workload basic zero gaps regs framer core_reset apb_reset credits unresolved link_gap
LATENCY_PROBE = tests/latency/swd_tb_latency_probe.sv
BENCH_FILES   = tb/swd_tb_apb.sv tb/swd_tb_east.sv tb/swd_tb_protocol.sv tb/swd_tb.sv

latency_list = $(PYTHON) scripts/file_list.py $(CHECKS)/latency/bench.f --design $(TOP_DESIGN) --drop $(PHY_VIEW) \
               models/ICGx1_ASAP7_75t_L.v $(SRAM_MODELS) $(PHY_MODEL) $(BENCH_FILES) $(LATENCY_PROBE)

# The same runs on the final netlists of both levels, with the kit's cell
# models. The probe is bound by module, so it finds the partitions there.
LATENCY_NETLIST = $(CHECKS)/latency_netlist
latency_netlist_list = $(PYTHON) scripts/file_list.py $(LATENCY_NETLIST)/bench.f \
                       $(CELL_MODELS) $(SRAM_MODELS) $(PHY_MODEL) $(PART_NETLIST) $(TOP_NETLIST) \
                       $(BENCH_FILES) $(LATENCY_PROBE)

# $(call latency_run,TEST,LOG,PLUSARGS[,FOLDER,SIMULATE]): the RTL by default
latency_run = { cat $(or $(4),$(CHECKS)/latency)/bench.f; echo +test=$(1); $(foreach arg,$(3),echo $(arg);) } \
              > $(or $(4),$(CHECKS)/latency)/$(1).f; \
              $(call $(or $(5),simulate),$(or $(4),$(CHECKS)/latency)/$(1).f,swd_tb,) > $(2) 2>&1

# $(call latency_all,FOLDER,SIMULATE): every run, each with the figures of all four partitions
latency_all = status=0; \
	for test in $(LATENCY_TESTS); do \
	    log=$(1)/$$test.log; \
	    $(call latency_run,$$test,$$log,,$(1),$(2)) || true; \
	    figures=$$(grep -c "latency u_part_.*: PHY pins to syn_\* [0-9]" $$log || true); \
	    if grep -q "^BENCH PASS" $$log && [ "$$figures" -eq 4 ]; then echo "PASS  $$test"; \
	    else echo "FAIL  $$test: $$figures of 4 partitions measured"; grep "BENCH FAIL\|latency" $$log | head -n 5; status=1; fi; \
	    grep "latency u_part_" $$log | sed 's/^.*latency /    /'; \
	done; \
	$(call unwaited,$(addprefix $(1)/,$(addsuffix .log,$(LATENCY_TESTS)))) || status=1; \
	exit $$status

latency:
	mkdir -p $(CHECKS)/latency
	$(latency_list)
	$(call latency_all,$(CHECKS)/latency,simulate)

latency-netlist: $(CELL_MODELS) final-part eco-top
	mkdir -p $(LATENCY_NETLIST)
	$(latency_netlist_list)
	$(call latency_all,$(LATENCY_NETLIST),simulate_netlist)

# Beats that waited behind others are judged net of the wait, so the limit
# is seen alone only on beats that did not wait. Every partition needs some.
# $(call unwaited,LOGS)
unwaited = awk '/latency u_part_.* without a wait/ { \
                    part = $$4; sub(/:$$/, "", part); \
                    for (i = 2; i < NF; i++) if ($$i == "without") { count = $$(i - 1); sub(/^\(/, "", count); beats[part] += count } } \
                END { split("u_part_x0 u_part_x1 u_part_z0 u_part_z1", parts, " "); \
                    for (i = 1; i <= 4; i++) { \
                        verdict = beats[parts[i]] > 0 ? "PASS" : "FAIL"; \
                        if (verdict == "FAIL") failed = 1; \
                        printf "%s  %s: %d corrections reached east_* without a wait\n", verdict, parts[i], beats[parts[i]] } \
                    exit failed }' $(1)

# A limit of 2 cycles must fail both latencies at every partition, and a
# partition counted a cycle short must fail both comparisons.
LATENCY_BAD = $(CHECKS)/latency/bad

latency-bad:
	mkdir -p $(CHECKS)/latency
	$(latency_list)
	$(call latency_run,basic,$(LATENCY_BAD)_limit.log,+latency_limit=2) || true
	$(call latency_run,basic,$(LATENCY_BAD)_skew.log,+latency_skew=u_part_z1) || true
	for log in $(LATENCY_BAD)_limit.log $(LATENCY_BAD)_skew.log; do \
	    if grep -q "^BENCH PASS" $$log; then echo "$$log: the bench passed"; exit 1; fi; \
	done
	for part in u_part_x0 u_part_x1 u_part_z0 u_part_z1; do \
	    grep -q "$$part: PHY pins to syn_\* in 4 cycles, limit 2" $(LATENCY_BAD)_limit.log \
	        || { echo "syndrome limit not caught: $$part"; exit 1; }; \
	    grep -q "$$part: cor_\* to east_\* in 4 cycles, limit 2" $(LATENCY_BAD)_limit.log \
	        || { echo "correction limit not caught: $$part"; exit 1; }; \
	done
	@echo "latency above the limit caught at every partition, both latencies"
	grep -q "PHY pins to syn_\*: u_part_x0 [0-9]* rounds in 4 cycles, u_part_z1 [0-9]* rounds in 3 cycles" \
	    $(LATENCY_BAD)_skew.log || { echo "syndrome difference not caught"; exit 1; }
	grep -q "cor_\* to east_\*: u_part_x0 in 4 cycles, u_part_z1 in 3 cycles" $(LATENCY_BAD)_skew.log \
	    || { echo "correction difference not caught"; exit 1; }
	@echo "difference between partitions caught, both latencies"
	sed '/latency u_part_z1:/ s/([0-9]* without a wait/(0 without a wait/' $(LATENCY_BAD)_limit.log > $(LATENCY_BAD)_unwaited.log
	if $(call unwaited,$(LATENCY_BAD)_unwaited.log); then echo "partition without unwaited corrections passed"; exit 1; fi
	@echo "partition without unwaited corrections caught"

# On the netlists, a limit of 3 cycles must fail both latencies at every
# partition, so the figures there are judged as on the RTL.
latency-netlist-bad: $(CELL_MODELS) final-part eco-top
	mkdir -p $(LATENCY_NETLIST)
	$(latency_netlist_list)
	$(call latency_run,basic,$(LATENCY_NETLIST)/bad_limit.log,+latency_limit=3,$(LATENCY_NETLIST),simulate_netlist) || true
	if grep -q "^BENCH PASS" $(LATENCY_NETLIST)/bad_limit.log; then echo "the netlist bench passed a limit of 3"; exit 1; fi
	for part in u_part_x0 u_part_x1 u_part_z0 u_part_z1; do \
	    grep -q "$$part: PHY pins to syn_\* in 4 cycles, limit 3" $(LATENCY_NETLIST)/bad_limit.log \
	        || { echo "syndrome limit not caught on the netlists: $$part"; exit 1; }; \
	    grep -q "$$part: cor_\* to east_\* in 4 cycles, limit 3" $(LATENCY_NETLIST)/bad_limit.log \
	        || { echo "correction limit not caught on the netlists: $$part"; exit 1; }; \
	done
	@echo "latency above a limit of 3 caught on the netlists at every partition, both latencies"

# ---------------------------------------------------------------------------
# Window buffer at a gap during a load
# ---------------------------------------------------------------------------
# The sign-off bench cannot time a round against a window load, so the
# window buffer's drop rules are run here in a bench of their own.
WINDOW_FILES = models/ICGx1_ASAP7_75t_L.v rtl/common/swd_clock_gate.sv
WINDOW_TB    = tests/window/swd_window_tb.sv
WINDOW_BAD   = $(CHECKS)/window/bad

window-gap:
	mkdir -p $(CHECKS)/window
	$(PYTHON) scripts/file_list.py $(CHECKS)/window/rtl.f $(WINDOW_FILES) rtl/part/swd_window.sv $(WINDOW_TB)
	$(call logged,$(call simulate,$(CHECKS)/window/rtl.f,swd_window_tb,),$(CHECKS)/window/rtl.log,^WINDOW PASS)

# A buffer that restarts at slot 0 while a load reads it must fail both
# drop cases.
window-gap-bad:
	mkdir -p $(WINDOW_BAD)
	sed 's/^\( *assign restart_write *= arrival && gap\) && !low_half_busy;/\1;/' rtl/part/swd_window.sv \
	    > $(WINDOW_BAD)/swd_window.sv
	! cmp -s $(WINDOW_BAD)/swd_window.sv rtl/part/swd_window.sv
	$(PYTHON) scripts/file_list.py $(WINDOW_BAD)/rtl.f $(WINDOW_FILES) $(WINDOW_BAD)/swd_window.sv $(WINDOW_TB)
	if $(call logged,$(call simulate,$(WINDOW_BAD)/rtl.f,swd_window_tb,),$(WINDOW_BAD)/rtl.log,^WINDOW PASS); then \
	    echo "the bench passed a buffer that overwrites slot 0 during a load"; exit 1; fi
	for case in gap_first_load gap_low_load; do \
	    grep -q "^WINDOW FAIL $$case: dropped expected 1 seen 0" $(WINDOW_BAD)/rtl.log \
	        || { echo "drop not caught: $$case"; exit 1; }; \
	done
	@echo "gap during a load from slots 0 to 2 caught, first and following window"

# ---------------------------------------------------------------------------
# IR drop at the PHY supply pins
# ---------------------------------------------------------------------------
phy-ir:
	$(PYTHON) scripts/phy_ir.py --power $(IR_FOLDER)/VDD.voltage.csv --ground $(IR_FOLDER)/VSS.voltage.csv \
	    --def $(TOP_FINAL_DEF) --lef $(PHY_LEF) --instance u_phy --supply $(IR_SUPPLY_V) --limit $(PHY_IR_LIMIT)

# A supply 20 mV low at every VDD terminal must fail the PHY's VDD pins.
phy-ir-bad:
	mkdir -p $(CHECKS)/phy_ir_bad
	awk -F, -v OFS=, 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "Voltage") column = i; print; next } \
	    { $$column = sprintf("%.6f", $$column - 0.020); print }' $(IR_FOLDER)/VDD.voltage.csv \
	    > $(CHECKS)/phy_ir_bad/VDD.voltage.csv
	if $(PYTHON) scripts/phy_ir.py --power $(CHECKS)/phy_ir_bad/VDD.voltage.csv --ground $(IR_FOLDER)/VSS.voltage.csv \
	    --def $(TOP_FINAL_DEF) --lef $(PHY_LEF) --instance u_phy --supply $(IR_SUPPLY_V) --limit $(PHY_IR_LIMIT) \
	    > $(CHECKS)/phy_ir_bad/check.log 2>&1; then echo "the low supply passed"; exit 1; fi
	cat $(CHECKS)/phy_ir_bad/check.log
	grep -q "^FAIL  power *VDD" $(CHECKS)/phy_ir_bad/check.log
	@echo "a low VDD at the PHY pins caught"

# ---------------------------------------------------------------------------
# SLVT share over the block, each partition counted four times
# ---------------------------------------------------------------------------
slvt: final-part eco-top
	$(PYTHON) scripts/slvt_share.py $(PART_NETLIST):4 $(TOP_NETLIST) --limit $(SLVT_LIMIT)

# Every partition cell mapped to SLVT must fail the share.
slvt-bad: final-part eco-top
	mkdir -p $(CHECKS)/slvt_bad
	sed -e 's/_ASAP7_75t_[LR]\b/_ASAP7_75t_SL/g' $(PART_NETLIST) > $(CHECKS)/slvt_bad/swd_part.v
	if $(PYTHON) scripts/slvt_share.py $(CHECKS)/slvt_bad/swd_part.v:4 $(TOP_NETLIST) --limit $(SLVT_LIMIT) \
	    > $(CHECKS)/slvt_bad/check.log 2>&1; then echo "the SLVT netlist passed"; exit 1; fi
	cat $(CHECKS)/slvt_bad/check.log
	@echo "an SLVT partition caught"

# ---------------------------------------------------------------------------
# Flat timing of both levels with extracted parasitics
# ---------------------------------------------------------------------------
flat-timing: final-part eco-top
	mkdir -p $(CHECKS)/flat
	status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(CHECKS)/flat \
	            $(call time_flat,scripts/flat_timing.tcl) > $(CHECKS)/flat/$${mode}_$${corner}.log 2>&1 || status=1; \
	        grep "^FLAT\|rror" $(CHECKS)/flat/$${mode}_$${corner}.log || status=1; \
	    done; \
	done; \
	exit $$status

# A core clock of 700 ps must fail setup in func at SS.
flat-timing-bad: final-part eco-top
	mkdir -p $(CHECKS)/flat_bad
	sed 's/^set core_period 1111$$/set core_period 700/' constraints/swd_top_func.sdc > $(CHECKS)/flat_bad/func.sdc
	grep -q "^set core_period 700$$" $(CHECKS)/flat_bad/func.sdc
	if FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(CHECKS)/flat_bad/func.sdc FLAT_REPORTS=$(CHECKS)/flat_bad \
	    $(call time_flat,scripts/flat_timing.tcl) > $(CHECKS)/flat_bad/func_SS.log 2>&1; then \
	    echo "flat timing passed at 700 ps"; exit 1; fi
	grep "^FLAT" $(CHECKS)/flat_bad/func_SS.log
	grep -q "^FLAT func SS: FAIL" $(CHECKS)/flat_bad/func_SS.log
	@echo "a 700 ps core clock caught"

# ---------------------------------------------------------------------------
# PHY pin groups in the flat timing
# ---------------------------------------------------------------------------
PHY_INSTANCE ?= u_phy
PHY_VIEWS    ?= views/link_phy

# The PHY launches from an internal clock 150 ps behind its clk pin at SS,
# which its SS arcs include. The FF arcs take no credit for it, so that hold
# stays pessimistic.
PHY_INSERTION_SS ?= 150
PHY_INSERTION_FF ?= 0

# $(call phy_interface,FOLDER,VIEWS)
phy_interface = mkdir -p $(1); \
	status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        PHY_MODE=$$mode PHY_CORNER=$$corner PHY_INSTANCE=$(PHY_INSTANCE) PHY_VIEWS=$(2) PHY_REPORTS=$(1) \
	            $(call time_flat,scripts/phy_interface.tcl) > $(1)/$${mode}_$${corner}.log 2>&1 || status=1; \
	    done; \
	done; \
	$(PYTHON) scripts/phy_report.py --folder $(1) --insertion SS=$(PHY_INSERTION_SS) FF=$(PHY_INSERTION_FF) \
	    > $(1)/phy_interface.txt || status=1; \
	cat $(1)/phy_interface.txt; \
	test $$status -eq 0

phy-interface: final-part eco-top
	$(call phy_interface,$(CHECKS)/phy,$(PHY_VIEWS))

# A PHY whose data arcs take 1300 ps at SS must fail the data setup.
PHY_BAD = $(CHECKS)/phy/bad

phy-interface-bad: final-part eco-top
	mkdir -p $(PHY_BAD)/views
	sed 's/530, 530, 570/1300, 1300, 1340/' $(PHY_VIEWS)/link_phy_ss.lib > $(PHY_BAD)/views/link_phy_ss.lib
	cp $(PHY_VIEWS)/link_phy_ff.lib $(PHY_BAD)/views/
	! grep -q '530, 530, 570' $(PHY_BAD)/views/link_phy_ss.lib
	if ( $(call phy_interface,$(PHY_BAD),$(PHY_BAD)/views) ); then echo "the slow PHY passed"; exit 1; fi
	grep -q "^FAIL  func SS data: setup slack -" $(PHY_BAD)/phy_interface.txt || { echo "not caught: func SS data setup"; exit 1; }
	@echo "slow PHY data arcs caught at the data group's setup"

# ---------------------------------------------------------------------------
# Top Liberty against flat timing
# ---------------------------------------------------------------------------
# The tolerance is the 8 ps hold uncertainty of the specification. A larger
# model error would need a margin of its own at the chip's hold checks.
LIBERTY_TOLERANCE ?= 8
LIBERTY_DIR        = $(CHECKS)/liberty
LIBERTY_VIEWS      = $(BUILD)/swd_top/views

# The stages are phony, so the paths are timed again on every run.
$(LIBERTY_DIR)/paths_%.txt: final-part eco-top scripts/liberty_paths.tcl constraints/swd_top.sdc
	mkdir -p $(@D)
	FLAT_CORNER=$* LIBERTY_PATHS=$@ $(call time_flat,scripts/liberty_paths.tcl) > $(@D)/paths_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/paths_$*.log; exit 1; }
	tail -n 1 $(@D)/paths_$*.log

# $(call liberty_check,SS_LIB,FF_LIB)
liberty_check = $(PYTHON) scripts/check_liberty.py --sdc constraints/swd_top.sdc --tolerance $(LIBERTY_TOLERANCE) \
                --liberty SS $(1) --paths SS $(LIBERTY_DIR)/paths_SS.txt \
                --liberty FF $(2) --paths FF $(LIBERTY_DIR)/paths_FF.txt

check-liberty: views-top final-part $(LIBERTY_DIR)/paths_SS.txt $(LIBERTY_DIR)/paths_FF.txt
	$(call logged,$(call liberty_check,$(LIBERTY_VIEWS)/swd_top_ss.lib,$(LIBERTY_VIEWS)/swd_top_ff.lib),$(LIBERTY_DIR)/check.log,LIBERTY CHECK PASS)

# The late rising arc of east_valid is made 200 ps faster at SS, and the
# check must fail on it.
LIBERTY_BAD = $(LIBERTY_DIR)/swd_top_ss_bad.lib

check-liberty-bad: views-top final-part $(LIBERTY_DIR)/paths_SS.txt $(LIBERTY_DIR)/paths_FF.txt
	awk -v shift=200 '/pin\("east_valid"\)/ { pin = 1 } \
	    pin && /cell_rise\(/ && ++rise == 2 { table = 1 } \
	    table && /"/ { line = $$0; out = ""; \
	        while (match(line, /-?[0-9][0-9.]*/)) { \
	            out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) - shift); \
	            line = substr(line, RSTART + RLENGTH) } \
	        $$0 = out line; if (/\);/) table = pin = 0 } \
	    { print }' $(LIBERTY_VIEWS)/swd_top_ss.lib > $(LIBERTY_BAD)
	if cmp -s $(LIBERTY_BAD) $(LIBERTY_VIEWS)/swd_top_ss.lib; then echo "no arc altered"; exit 1; fi
	if $(call liberty_check,$(LIBERTY_BAD),$(LIBERTY_VIEWS)/swd_top_ff.lib) > $(LIBERTY_DIR)/bad.log 2>&1; then \
	    echo "the altered Liberty passed"; exit 1; fi
	grep '^FAIL  SS  sdc  east_valid core_clk late rise ' $(LIBERTY_DIR)/bad.log || { echo "not caught: east_valid late rise"; exit 1; }
	@echo "east_valid's late rise arc, 200 ps faster, caught"

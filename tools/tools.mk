# ---------------------------------------------------------------------------
# tools.mk  Tool commands of the partition flow
# ---------------------------------------------------------------------------
# flow/part.mk runs its steps through these variables and the rule below.

PART_THREADS ?= 8

# ---------------------------------------------------------------------------
# Synthesis (gatesyn) and layout (laypnr, OpenROAD Tcl)
# ---------------------------------------------------------------------------
PART_SYNTHESIS ?= gatesyn tools/synth_part.tcl -threads $(PART_THREADS)
PART_LAYOUT    ?= laypnr -threads $(PART_THREADS) -exit

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL (eqcheck)
# ---------------------------------------------------------------------------
# The chains are stitched in the placed netlist while the RTL ties scan_out
# low, so scan_out leaves the reference and becomes a wire in a copy of the
# netlist, and scan_en is held low. The checker refuses paths through links
# and inputs in its own folder: it runs in the real folder, inputs below.
PART_EQUIV_DIR     ?= $(PART_DIR)/equiv
PART_EQUIV_NETLIST ?= $(PART_DIR)/3_place.v
PART_EQUIV_WALL    ?= 1200
PART_EQUIV_LIBS     = $(foreach vt,LVT RVT SLVT, \
                          $(PART_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                          $(PART_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                          $(PART_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                          $(PART_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                      $(PART_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                      $(addprefix $(PART_LIB_DIR)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram7_64x256.lib)
part_comma  := ,
part_space  := $(subst ,, )
part_quoted  = $(subst $(part_space),$(part_comma)$(part_space),$(foreach file,$(1),'$(file)'))

.PHONY: equiv-part
equiv-part: place-part
	rm -rf $(PART_EQUIV_DIR)
	mkdir -p $(PART_EQUIV_DIR)/in
	gatesyn ref --top swd_part $(addprefix --lib ,$(PART_EQUIV_LIBS)) --remove-port scan_out \
	    -o $(PART_EQUIV_DIR)/in/reference.v $(PART_RTL) > $(PART_EQUIV_DIR)/reference.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	    $(PART_EQUIV_NETLIST) > $(PART_EQUIV_DIR)/in/swd_part.v
	cp -r $(PART_DIR)/synth/stages $(PART_EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/swd_part.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'swd_part'"; \
	  echo "verilog_design2_top: 'swd_part'"; \
	  echo "liberty_files: [$(call part_quoted,$(PART_EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(PART_EQUIV_WALL)"; \
	  echo "threads: $(PART_THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(PART_EQUIV_DIR)/job.yaml
	cd $$(realpath $(PART_EQUIV_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1 \
	    || { tail -n 20 equiv.log; exit 1; }
	tail -n 1 $(PART_EQUIV_DIR)/equiv.log

# ---------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL (eqcheck)
# ---------------------------------------------------------------------------
# The sign-off command's RTL comparison leaves 126 compare points of the
# lane array to random cycles, so the final netlist is proved here as well.
# Filler, tap and decap cells have no function and are dropped by the
# checker.
PART_EQUIV_FINAL  = $(PART_DIR)/equiv_final
PART_EQUIV_BAD    = $(PART_DIR)/equiv_bad

.PHONY: equiv-final equiv-final-bad
equiv-final: final-part
	$(MAKE) --no-print-directory equiv-part PART_EQUIV_NETLIST=$(PART_DIR)/6_final.v PART_EQUIV_DIR=$(PART_EQUIV_FINAL)
	grep -q "Verdict: EQUIVALENT (exit 0)" $(PART_EQUIV_FINAL)/equiv.log
	@echo "final netlist of swd_part proved equal to the RTL"

# The buffer that drives cor_valid becomes an inverter, so the proof must fail.
equiv-final-bad: final-part
	rm -rf $(PART_EQUIV_BAD) && mkdir -p $(PART_EQUIV_BAD)
	perl -0pe 's/ BUFx\d+f?_ASAP7_75t_(\w) (\S+ \(\.A\(\S+\),\n\s*\.Y\(cor_valid\)\);)/ INVx2_ASAP7_75t_$$1 $$2/' \
	    $(PART_DIR)/6_final.v > $(PART_EQUIV_BAD)/6_final.v
	! cmp -s $(PART_DIR)/6_final.v $(PART_EQUIV_BAD)/6_final.v
	if $(MAKE) --no-print-directory equiv-part PART_EQUIV_NETLIST=$(PART_EQUIV_BAD)/6_final.v \
	    PART_EQUIV_DIR=$(PART_EQUIV_BAD)/run > $(PART_EQUIV_BAD)/make.log 2>&1; then \
	    echo "the checker passed a netlist with cor_valid inverted"; exit 1; fi
	grep "Verdict: NOT-EQUIVALENT" $(PART_EQUIV_BAD)/run/equiv.log
	@echo "inverted cor_valid caught by the final netlist's proof"

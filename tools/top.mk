# ---------------------------------------------------------------------------
# top.mk  Tool commands of the top-level flow
# ---------------------------------------------------------------------------
# flow/top.mk runs its steps through these variables.

TOP_THREADS     ?= 4
TOP_SYNTHESIS   ?= gatesyn tools/synth_top.tcl -threads $(TOP_THREADS)
TOP_LAYOUT      ?= laypnr -threads $(TOP_THREADS) -exit
TOP_LAYOUT_HOOK ?= tools/hooks/top_layout.tcl

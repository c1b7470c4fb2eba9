# ---------------------------------------------------------------------------
# checks.mk  Simulator and timer commands of the own checks
# ---------------------------------------------------------------------------
CHECK_THREADS       ?= 2
NETLIST_SIM_THREADS ?= 4

# ---------------------------------------------------------------------------
# Simulator (poppy, four-state)
# ---------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,DEFINES)
simulate = poppy sim -f $(1) --top $(2) $(addprefix -D,$(3)) --threads $(CHECK_THREADS)

# The kit's cell models carry specify blocks and timing checks, which a
# zero-delay netlist run leaves out.
# $(call simulate_netlist,FILE_LIST,TOP,DEFINES)
simulate_netlist = poppy sim -f $(1) --top $(2) $(addprefix -D,$(3)) -nospecify --threads $(NETLIST_SIM_THREADS)

# ---------------------------------------------------------------------------
# Timer (laypnr, OpenROAD commands)
# ---------------------------------------------------------------------------
# $(call time_flat,SCRIPT)
time_flat = laypnr -threads $(CHECK_THREADS) -exit $(1)

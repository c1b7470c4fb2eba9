# ---------------------------------------------------------------------------
# load.tcl  Common loading plus the top's layout tool settings
# ---------------------------------------------------------------------------
# A stage sets stage_input (a netlist or a database) before it sources this.

source [file dirname [info script]]/../common/load.tcl

# Settings of the layout tool itself
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

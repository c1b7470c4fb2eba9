# ---------------------------------------------------------------------------
# place.tcl  Stage 3: placement and electrical repair
# ---------------------------------------------------------------------------

set stage_input $::env(FLOW_RESULTS)/2_floorplan.odb
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Port buffers and electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Output port buffers keep their cell and, once legal, their place. Setup
# repair sizes every cell of the paths that meet for area as well, and took
# these down to the smallest buffer; the hold buffers of the next stage
# pushed the scan outputs' buffers up to 43 um from their pins. The timing
# model leaves out that wire.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $port_buffer} {
            [$iterm getInst] setDoNotTouch 1
            lappend port_buffers [$iterm getInst]
        }
    }
}
repair_design

# ---------------------------------------------------------------------------
# Setup repair with ideal clocks
# ---------------------------------------------------------------------------
# Paths are repaired here already, so that placement judges the netlist
# that the clock tree stage starts from. Hold waits for the tree.
source $scripts/../common/repair.tcl
repair_setup $setup_margin

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
detailed_placement
check_placement
foreach inst $port_buffers {
    $inst setPlacementStatus LOCKED
}

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source $scripts/../common/report.tcl
report_stage 3_place
check_setup -verbose > $results/reports/3_place_check_setup.txt

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

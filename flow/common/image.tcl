# ---------------------------------------------------------------------------
# image.tcl  Picture of the final layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh hides the cells and the spine, so the picture leaves it
# out. Nothing is written back.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
save_image -resolution 0.5 $::env(IMAGE)

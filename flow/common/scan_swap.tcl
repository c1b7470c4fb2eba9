# ---------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by their scan twins
# ---------------------------------------------------------------------------
# DFFHQNx1..3 become SDFHx1..3 (DFFLQN: SDFL) under the same name, so that
# registers still pair with the RTL. SE goes to the scan enable and SI stays
# open until the chains are stitched after placement. The test enable of
# every clock gate is joined to the scan enable as well.

set block      [ord::get_db_block]
set db         [ord::get_db]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
    error "scan enable net $scan_enable not found"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size flavor]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# Clock gates
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] ne $enable_net} {
        $test_pin disconnect
        $test_pin connect $enable_net
        incr gates
    }
}
puts "scan swap: $swapped flops, $gates clock gates joined to $scan_enable"

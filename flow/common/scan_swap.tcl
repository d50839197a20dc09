# Scan flop swap after the floorplan
# Each DFFHQN/DFFLQN takes its SDFH/SDFL twin of the same drive and threshold
# voltage. The masters differ in their pins, so each flop is made anew under
# its own name, with SE on scan_en. SI stays open until the stitch after the
# first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach flop [$block getInsts] {
    set master_name [[$flop getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "No scan twin for $master_name ([$flop getName])."
    }

    set name [$flop getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops took their scan twin."

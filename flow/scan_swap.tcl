# ==============================================================================
# scan_swap.tcl  Flops to their scan twins after the floorplan
# ==============================================================================

# The swap runs ahead of the power grid, on the netlist alone. A scan twin has
# two more pins, so each flop is made anew under its own name with its nets.
set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
        continue
    }
    set name   [$inst getName]
    set master [$db findMaster [dict get $twins $plain]]

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flops now scan flops, scan enable on [llength [$scan_enable getITerms]] pins"

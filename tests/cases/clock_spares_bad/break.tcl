# ==============================================================================
# break.tcl  Tied flops enough to pull the gated share under 90%
# ==============================================================================

# Twenty clusters of twenty spare flops, each with its clock pin on a
# tie-low cell as release 1.2 builds them
set block  [ord::get_db_block]
set db     [ord::get_db]
set flop   [$db findMaster sg13g2_dfrbp_1]
set tie    [$db findMaster sg13g2_tielo]

for {set cluster 0} {$cluster < 20} {incr cluster} {
    set name [format spare_c%02d_tie_0 $cluster]
    set low  [odb::dbInst_create $block $tie $name]
    set net  [odb::dbNet_create $block ${name}_low]
    [$low findITerm L_LO] connect $net
    for {set n 0} {$n < 20} {incr n} {
        set spare [odb::dbInst_create $block $flop [format spare_c%02d_dfrbp_%d $cluster $n]]
        [$spare findITerm CLK] connect $net
    }
}

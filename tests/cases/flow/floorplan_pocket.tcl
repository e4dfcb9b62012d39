set block [ord::get_db_block]
set box [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation [$box xMin] [$box yMin]
        break
    }
}

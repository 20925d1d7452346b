# A buffer placed in front of the pins of bank 1
set box [[bank 1] getBBox]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell [odb::dbInst_create $block $master keepout_intruder]
$cell setLocation [expr {[$box xMin] - [dbu 1.08]}] [expr {[$box yMin] + [dbu 27.0]}]
$cell setPlacementStatus PLACED

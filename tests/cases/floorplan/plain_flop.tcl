# A flop that was never swapped for a scan flop
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set flop [odb::dbInst_create $block $master unscanned_flop]
$flop setLocation [dbu 40.0] [dbu 130.0]
$flop setPlacementStatus PLACED

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master spare_buffer]
$buffer setLocation 10000 10000
$buffer setPlacementStatus PLACED

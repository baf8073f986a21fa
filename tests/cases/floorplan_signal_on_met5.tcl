read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block signal_on_met5]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
write_db $::env(WORK)/signal_on_met5.odb

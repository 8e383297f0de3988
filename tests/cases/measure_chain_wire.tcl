# Bad input: the wire of one scan output is replaced by a 9 mm zigzag on M5,
# which puts the scan wire above 4% of the tile's routed wire.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [$block findNet "scan_out\[3\]"]
set core [$block getCoreArea]
set layer [[[ord::get_db] getTech] findLayer M5]

odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set y [$core yMin]
for {set pass 0} {$pass < 70} {incr pass} {
    $encoder newPath $layer ROUTED
    $encoder addPoint [$core xMin] $y
    $encoder addPoint [$core xMax] $y
    incr y 288
}
$encoder end
write_db $::env(DAMAGED)

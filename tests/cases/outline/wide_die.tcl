# Copy of a good database (GOOD_DB) with the die 100 um wider, written to BAD_DB
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr {[$die xMax] + 100 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
write_db $::env(BAD_DB)

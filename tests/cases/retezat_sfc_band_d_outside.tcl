# Band D past the north edge of the core

# The check must fail on this edit, which moves band D 3.3 um north, past the core.
set moved [[ord::get_db_block] findInst u_band_d]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + round(3.3 * [[ord::get_db_block] getDbUnitsPerMicron])}]
$moved setPlacementStatus FIRM

# Generator of a deliberately bad input for area_shape: the die grows 40 um north, so its aspect falls to about 1.2
set database $::env(CHECK_DB)
set output $::env(CHECK_BAD_OUT)
read_db $database
set block [ord::get_db_block]

set die [$block getDieArea]
set extra [expr {40 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]

file mkdir [file dirname $output]
write_db $output
puts "die raised to [expr {([$die yMax] + $extra) / double([$block getDbUnitsPerMicron])}] um in $output"

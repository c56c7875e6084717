# a die twice as tall as the one drawn
set corners {}
set box [odb::Rect]
$box init 0 0 [[$block getDieArea] dx] [expr {2 * [[$block getDieArea] dy]}]
$block setDieArea $box

# a synthesized netlist a fifth larger than the one that sized the outline
set corners {}
set property [odb::dbDoubleProperty_find $block synthesized_area]
$property setValue [expr {1.2 * [$property getValue]}]

# pin access at one thread, so that the stage repeats
source flow/pin_access.tcl

# trunk rule at the default width
# A double-width M5 wire that ends on a via leaves a notched shape, which M5's rectangle-only rule
# flags: 24 Rect Only markers on trunk nets outlived all 64 passes. A vertical M6 wire of twice the
# minimum width breaks M6.W.3 in the GDS. The trunk keeps double spacing on both layers.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  [$trunk_rule getLayerRule $layer] setWidth [$layer getWidth]
  utl::info FLW 775 "clock_trunk on $name: width [[$trunk_rule getLayerRule $layer] getWidth], spacing [[$trunk_rule getLayerRule $layer] getSpacing]"
}

# trunk rule on M5
# A double-width M5 wire that ends on a via leaves a notched shape, which M5's rectangle-only rule
# flags: 24 Rect Only markers on trunk nets outlived all 64 passes. On M5 the trunk keeps double
# spacing at the default width, and on M6 both stay doubled.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set trunk_rule [$block findNonDefaultRule clock_trunk]
[$trunk_rule getLayerRule $m5] setWidth [$m5 getWidth]
utl::info FLW 775 "clock_trunk on M5: width [[$trunk_rule getLayerRule $m5] getWidth], spacing [[$trunk_rule getLayerRule $m5] getSpacing]"

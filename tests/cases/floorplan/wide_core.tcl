# A row east of the core that widens it by 20 um
set row [lindex [$block getRows] 0]
set core [$block getCoreArea]
set site [$row getSite]
set sites [expr {[dbu 20.0] / [$site getWidth]}]
odb::dbRow_create $block ROW_EXTRA $site [$core xMax] [$core yMin] R0 HORIZONTAL $sites [$site getWidth]

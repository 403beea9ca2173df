# Slice outline

# Size the core for the target utilization at the aspect ratio
set core_area [expr {($cell_area * (1.0 + $placed_area_growth) + $macro_area) / $target_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area * $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set outline_report [format "cells %.0f um2, macros %.0f um2, growth %.0f%%, core %.2f x %.2f um (%.2f:1) at %.0f%%" \
  $cell_area $macro_area [expr {100 * $placed_area_growth}] $core_width $core_height \
  [expr {$core_height / $core_width}] [expr {100 * $target_utilization}]]

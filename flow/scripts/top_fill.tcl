# Top filler cells in every row

source flow/scripts/top_route_settings.tcl
load_stage 12_droute

filler_placement $fill_cells
global_connect
check_placement -verbose

# Empty sites left
# Taps stay where they are, and every site of every row must hold a cell.
set block [ord::get_db_block]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set used_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr used_sites [expr {[$master getWidth] / $site_width}]
  }
}
if {$used_sites != $row_sites} {
  utl::error FLW 250 "Cells cover $used_sites of $row_sites row sites."
}
utl::info FLW 251 "Every one of $row_sites row sites is covered."

save_stage 13_fill

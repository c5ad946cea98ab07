# The fences have put each unit's logic in its region. They are dropped before repair and the clock tree,
# whose new buffers join no fence and could not be legalised inside one.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

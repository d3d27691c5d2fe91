# LANE REGIONS
# The lane regions guide global placement only. Detailed placement keeps
# every cell outside a region's group out of it, tree and repair buffers
# among them, so the regions are removed here.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "lane regions: [$region getName] removed after global placement"
  odb::dbRegion_destroy $region
}

source $::env(PROJECT_FLOW)/read_side.tcl
source $::env(PROJECT_FLOW)/scan_stitch.tcl
source $::env(PROJECT_FLOW)/checks.tcl

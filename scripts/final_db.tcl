# a routed database with the parasitics written beside it for each corner, and a mode's constraints
proc read_final_db {database sdc} {
  if {![file exists $database]} {
    error "no database at $database"
  }
  read_db $database
  foreach corner [get_scenes] {
    set spef [file rootname $database]_$corner.spef
    if {![file exists $spef]} {
      error "no parasitics for $corner at $spef"
    }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# the default vias named for the global router leave the database as the kit has it
foreach via [[ord::get_db_tech] getVias] {
  set property [odb::dbStringProperty_find $via OR_DEFAULT]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
}

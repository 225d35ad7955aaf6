proc um {dbu_value} {
  return [ord::dbu_to_microns $dbu_value]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc layer_pitch {layer_name} {
  return [um [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
}

# Instance names of one master, in dictionary order
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# The north interface's handshake inputs and the logic between them and
# their registers, for the hold steps. Each fans out through shared gates
# to several registers, so that a hold cell placed for one register's
# short path can sit on another's setup path. The data bits feed their two
# stores through one gate and are repaired as every other path is.

set north_input_patterns {fab_credit prb_in_valid prb_out_ready}

proc north_input_name {name} {
  foreach pattern $::north_input_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# a timing path that starts at a north input
proc north_input_path {path} {
  return [north_input_name [get_full_name [get_property $path startpoint]]]
}

# the nets from the north inputs to their registers' data pins, walked in
# the database
proc north_input_nets {} {
  set block [ord::get_db_block]
  set todo {}
  foreach term [$block getBTerms] {
    if {[north_input_name [$term getName]]} { lappend todo [$term getNet] }
  }
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
      foreach out [[$term getInst] getITerms] {
        if {[$out getIoType] eq "OUTPUT"} { lappend todo [$out getNet] }
      }
    }
  }
  puts "north inputs: [dict size $seen] nets to their registers"
  return [get_nets [dict keys $seen]]
}

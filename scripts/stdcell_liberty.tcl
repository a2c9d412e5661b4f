# STANDARD-CELL LIBERTY
# STDCELL_LIB_DIR is set in flow/library.mk for every flow and script. Both revisions of the standard
# cells carry the same library name, so each read is followed by a line naming the file's revision.
proc stdcell_liberty_file {corner_name} {
  if {![info exists ::env(STDCELL_LIB_DIR)] || $::env(STDCELL_LIB_DIR) eq ""} {
    error "STDCELL_LIB_DIR is not set (flow/library.mk)"
  }
  set file [file normalize $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$corner_name.lib]
  if {![file readable $file]} {
    error "cannot read $file"
  }
  return $file
}

proc liberty_revision {file} {
  set stream [open $file]
  set head [read $stream 4000]
  close $stream
  if {![regexp {\n\s*revision\s*:\s*"?(?:\$Revision:\s*)?([^\s";$]+)} $head -> revision]} {
    error "no revision in the header of $file"
  }
  return $revision
}

proc report_liberty {file} {
  puts "liberty $file revision [liberty_revision $file]"
}

proc read_stdcell_liberty {corner_name} {
  set file [stdcell_liberty_file $corner_name]
  read_liberty $file
  report_liberty $file
  return $file
}

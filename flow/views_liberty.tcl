# Read-back of the timing views
set level $::env(LEVEL)
set known {}
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
  set library ""
  foreach lib [get_libs *] {
    if {[get_name $lib] ni $known} {
      set library [get_name $lib]
      lappend known $library
    }
  }
  if {$library eq ""} {
    error "$file holds no new library"
  }

  # Check the cell and its pins
  if {[get_lib_cells -quiet $library/$level] eq ""} {
    error "$file has no cell $level"
  }
  set pins [get_lib_pins -quiet $library/$level/*]
  if {![llength $pins]} {
    error "$file has no pins on $level"
  }
  puts "views: read $file: library $library, cell $level, [llength $pins] pins"
}

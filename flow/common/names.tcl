# Net and instance names that the SPEF reader can match

# A name that starts with a port bit, such as scan_in[3]_buffered, is read
# back from SPEF as a bit of the port bus and stays unannotated. Such nets
# and instances are renamed with the index as a plain word (scan_in_3_buffered).
proc plain_port_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[regexp {^(\w+)\\?\[(\d+)\\?\](_\w+)$} $name -> base index rest] && [$block findBTerm "$base\[$index\]"] ne "NULL"} {
      $object rename "${base}_$index$rest"
      incr renamed
    }
  }
  return $renamed
}

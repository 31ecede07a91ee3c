# The hand-off's timing reads the kit's sequential Liberty through the copies
# that flow/icg_liberty.py writes into MENDED_LIBERTY: in shift, scan_en holds
# every clock gate open, and with the kit's own view OpenSTA would pass no
# rising edge through the gates and leave their registers untimed.
if {![info exists ::env(MENDED_LIBERTY)] || $::env(MENDED_LIBERTY) eq ""} {
  error "MENDED_LIBERTY names no folder of mended sequential Liberty"
}
foreach corner [array names cell_libraries] {
  set swapped 0
  set libraries {}
  foreach library $cell_libraries($corner) {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library $::env(MENDED_LIBERTY)/[file tail $library]
      if {![file readable $library]} {
        error "no mended Liberty $library"
      }
      incr swapped
    }
    lappend libraries $library
  }
  if {!$swapped} {
    error "no sequential Liberty among the $corner cell libraries"
  }
  set cell_libraries($corner) $libraries
}

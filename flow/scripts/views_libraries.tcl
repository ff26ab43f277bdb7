# The kit's clock gates lose the clock while test_mode holds them open: the
# condition on the falling-only CLK arc disables the default arc. The views
# read a copy without that condition, as signoff does, so that shift sees the
# whole tree.
proc read_corner_libraries {corner work} {
  file mkdir $work
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[file extension $lib] ne ".lib"} {
      read_liberty $lib
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      read_liberty $lib
      continue
    }
    set copy [file join $work [file tail $lib]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts "views: [file tail $lib] read without the open-gate condition on $count clock gate arcs"
    read_liberty $copy
  }
}

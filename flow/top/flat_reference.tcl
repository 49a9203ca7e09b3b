# Port budget references of the routed top, picked as sign-off picks them

foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_LIBS FLAT_LEFS FLAT_TOP_DEF FLAT_REFERENCE_SPEF FLAT_SDC FLAT_REFERENCE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)

# The router's shell lacks OpenSTA's inner commands, so sign-off's SDC procedures would take their other
# branch there and pick other registers. This session runs in openroad, as sign-off does.
proc record_reference {call code result op} {
  if {$code != 0} return
  set clock [lindex $call 1]
  set at [lsearch -exact $result -reference_pin]
  if {$at < 0} { error "at_mean_arrival gave $clock no reference pin" }
  dict set ::references [lindex $result [expr {[lsearch -exact $result -clock] + 1}]] \
    [get_full_name [lindex $result [expr {$at + 1}]]]
}

proc watch_references {args} {
  if {[info commands at_mean_arrival] eq "" || [llength [trace info execution at_mean_arrival]]} return
  trace add execution at_mean_arrival leave record_reference
}

# The kit's clock gates pass no rising edge in OpenSTA once ENA or SE is held at 1: the condition of
# one GCLK fall arc then holds, and the timer drops the unconditional arcs beside it. Sign-off times
# the registers behind such gates (the top's gates in shift, whose SE is held at 1), so that condition is
# removed here from a copy of the Liberty, in every clock gate of the file.
proc clock_gate_liberty {path} {
  set file [open $path rb]
  set text [read $file]
  close $file
  if {[file extension $path] eq ".gz"} { set text [zlib gunzip $text] }
  set gates [regexp -all {clock_gate_out_pin : true;} $text]
  if {!$gates} { return $path }
  set edits [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$edits != $gates} { error "$path has $gates clock gates and $edits GCLK fall arcs with the enable's condition" }
  set copy [file rootname $::env(FLAT_REFERENCE)]_liberty/[file tail [regsub {\.gz$} $path ""]]
  file mkdir [file dirname $copy]
  set file [open $copy wb]
  puts -nonewline $file $text
  close $file
  return $copy
}

if {[catch {
  # layout, as sign-off reads it
  suppress_message STA 1212
  foreach lib $::env(FLAT_LIBS) { read_liberty [clock_gate_liberty $lib] }
  foreach lef $::env(FLAT_LEFS) { read_lef $lef }
  read_def $::env(FLAT_TOP_DEF)
  read_spef $::env(FLAT_REFERENCE_SPEF)

  # constraints
  set references {}
  set ::clock_tree_built 1
  trace add execution source leave watch_references
  source $::env(FLAT_SDC)
  trace remove execution source leave watch_references
  if {[info commands at_mean_arrival] eq ""} { error "the SDC did not source sign-off's SDC procedures" }
  if {[info commands ::clock_arrival::measure] eq ""} {
    error "sign-off's SDC procedures took the branch for shells without OpenSTA's inner commands"
  }
  if {![dict size $references]} { error "the SDC asked at_mean_arrival for no clock" }
} message]} {
  puts "flat reference: $message"
  exit 1
}

set file [open $::env(FLAT_REFERENCE).new w]
puts $file "# $mode $corner"
dict for {clock pin} $references {
  puts $file "$clock $pin"
  puts "flat reference: $clock from $pin"
}
close $file
file rename -force $::env(FLAT_REFERENCE).new $::env(FLAT_REFERENCE)

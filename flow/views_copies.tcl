# Netlist and SPEF views of a derivative: the flow's files under the part's name

set part $::env(PART)
set results $::env(RESULTS_DIR)
set folder $results/views
file mkdir $folder

if {$part eq "qdu"} {
  puts "views_copies: the flow's own files are qdu's views"
  exit 1
}

# Copy with the name replaced on one header line
# Lines are read up to the one that carries the name and the rest of the file is
# copied as it is. The copy must then differ in size from the file by exactly the
# change of the name.
proc copy_named {from to pattern part} {
  set in [open $from rb]
  set out [open $to wb]
  set name ""
  for {set line 0} {$line < 40 && [gets $in text] >= 0} {incr line} {
    if {[regexp $pattern $text -> lead name tail]} {
      puts $out $lead$part$tail
      break
    }
    puts $out $text
  }
  if {$name eq ""} {
    close $in
    close $out
    file delete $to
    puts "views_copies: no line of the first 40 in $from matches $pattern"
    exit 1
  }
  fcopy $in $out
  close $in
  close $out

  set change [expr {[string length $part] - [string length $name]}]
  if {[file size $to] - [file size $from] != $change} {
    file delete $to
    puts "views_copies: $to is not $from with $name renamed $part"
    exit 1
  }
  puts "views_copies: wrote $to ($name renamed $part)"
}

copy_named $results/6_final.v $folder/$part.v {^(module )(\S+)( \(.*)$} $part
copy_named $results/6_final.spef $folder/$part.spef {^(\*DESIGN ")([^"]+)(")$} $part

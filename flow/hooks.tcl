# Tool-specific steps live outside the flow, in the folder that HOOKS_DIR names

proc run_hook {name} {
  if {![info exists ::env(HOOKS_DIR)] || $::env(HOOKS_DIR) eq ""} {
    puts "hook $name: no HOOKS_DIR, skipped"
    return
  }
  set script [file join $::env(HOOKS_DIR) $name.tcl]
  if {![file exists $script]} {
    puts "hook $name: none"
    return
  }
  puts "hook $name: $script"
  uplevel #0 [list source $script]
}

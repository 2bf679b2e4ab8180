# Pass and fail lines shared by the project's own checks

set passed 0
set failed 0

proc result {ok what} {
  if {$ok} {
    incr ::passed
    puts "pass: $what"
  } else {
    incr ::failed
    puts "FAIL: $what"
  }
}

proc finish_checks {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed} {
    exit 1
  }
}

# Result lines of the project's own checks

set failures 0
proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Every item runs in a catch, so that one that can't be read fails and the
# others still report.
proc item {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "could not be checked ($message)"
  }
}

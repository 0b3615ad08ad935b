# pins of a view timed on one clock: awk -v prefix=ahb_ -v clock=hclk
# A pin with no timing group is listed and allowed, since an input that no
# register reads has no check in the view.

function close_pin() {
  if (pin != "") {
    pins++
    if (groups[pin] == 0) {
      untimed = untimed " " pin
      untimed_pins++
    }
  }
  pin = ""
}

BEGIN {
  if (prefix == "" || clock == "") {
    print "liberty_clocks: prefix and clock must be given"
    failed = 1
    exit 1
  }
}

/^[ \t]*pin\("/ {
  close_pin()
  name = $0
  sub(/^[ \t]*pin\("/, "", name)
  sub(/"\).*$/, "", name)
  if (index(name, prefix) == 1) {
    pin = name
    groups[pin] = 0
  }
  next
}

/^[ \t]*(bus|cell)\(/ {
  close_pin()
  next
}

pin != "" && /related_pin[ \t]*:/ {
  related = $0
  sub(/^[^"]*"/, "", related)
  sub(/".*$/, "", related)
  groups[pin]++
  arcs++
  if (related != clock) {
    print "liberty_clocks: " FILENAME ": " pin " is related to " related ", not " clock
    misses++
  }
}

END {
  if (failed) {
    exit 1
  }
  close_pin()
  if (pins == 0) {
    print "liberty_clocks: FAIL, no pin of " FILENAME " starts with " prefix
    exit 1
  }
  if (untimed_pins > 0) {
    print "liberty_clocks: " untimed_pins " " prefix "* pins without a timing group:" untimed
  }
  if (arcs == 0) {
    print "liberty_clocks: FAIL, no " prefix "* pin of " FILENAME " is timed"
    exit 1
  }
  if (misses > 0) {
    print "liberty_clocks: FAIL, " misses " timing groups of " prefix "* pins on another clock in " FILENAME
    exit 1
  }
  print "liberty_clocks: PASS, " pins - untimed_pins " of " pins " " prefix "* pins timed by " arcs " groups, all on " clock ", in " FILENAME
}

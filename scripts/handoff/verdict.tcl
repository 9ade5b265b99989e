# Verdict lines of the view checks

set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $text]
    } else {
        puts [format "FAIL  %-28s %s" $name $text]
        incr failures
    }
}

proc finish {title} {
    global failures
    if {$failures} {
        puts "$title: FAIL, $failures failed"
        exit 1
    }
    puts "$title: PASS"
}

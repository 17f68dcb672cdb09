set misses 0
set items 0

proc verdict {name ok text} {
    global misses items
    incr items
    puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr misses }
}

# a check that printed fewer items than it owes has not run in full
proc finish {check expected} {
    global misses items
    if {$items < $expected} {
        puts "$check: only $items of $expected items were judged"
        exit 1
    }
    if {$misses} {
        puts "$check: FAIL, $misses of $items items missed"
        exit 1
    }
    puts "$check: PASS, every item met"
    exit 0
}

# the text between COMPONENTS and END COMPONENTS of a DEF, with its design name
proc def_components {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*DESIGN\s+(\S+)\s*;} $text -> design]} { error "$path names no design" }
    if {![regexp {\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS} $text -> count components]} {
        error "$path has no COMPONENTS section"
    }
    set pairs [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $components]
    if {[llength $pairs] / 3 != $count} {
        error "$path declares $count components and lists [expr {[llength $pairs] / 3}]"
    }
    list $design $text $pairs
}

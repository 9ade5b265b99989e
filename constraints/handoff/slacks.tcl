# Endpoint slacks of one session

# Collect the worst slack at every endpoint
# An endpoint is keyed by its check, role, clock and pin, so a register's data
# and reset pins and each path group count apart.
proc endpoint_slacks {} {
    puts "timing every endpoint"
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [$end target_clk]
        set key [list [$end min_max] [string map {" " _} [$end check_role]] \
            [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] [get_full_name [$end pin]]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
        }
    }
    if {![dict size $slacks]} {
        error "no timed endpoint"
    }
    return $slacks
}

# Print the endpoints and worst slack of each check and role
proc slack_summary {title slacks} {
    set worst [dict create]
    set count [dict create]
    dict for {key slack} $slacks {
        set group [lrange $key 0 1]
        dict incr count $group
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
    foreach group [lsort [dict keys $worst]] {
        puts [format "%-26s %-3s %-14s %6d endpoints, worst slack %8.4f ns" $title {*}$group \
            [dict get $count $group] [dict get $worst $group]]
    }
}

# Write the slacks, one endpoint a line
proc write_slacks {slacks path} {
    set file [open $path w]
    dict for {key slack} $slacks {
        puts $file [list {*}$key [format %.6f $slack]]
    }
    close $file
    puts "wrote $path"
}

proc read_slacks {path} {
    set slacks [dict create]
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
            close $file
            error "$path: unreadable line: $line"
        }
        dict set slacks [lrange $line 0 3] [lindex $line 4]
    }
    close $file
    if {![dict size $slacks]} {
        error "$path holds no endpoint"
    }
    return $slacks
}

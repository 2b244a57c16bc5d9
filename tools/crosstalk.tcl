# The router's crosstalk estimate, as procedures for the layout scripts and the crosstalk check
#
# laypnr's electrical repair judges every net ahead of a set or reset pin, or into a hardened block, by how
# far switching neighbours could move it, as a share of the supply, and warns (RSZ-9971) of those it
# could flip. rc::thrown_nets MIN is the router's own list behind that warning: one entry a net, with the
# share first. rc::tell_thrown prints the warning itself from the same estimate and changes nothing.
# Nets under set_case_analysis and clock nets are not estimated.
#
# The warning counts exactly the nets whose share is 0.6 or more: on release 2.0's routed block it named
# five nets, which are the five of the 91 with a share of 0.62 to 0.77, and the next share below was 0.58.
# crosstalk_flagged reads the warning back from the session's log, so that the check can compare the two.

namespace eval crosstalk {
    variable threshold 0.6
}

# Dict of net name -> share of the supply, for every net that the estimate judges. Parasitics must be in
# place (read_spef, or estimate_parasitics -global_routing).
proc crosstalk::figures {} {
    set result [rc::thrown_nets 0]
    if {[llength $result] < 1 || ![string is double -strict [lindex $result 0]]} {
        error "crosstalk estimate: unread result '[string range $result 0 80]'"
    }
    set figures [dict create]
    foreach entry [lrange $result 1 end] {
        if {[llength $entry] < 2 || ![string is double -strict [lindex $entry 1]]} {
            error "crosstalk estimate: unread entry '$entry'"
        }
        dict set figures [lindex $entry 0] [lindex $entry 1]
    }
    return $figures
}

# The router's warning on the same estimate, read back from the log that the session writes (-log):
# {count worst share}, or {0 {} {}} when the router printed none.
proc crosstalk::flagged {log} {
    set before [file size $log]
    rc::tell_thrown
    flush stdout
    # The log is written as messages come; give it a moment to reach the file.
    after 200
    set handle [open $log r]
    seek $handle $before
    set text [read $handle]
    close $handle
    set found [regexp -line {RSZ-9971\] Switching neighbours could flip ([0-9]+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
        $text -> count worst share]
    if {!$found} {
        if {[string first RSZ-9971 $text] >= 0} {
            error "crosstalk estimate: unread warning in $log"
        }
        return [list 0 {} {}]
    }
    list $count $worst $share
}

proc crosstalk::threshold {} {
    variable threshold
    return $threshold
}

# The router's sign-off aim, under which the estimate also judges nets into blocks and data nets by their
# timing windows
proc crosstalk::aim {} {
    set_signoff_aim
}

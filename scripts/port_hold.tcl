source [file dirname [info script]]/timing_session.tcl

set output $::env(PORT_TABLE)
set scratch [file rootname $output].path

# Each input's minimum delay of 0 counts from the clock arrival at a reference register
# near the mean, so a port register whose clock comes later needs that much more delay
# on its input. The report gives, for each input bus, how late its registers are
# clocked against the reference and how many hold buffers stand on its paths.
proc read_path {port scratch} {
    report_checks -from $port -path_delay min -format full_clock_expanded -digits 2 > $scratch
    set stream [open $scratch]
    set text [read $stream]
    close $stream
    if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
        return {}
    }

    set reference ""
    set capture ""
    set slack ""
    set buffers 0
    set part launch
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+\S\s+input external delay} $line -> time]} {
            set reference $time
            set part data
        } elseif {$part eq "data" && [regexp {^\s*[-\d.]+\s+[-\d.]+\s+\S\s+hold\d+/Y } $line]} {
            incr buffers
        } elseif {$part eq "data" && [string match "*data arrival time*" $line]} {
            set part capture
        } elseif {$part eq "capture" && [regexp {^\s*[-\d.]+\s+([-\d.]+)\s+\S\s+\S+/(CLK|clk)\s} $line -> time]} {
            set capture $time
        } elseif {[regexp {^\s*([-\d.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    if {$reference eq "" || $capture eq "" || $slack eq ""} {
        error "cannot read the hold path from [get_full_name $port]: reference '$reference', capture '$capture', slack '$slack'"
    }
    return [list [expr {$capture - $reference}] $buffers $slack]
}

set buses [dict create]
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    regsub {\[\d+\]$} $name {} bus
    dict lappend buses $bus $port
}

set table [open $output w]
puts $table [format "%-14s %-6s %5s %7s %8s %8s %8s %8s %7s %9s" bus corner ports no_path late_min late_med late_max buffers per_port worst_hold]
dict for {bus ports} $buses {
    set late {}
    set slacks {}
    set buffers 0
    set missing 0
    foreach port $ports {
        set found [read_path $port $scratch]
        if {![llength $found]} {
            incr missing
            continue
        }
        lassign $found offset count slack
        lappend late $offset
        lappend slacks $slack
        incr buffers $count
    }
    set timed [llength $late]
    if {$timed} {
        set late [lsort -real $late]
        set shown [list [lindex $late 0] [lindex $late [expr {$timed / 2}]] [lindex $late end]]
        set shown [lmap value $shown { format %.1f $value }]
        lappend shown $buffers [format %.2f [expr {double($buffers) / $timed}]] [format %.1f [tcl::mathfunc::min {*}$slacks]]
    } else {
        set shown {- - - 0 - -}
    }
    puts $table [format "%-14s %-6s %5d %7d %8s %8s %8s %8d %8s %9s" $bus $corner [llength $ports] $missing {*}$shown]
}
close $table
file delete $scratch
puts "PASS port-hold $corner: [dict size $buses] input buses read"

# Clock latency of one transition at a pin, latest (max) or earliest (min),
# from the edge of the clock that causes it. Only clock arrivals count, so
# data on a gate's enable or a mux's other leg is left out. With clock set,
# only that clock counts.
proc latency {name transition side {clock ""}} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found ""
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark]} continue
        if {$clock ne "" && $source ne $clock} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $source] time $edge]}]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
    return $found
}

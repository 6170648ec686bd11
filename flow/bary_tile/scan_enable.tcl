# Scan enable tree

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set group_size 32

proc is_repeater {inst} {
    regexp {^(BUF|INV)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc pin_centre {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut pins into groups of at most size by halving the longer side
proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set placed [lmap pin $pins {concat [pin_centre $pin] [list $pin]}]
    set xs [lsort -integer [lmap item $placed {lindex $item 0}]]
    set ys [lsort -integer [lmap item $placed {lindex $item 1}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set placed [lsort -integer -index $index $placed]
    set half [expr {[llength $placed] / 2}]
    set low [lmap item [lrange $placed 0 [expr {$half - 1}]] {lindex $item 2}]
    set high [lmap item [lrange $placed $half end] {lindex $item 2}]
    concat [split_pins $low $size] [split_pins $high $size]
}

# Buffer one net's loads level by level
proc build_levels {net size microns} {
    set loads [get_pins -of_objects [sta::db_to_sta_net $net] -filter "direction == input"]
    while {[llength $loads] > $size} {
        set inputs {}
        foreach group [split_pins $loads $size] {
            set x 0
            set y 0
            foreach pin $group {
                lassign [pin_centre $pin] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set count [llength $group]
            set location [list [expr {double($x) / $count / $microns}] [expr {double($y) / $count / $microns}]]
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $group -location $location \
                -buffer_name scan_enable_buffer -net_name scan_enable]
            lappend inputs {*}[get_pins -of_objects $buffer -filter "direction == input"]
        }
        set loads $inputs
    }
}

# Walk the tree from the port and split every net that drives too many pins
# scan_en reaches every scan flop and clock gate, and timing-driven placement has mostly buffered it already. A net
# with more than 32 readers is cut by place into groups of at most 32, each behind a buffer at its centre, level by
# level. Repair may resize these buffers later.
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set sinks 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set readers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend readers [$iterm getInst]
        }
    }
    if {[llength $readers] > $group_size} {
        build_levels $net $group_size $microns
        lappend nets $net
        continue
    }
    set widest [expr {max($widest, [llength $readers])}]
    foreach reader $readers {
        if {[is_repeater $reader]} {
            incr buffers
            lappend nets [[$reader findITerm Y] getNet]
        } else {
            incr sinks
        }
    }
}
puts "Scan enable: $sinks pins behind $buffers buffers, at most $widest on one net"

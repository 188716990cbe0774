# Well taps

source flow/common.tcl
open_stage 1_4_pins

# Rows are cut around each macro's halo, and pieces narrower than a pin channel are dropped, since no cell may stand there.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_channel

# Every site of every row must lie within the limit of a tap in its own row or in the row beside it that shares a well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($tap_limit * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
# Largest distance from a site of the row to the nearest of the given taps.
proc tap_gap {row_box xs} {
    set xs [lsort -integer $xs]
    if {![llength $xs]} {
        return [expr {[$row_box xMax] - [$row_box xMin]}]
    }
    set gaps [list [expr {[lindex $xs 0] - [$row_box xMin]}] [expr {[$row_box xMax] - [lindex $xs end]}]]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        lappend gaps [expr {($right - $left) / 2}]
    }
    return [tcl::mathfunc::max {*}$gaps]
}
set far 0
set rows 0
foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set own [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
    foreach neighbor [list [expr {$y - $height}] [expr {$y + $height}]] {
        set shared [expr {[dict exists $taps $neighbor] ? [dict get $taps $neighbor] : {}}]
        if {[tap_gap $box [concat $own $shared]] > $limit} {
            incr far
            puts "row [$row getName] has sites farther than $tap_limit um from a tap on one well"
            break
        }
    }
}
if {$far} {
    fail "$far of $rows rows have sites beyond the tap distance"
}
puts "every site of $rows rows lies within $tap_limit um of a tap along both wells"

save_stage 1_5_taps

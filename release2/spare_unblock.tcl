# Spare padding taken off before the fill

source flow/common.tcl
source flow/rules.tcl
open_stage 5_eco

# The spare stage kept a site free on each side of every pin-dense spare by a hard blockage, since the placer pads
# only the cells that it moves. No cell moves after the ECO, and fill does not enter a blockage: a spare whose
# neighbor row is cut away beside a macro would keep an n-well with no tap. The blockages go, and the final step
# fills the sites. The rule check on the final layout judges the padding.
set block [ord::get_db_block]
set dense {}
foreach name [pin_dense_masters] {
    dict set dense $name 1
}
set edges {}
set padded 0
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]] || ![dict exists $dense [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set edges [list [$box xMin] [$box yMin]] left
    dict set edges [list [$box xMax] [$box yMin]] right
    incr padded
}
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[dict exists $edges [list [$box xMax] [$box yMin]]] || [dict exists $edges [list [$box xMin] [$box yMin]]]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "spare padding: $removed blockages beside $padded pin-dense spares removed"
if {$removed > 2 * $padded} {
    fail "found $removed padding blockages for $padded pin-dense spares, more than two each"
}
save_stage 5_1_unblock

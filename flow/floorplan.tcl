source [file join [file dirname [info script]] setup.tcl]

proc place_at {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

set plan [floorplan_plan]
set halo [dict get $plan halo]
set data_w [dict get $plan data_w]
set channel [dict get $plan channel]

# data banks: the west column holds the low half-lines, the east column the high half-lines
# bank b sits in row b / 2 on the channel's west (MY) or east (R0) side, so every macro's pins face its channel
foreach {half column} {lo|low west hi|high east} {
  set banks [macros_by_index fakeram7_256x256 $half]
  if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    error "$half data macros are banks [lsort [dict keys $banks]], expected 0 to 3"
  }
  lassign [dict get $plan $column] column_lx column_ux
  dict for {bank inst} $banks {
    set y [lindex [dict get $plan row_y] [expr {$bank / 2}]]
    if {$bank % 2 == 0} {
      place_at $inst $column_lx $y MY $halo
    } else {
      place_at $inst [expr {$column_ux - $data_w}] $y R0 $halo
    }
  }
}

# tag macros in pairs over each data channel, pins facing the compare logic between them
lassign [master_size fakeram7_128x64] tag_w tag_h
set tag_y [dict get $plan north_y]
set pocket 12.0
set tags [macros_by_index fakeram7_128x64 tag]
foreach {pair column} {0 west 1 east} {
  set center [expr {[lindex [dict get $plan $column] 0] + $data_w + $channel / 2}]
  place_at [dict get $tags [expr {2 * $pair}]] [expr {$center - $pocket / 2 - $tag_w}] $tag_y MY $halo
  place_at [dict get $tags [expr {2 * $pair + 1}]] [expr {$center + $pocket / 2}] $tag_y R0 $halo
}

# counter and recency register files back to back in the middle of the north band
lassign [core_box] core_lx core_ly core_ux core_uy
set middle [expr {($core_lx + $core_ux) / 2}]
set counters [macro_of fakeregfile_64x64]
set recency [macro_of fakeregfile_128x64]
lassign [master_size fakeregfile_64x64] counters_w counters_h
place_at $counters [expr {$middle - $counters_w}] $tag_y R0 $halo
place_at $recency $middle $tag_y MY $halo

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# fill skid and victim buffer in the lower part of the south band, beside their ports; placed freely, the fill
# entries sat in the data channels up to 210 um from fill_valid, whose budget then could not reach their gate
# enables. the band's top rows stay free for the repeaters at the channel mouths, which the legalizer cannot
# place inside the region (run place_5: DPL-0036 on 242 cells with the whole band as the region)
set block [ord::get_db_block]
set south_band [odb::dbRegion_create $block south_band]
$south_band setRegionType INCLUSIVE
odb::dbBox_create $south_band [dbu $core_lx] [dbu $core_ly] [dbu $core_ux] [dbu [expr {$core_ly + 18.0}]]
set south_group [odb::dbGroup_create $south_band south_band]
set south_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_core.u_intake.g_fill_entry* $name] || [string match u_core.u_intake.fill_* $name] \
      || [string match u_core.u_victim_buffer.* $name]} {
    $south_group addInst $inst
    incr south_count
  }
}
puts "floorplan: $south_count cells of the fill skid and the victim buffer in the south band"

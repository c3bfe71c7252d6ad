# usage: IMG_ODB=DB IMG_TXT=OUT IMG_CELLS=1 openroad -exit -no_init scripts/picture_dump.tcl
# then IMG_TXT=OUT IMG_PNG=PNG klayout -zz -r scripts/picture_draw.py
read_db $::env(IMG_ODB)
set block [ord::get_db_block]
set out [open $::env(IMG_TXT) w]
proc box {out kind b} { puts $out "$kind [$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
box $out die [$block getDieArea]
box $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} {
    box $out "macro_[$m getName]" [$inst getBBox]
    if {[$inst getHalo] ne "NULL"} {
      set h [$inst getHalo]; set b [$inst getBBox]
      puts $out "halo [expr {[$b xMin]-[$h xMin]}] [expr {[$b yMin]-[$h yMin]}] [expr {[$b xMax]+[$h xMax]}] [expr {[$b yMax]+[$h yMax]}]"
    }
  } elseif {[$inst isPlaced] && $::env(IMG_CELLS) && ![regexp {^(FILLER|DECAP)} [$m getName]]} {
    box $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] { foreach b [$bpin getBoxes] { box $out pin $b } }
}
foreach blk [$block getBlockages] { box $out blockage [$blk getBBox] }
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} continue
  foreach sw [$net getSWires] { foreach b [$sw getWires] {
    if {[$b getTechLayer] ne "NULL" && [[$b getTechLayer] getName] in {M8 M9}} { box $out "[[$b getTechLayer] getName]_[$net getName]" $b }
  } }
}
close $out

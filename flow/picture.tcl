# ------------------------------------------------------------------------------
# picture.tcl    Layout picture of a stage DEF
# ------------------------------------------------------------------------------

set lef $::env(PLATFORM_DIR)/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach library {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $lef/fakeram_256x128.lef
read_lef $lef/fakeram7_256x256.lef
read_def $::env(DEF)

# The headless picture ignores display controls, so the straps are dropped
# from this session's copy to show the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(IMAGE)

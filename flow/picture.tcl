set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach library {R L SL} {
  read_lef $kit/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeram_256x64.lef
read_def $::env(DEF_FILE)

# PLACEMENT VIEW
# Cells, macros, pins and the keep-out. The supply straps would hide the
# cells, so this session drops them before drawing; the DEF stays as it is.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach shape [$port getBPins] {
        odb::dbBPin_destroy $shape
      }
    }
  }
}
save_image -resolution 0.2 $::env(IMAGE_FILE)

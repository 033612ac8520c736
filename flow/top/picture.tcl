# Layout picture

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Leave the supply mesh out
# The mesh and its pins cover the whole die and would hide the cells, so
# this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

save_image -resolution 0.15 $::env(PICTURE_PNG)

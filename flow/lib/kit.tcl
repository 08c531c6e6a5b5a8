# IHP SG13G2 views

# Take each view from the flow platform where it has one, else from the kit itself,
# as sign-off does, so that the layout and its checks read the same technology.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Name the Liberty corners of the cells and the SRAMs for each role
# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
set kit_role [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $kit_corners $kit_role] cell_corner sram_corner

# Return the path of a view: kind lef or lib, a file name within it
proc kit_view {kind name} {
  global kit_ref kit_platform
  foreach folder [list $kit_platform/$kind $kit_ref/sg13g2_stdcell/$kind $kit_ref/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no $kind view $name"
}

# Read one corner's timing views, the slow one unless CORNER names another
proc read_kit_liberty {srams {blocks {}}} {
  global cell_corner sram_corner
  read_liberty [kit_view lib sg13g2_stdcell_$cell_corner.lib]
  foreach sram $srams {
    read_liberty [kit_view lib ${sram}_$sram_corner.lib]
  }
  foreach block $blocks {
    read_liberty $block
  }
}

# Read the technology and the abstracts
proc read_kit_lef {srams {blocks {}}} {
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef [kit_view lef sg13g2_stdcell.lef]
  foreach sram $srams {
    read_lef [kit_view lef $sram.lef]
  }
  foreach block $blocks {
    read_lef $block
  }
}

# IHP SG13G2 views

# Take the cells' views from the flow platform where it has one, else from the kit,
# and every SRAM view from the kit's SRAM library, as sign-off reads them.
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
  set folders [list $kit_platform/$kind $kit_ref/sg13g2_stdcell/$kind $kit_ref/sg13g2_sram/$kind]
  if {[string match RM_IHPSG13_* $name]} {
    set folders [list $kit_ref/sg13g2_sram/$kind]
  }
  foreach folder $folders {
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

# Wire capacitance of each corner against the nominal extraction
# Sign-off extracts once with the kit's rules and scales the capacitance unit of the
# file, by 1.12 for max RC at slow and 0.88 for min RC at fast.
set corner_capacitance {slow 1.12 typ 1 fast 0.88}

# Copy a nominal extraction with the capacitance unit of a corner
proc write_corner_spef {nominal copy role} {
  global corner_capacitance
  set scale [dict get $corner_capacitance $role]
  set source [open $nominal]
  set text [read $source]
  close $source
  if {[regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "expected one capacitance unit of 1 PF in $nominal"
  }
  set output [open $copy.[pid] w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.[pid] $copy
  puts "parasitics: $copy is $nominal at $role RC, capacitance times $scale"
}

# Read a nominal extraction at the corner in use
proc read_corner_spef {nominal copy} {
  global kit_role
  write_corner_spef $nominal $copy $kit_role
  read_spef $copy
}

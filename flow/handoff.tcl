# Hand-off views

source flow/settings.tcl
set step $::env(HANDOFF_STEP)
set kit_name $::env(IBE_KIT)
set handoff $::env(HANDOFF)/$design
file mkdir $handoff

# Scale the nominal capacitance by the spread that sign-off applies to IHP's extraction rules,
# so that each corner's file carries the parasitics that sign-off times at that corner
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88

# Read the routed layout from its DEF with the LEFs. The flow's database is not read, because its
# via resistances are those of the wire estimates, a tenth of the LEF's.
proc read_layout {} {
  global results
  read_physical
  read_def $results/final.def
  puts "handoff: read $results/final.def"
}

# Write the routed level's netlist without the fill, whose cells have no signal pins
if {$step eq "netlist"} {
  read_layout
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/${design}_ihp.v
  puts "handoff: $handoff/${design}_ihp.v without [llength $physical] physical cell types"
  exit
}

# Extract the routed level once at nominal, as the typical corner's parasitics
if {$step eq "parasitics"} {
  read_layout
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rc_rules
  write_spef $handoff/${design}_typ.spef
  puts "handoff: $handoff/${design}_typ.spef"

  # Derive the slow and fast files by their capacitance unit
  set file [open $handoff/${design}_typ.spef]
  set nominal [read $file]
  close $file
  foreach corner {slow fast} {
    if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $capacitance_scale($corner) PF\n" scaled]} {
      error "handoff: no capacitance unit of 1 PF in $handoff/${design}_typ.spef"
    }
    set file [open $handoff/${design}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    puts "handoff: $handoff/${design}_$corner.spef"
  }
  exit
}

# Link the level that the constraints are written for. The IHP constraints of each corner are
# written in a session of their own, because the port budgets count from the register nearest the
# mean clock arrival at that corner, as sign-off reads them.
set mode $::env(IBE_MODE)
if {$kit_name eq "ihp"} {
  set corner $::env(CORNER)
  set name ${design}_ihp_${mode}_$corner
  read_layout
  read_liberty $::env(CELL_LIBRARY_DIR)/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $srams($design) {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
  if {$design eq "ibe_top"} {
    read_liberty [partition_lib $corner]
  }
  read_spef $handoff/${design}_$corner.spef
  set ::clock_tree_built 1
} else {
  # Read the sky130 reference at the corner of its synthesis, with the SRAMs' typical views
  set name ${design}_sky130_$mode
  set sky130 $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $sky130/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $sky130/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $design
}

# Write the mode's constraints as they apply to this layout. Reading the SDC sets ::kit to the
# kit's name, so the kit's folder is not used after it.
read_sdc $::env(SDC)
write_sdc -digits 6 $handoff/$name.sdc.written

# Name cells without their library, so that the constraints serve with any copy of the views
set file [open $handoff/$name.sdc.written]
set lines [split [read $file] \n]
close $file
set kept {}
foreach line $lines {
  regsub { -library \S+} $line {} line
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[regexp {^\s*source\s} $line]} {
    error "handoff: $name.sdc would source a file: $line"
  }
  lappend kept $line
}
set file [open $handoff/$name.sdc w]
puts -nonewline $file [join $kept \n]
close $file
file delete $handoff/$name.sdc.written
puts "handoff: $handoff/$name.sdc, [llength $kept] lines"

# SPEED GRADE
# Synthesis is built for the 1.2 GHz grade, and both layouts take its netlist. The constraints take
# the grade's clk period from CLK_PERIOD_PS, which synthesis sets to this one and every layout stage
# to the period in its layout's settings.
set flow_clk_period_ps 833
proc use_flow_grade {} {
  set ::env(CLK_PERIOD_PS) $::flow_clk_period_ps
}

# KIT
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# HOOKS
# The layout tool's own options stand in the hook files that LAYOUT_HOOKS names; without it a hook
# is left out.
proc source_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    uplevel #0 [list source [file join $::env(LAYOUT_HOOKS) $name.tcl]]
  }
}

proc only_file {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "expected one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# CELLS
# LVT is the base flavour at the 1.2 GHz grade, and SLVT is taken where timing asks for it. RVT
# stays readable for the spare cells, which keep their masters, and is barred below. LVT comes first,
# so that flops and clock buffers are LVT.
set vt_flavours {LVT RVT SLVT}
set cell_groups {AO INVBUF OA SIMPLE SEQ}
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach vt $vt_flavours {
  foreach group $cell_groups {
    lappend slow_libs [only_file $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    lappend typical_libs [only_file $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

# MACROS
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs [file join $lib_dir $master.lib]
  lappend macro_lefs [file join $lef_dir $master.lef]
}

# CELL USE
# The flow's scan swap needs a scan twin with the same output for every flop, which DFFHQx4 and
# DFFLQx4 lack. Scan flops are placed by the swap, not by synthesis. Fractional-drive cells stay
# out to ease pin access, as the kit advises.
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

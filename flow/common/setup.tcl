# ============================================================================
# setup.tcl    Kit views, wire parasitics and cell limits
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_list      [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT RVT SLVT"}]
set macro_list   [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]

# The kit's SIMPLE libraries hold a timing group on an output pin, which
# OpenSTA reports on every read.
suppress_message STA 1212

# ============================================================================
# Physical views
# ============================================================================

proc read_technology {} {
  global platform_dir vt_list macro_list

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [string map {VT ""} $vt]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_list {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# ============================================================================
# Timing views of one corner
# ============================================================================

# Corner is SS, TT or FF. Where the kit ships two dates of one library, the
# older one is read, as in the stock flow. The SRAM macros ship one typical
# view, which is read at every corner and derated in the SDC.
proc corner_libraries {corner} {
  global platform_dir vt_list macro_list

  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
  }
  foreach macro $macro_list {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_corner {corner} {
  foreach file [corner_libraries $corner] { read_liberty $file }
}

# Slow and fast corners in one session, for repair after the clock tree.
# Extra views (a hardened block's) are given per corner as {corner file}.
proc read_corners {corners {extra {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
  }
  foreach {corner file} $extra { read_liberty -corner $corner $file }
}

# ============================================================================
# Parasitics and cell limits
# ============================================================================

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc set_cell_limits {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
}

# ============================================================================
# Cell classes
# ============================================================================

proc is_physical_only {inst} {
  set master [$inst getMaster]
  expr {[$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}}
}

# ============================================================================
# Ports by pattern
# ============================================================================

# Ports matching each pattern, in bus order. A pattern that matches nothing
# stops the stage.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Standard-cell and SRAM views of one corner (slow, typical or fast), for OpenROAD or OpenSTA

set libraries [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]

# Read the files of the platform's own dates. The folder also holds a newer SIMPLE RVT FF file,
# which the flow does not read.
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $libraries/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "no single $family $vt view at $corner in $libraries"
    }
    read_liberty [lindex $found 0]
  }
}

# Every corner reads the SRAMs' typical-only view, which the SDC derates twice as much as the cells.
foreach name {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $libraries/$name.lib
}

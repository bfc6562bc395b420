if {![info exists ::platform]} {
  set ::platform /opt/orfs/flow/platforms/asap7
}

# libraries of one corner, into the named timing corner when several are defined
proc jtb_read_libraries {corner {sta_corner ""}} {
  global platform
  set corner_tag [dict get {slow SS fast FF typical TT} $corner]
  set option [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach flavor {L R SL} {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz] {
        if {[string match *250407* $file]} {
          continue
        }
        read_liberty {*}$option $file
      }
    }
    read_liberty {*}$option [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_2*.lib]
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty {*}$option $platform/lib/NLDM/fakeram_256x64.lib
  if {[info exists ::env(JTB_LANE_VIEWS)] && [file exists $::env(JTB_LANE_VIEWS)/jtb_lane_$corner.lib]} {
    read_liberty {*}$option $::env(JTB_LANE_VIEWS)/jtb_lane_$corner.lib
  }
}

proc jtb_read_design {odb} {
  read_db $odb
}

# Extracted wires are read back from a SPEF file, as sign-off reads them. Timed straight
# from extract_parasitics in the same session, the lane's worst setup read 197 ps where
# the written SPEF gives -173 ps.
proc jtb_extract_parasitics {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {[info exists ::jtb_corners]} {
    foreach sta_corner $::jtb_corners {
      read_spef -corner $sta_corner $spef
    }
  } else {
    read_spef $spef
  }
}

# A pin left without an access point (DRT-1231) stops the router, on nets that were not
# touched. The nets of its instance lose their wires too and the router runs again. The
# pin is named only in the router's output, not in the error.
proc jtb_route_retrying {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 [expr {$split - 1}]]]]
    }
    puts "eco: attempt $attempt, no access point at $pin_name, the nets of [$inst getName] routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

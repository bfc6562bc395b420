set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
set corner slow
if {[info exists ::env(JTB_CORNER)]} {
  set corner $::env(JTB_CORNER)
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# libraries
foreach flavor {L R SL} {
  set vt [dict get {L LVT R RVT SL SLVT} $flavor]
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz] {
      if {[string match *250407* $file]} {
        continue
      }
      read_liberty $file
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_2*.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# the placed lane, as the top sees it
set lane_lib ""
if {[info exists ::env(JTB_LANE_VIEWS)] && [file exists $::env(JTB_LANE_VIEWS)/jtb_lane_$corner.lib]} {
  set lane_lib $::env(JTB_LANE_VIEWS)/jtb_lane_$corner.lib
}

proc jtb_read_design {odb} {
  global platform lane_lib
  if {$lane_lib ne ""} {
    read_liberty $lane_lib
  }
  read_db $odb
}

# Hold repair leaves a few endpoints short of its margin (RSZ-0064), the lockup latches at
# the scan inputs among them; each such pin takes delay cells of its own, one a pass, while
# its setup slack can afford them. The margin is the repair's, in ps.
proc jtb_hold_delay_cells {prefix {margin 10}} {
  set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    set pins {}
    foreach pin $ends {
      set latch [string match DLL* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]
      set paths [find_timing_paths -path_delay max -to [get_pins $pin]]
      set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
      if {!$latch && $setup ne "" && $setup < 100} {
        puts "$prefix: hold at $pin left, setup slack [format %.1f $setup]"
        continue
      }
      lappend pins $pin
    }
    if {![llength $pins]} {
      return
    }
    set index 0
    foreach pin $pins {
      insert_buffer -buffer_cell [get_name $cell] -load_pins [get_pins $pin] \
        -buffer_name ${prefix}_hold_${pass}_$index -net_name ${prefix}_hold_net_${pass}_$index
      incr index
    }
    puts "$prefix: pass $pass, delay cells before [llength $pins] pins"
  }
}

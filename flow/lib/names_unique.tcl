# a written Verilog netlist cannot hold a net and an instance of one name
set clashes {}
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets are named like instances, such as [lrange $clashes 0 4]"
}

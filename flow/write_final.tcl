# The final stages write the routed design first and again after every change, since extraction
# drops the router's patches. The netlist leaves out fill, decap and tap cells.
proc write_final {} {
  # a netlist reader refuses an instance named like a net
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_cell
      incr renamed
    }
  }
  puts "instances renamed apart from nets: $renamed"
  write_db $::results/final.odb
  write_def $::results/final.def
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::results/final.v
}

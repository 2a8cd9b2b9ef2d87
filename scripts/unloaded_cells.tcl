foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source flow/unloaded_cells.tcl

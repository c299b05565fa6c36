// Slice settings of the block bench's replay and mask switch cases
package rel_fix_pkg;
  import rel_sys_pkg::*;

  // one dirty line of scope 0 in the slice's next regular beat, and the
  // share of dirty lines that the slice writes back before their mask
  bit plant_line[TILES] = '{default: 0};
  int writeback_percent = 0;
endpackage

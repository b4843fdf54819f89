package sram_fault;

  // One stuck cell, placed by the testbench. The memory model whose instance
  // path ends in target takes it, and each model that takes a new setting
  // counts itself in taken, so that the testbench sees the fault land.
  string target = "";
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit value = 0;
  int serial = 0;
  int taken = 0;

endpackage

# The clock buffer that feeds u_rxquad3 becomes a delay cell, so the partition's
# registers are clocked late against the top's.
set block [ord::get_db_block]
set partition [$block findInst u_rxquad3]
set clock [[$partition findITerm clk_sample] getNet]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set swapped 0
foreach pin [$clock getITerms] {
  if {[$pin isOutputSignal]} {
    [$pin getInst] swapMaster $delay_cell
    incr swapped
  }
}
if {$swapped != 1} {
  error "found $swapped drivers of the clock of u_rxquad3"
}

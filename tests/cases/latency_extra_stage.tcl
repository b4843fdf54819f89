# Receiver 5 gets one more register behind its six input flops, so its
# samples reach aligned_data a cycle later than those of the other receivers.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set stages 0
foreach flop [$block getInsts] {
  if {![regexp {^rx_sample\\?\[(\d+)\\?\]} [$flop getName] -> bit] || $bit < 30 || $bit > 35} {
    continue
  }
  if {[$flop findITerm Q] eq "NULL"} {
    continue
  }
  set sample [[$flop findITerm Q] getNet]
  set delayed [odb::dbNet_create $block case_rx_delayed_$bit]
  foreach load [$sample getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $delayed
    }
  }
  set stage [odb::dbInst_create $block $master case_rx_stage_$bit]
  [$stage findITerm D] connect $sample
  [$stage findITerm Q] connect $delayed
  [$stage findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$stage findITerm RESET_B] connect [[$flop findITerm RESET_B] getNet]
  incr stages
}
if {$stages != 6} {
  error "found $stages input flops of receiver 5"
}

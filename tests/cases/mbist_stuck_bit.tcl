# Read data bit 5 of the power SRAM is stuck low, which the march must report
# as a failure of that SRAM (bit 16).
set block [ord::get_db_block]
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [string match *u_power* [$inst getName]]} {
    set memory $inst
  }
}
if {$memory eq ""} {
  error "no power SRAM"
}

set pin [$memory findITerm {A_DOUT[5]}]
set net [$pin getNet]
$pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_stuck_tie]
[$tie findITerm L_LO] connect $net

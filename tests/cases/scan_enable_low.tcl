# The first flop of chain 5 has its scan enable tied low, so it loads its
# functional input instead of the chain during shift.
set block [ord::get_db_block]
set first ""
set net [[$block findBTerm {scan_in[5]}] getNet]
while {$first eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  set net $next
}
if {$first eq ""} {
  error "no flop takes scan_in\[5\]"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $low
set enable [$first findITerm SCE]
$enable disconnect
$enable connect $low

# Chains 2 and 3 swap their first flops, so each runs from its own input into
# the other's output.
set block [ord::get_db_block]

proc first_flop {port} {
  set net [[$::block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  error "no flop takes $port"
}

set second [[first_flop {scan_in[2]}] findITerm SCD]
set third [[first_flop {scan_in[3]}] findITerm SCD]
set second_net [$second getNet]
set third_net [$third getNet]
$second disconnect
$third disconnect
$second connect $third_net
$third connect $second_net

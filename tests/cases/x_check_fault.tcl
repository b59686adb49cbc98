# The register that divides core_clk for up_clk loses its reset: its RESET_B
# pin is left unconnected, so in a four-state simulation it starts unknown and
# the divider never leaves X.
read_db $::env(ODB)
set block [ord::get_db_block]

# driver of the up_clk pad, through any buffers
set net [[[$block findInst u_pad_up_clk] findITerm c2p] getNet]
set divider NULL
while {$net ne "NULL" && $divider eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[$inst findITerm RESET_B] ne "NULL"} {
    set divider $inst
  } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {$divider eq "NULL"} {
  utl::error FLW 41 "no register with a reset drives u_pad_up_clk in $::env(ODB)"
}

utl::info FLW 42 "RESET_B of [$divider getName] left unconnected"
[$divider findITerm RESET_B] disconnect

write_verilog $::env(NETLIST)

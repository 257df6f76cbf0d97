# the head of the clock branch above a net, through buffers and inverters:
# "port NAME", "clock gate NAME", "test clock mux" or empty where the trace
# meets any other cell; with it the names of the nets passed on the way
proc clock_branch {net} {
  set nets {}
  while {$net ne "NULL" && [$net getName] ni $nets} {
    lappend nets [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $nets]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match u_clk_reset.u_tck_mux.* $name]} {
      return [list "test clock mux" $nets]
    }
    if {[string match ICGx* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      return [list "clock gate $name" $nets]
    }
    if {![regexp {^(BUF|HB[0-9]|INV|CKINVDC)x} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  list "" $nets
}

# every register and latch as its clock pin, the head of its branch and the
# nets between them
proc clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$master isBlock] || [string match ICGx* [$master getName]]} continue
    lappend branches [list "[$inst getName]/CLK" {*}[clock_branch [$clock getNet]]]
  }
  return $branches
}

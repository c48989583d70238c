# Scan helpers shared by the core sizing, the flop swap and the chain stitching

# root mux of each functional domain
set ::scan_domain_roots {u_mux_fast clk_800 u_mux_mid clk_400 u_mux_slow clk_200}

# The clock domain of a register, found by walking its clock net back through
# buffers, inverters and clock gates. A register clocked straight from a port
# gets that port's name; such registers (the divider) cannot shift on scan_clk.
# The answer is kept for each clock net by name, because before the clock tree
# one net reaches thousands of flops and the driver search would repeat for
# each of them. Every hook sources this file again, which empties the table.
array unset ::scan_net_domain
proc scan_clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![info exists ::scan_net_domain($name)]} {
    set ::scan_net_domain($name) [scan_net_domain $net]
  }
  return $::scan_net_domain($name)
}

proc scan_net_domain {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    foreach {root domain} $::scan_domain_roots {
      if {[string match "*$root?u_mux" [$source getName]]} {
        return $domain
      }
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan twin of a plain flop master, or "" when it has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return "SDFH${drive}_ASAP7_75t_$vt"
  }
  return ""
}

# the flops that the swap turns into scan flops
proc scan_swap_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
    if {[string match "port:*" [scan_clock_domain $inst]]} continue
    lappend found $inst
  }
  return $found
}

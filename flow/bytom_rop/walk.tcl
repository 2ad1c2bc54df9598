# Edge-triggered registers by instance name.
proc register_table {} {
  set table {}
  foreach register [all_registers -edge_triggered -cells] {
    dict set table [[sta::sta_to_db_inst $register] getName] 1
  }
  return $table
}

proc signal_iterms {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

# Buffers and inverters, which the walks below pass through.
proc is_pass_through {inst} {
  expr {![[$inst getMaster] isBlock] && [llength [signal_iterms $inst INPUT]] == 1
    && [llength [signal_iterms $inst OUTPUT]] == 1}
}

# Registers reached from a net through buffers and inverters.
proc registers_after {net registers} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        lappend found $inst
      } elseif {[is_pass_through $inst]} {
        lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      }
    }
  }
  return $found
}

# Registers behind one logic cell that a net reaches through buffers and inverters, such as the
# data select in front of a register.
proc registers_behind_cell {net registers} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} continue
      set outputs [signal_iterms $inst OUTPUT]
      if {[llength $outputs] != 1} continue
      if {[is_pass_through $inst]} {
        lappend queue [[lindex $outputs 0] getNet]
      } else {
        lappend found {*}[registers_after [[lindex $outputs 0] getNet] $registers]
      }
    }
  }
  return [lsort -unique $found]
}

# The register that drives a net through buffers and inverters, or nothing.
proc register_before {net registers} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $registers [$driver getName]]} {
      return $driver
    }
    if {![is_pass_through $driver]} {
      return ""
    }
    set net [[lindex [signal_iterms $driver INPUT] 0] getNet]
  }
  return ""
}

# The one register whose D input a net reaches through buffers and inverters, or nothing when the
# net also reaches logic, another register or another register pin.
proc sole_register_after {net registers} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_pass_through $inst]} {
        lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      } else {
        return ""
      }
    }
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# Registers whose data inputs a net reaches within the cycle, through any logic, or nothing when
# there are more than limit of them.
proc cone_registers_after {net registers limit} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        dict set found [$inst getName] $inst
        if {[dict size $found] > $limit} {
          return ""
        }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [signal_iterms $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  dict values $found
}

# Registers that drive a net within the cycle, through any logic, or nothing when there are more
# than limit of them.
proc cone_registers_before {net registers limit} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        dict set found [$inst getName] $inst
        if {[dict size $found] > $limit} {
          return ""
        }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [signal_iterms $inst INPUT] {
          if {[$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  dict values $found
}

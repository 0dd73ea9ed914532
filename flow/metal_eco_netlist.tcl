# -----------------------------------------------------------------------------
# metal_eco_netlist.tcl  Change list applied to the final database
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(METAL_ECO_BASE_DB)
set block [ord::get_db_block]
set results $::env(METAL_ECO_RESULTS)

# =============================================================================
# Change list
# =============================================================================

set spares {}
set changes {}
set list_file [open $::env(METAL_ECO_CHANGES)]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    spare {
      if {[llength $line] < 4} {
        error "change list: a spare row without its kind and function: $line"
      }
      dict set spares [lindex $line 1] [lrange $line 2 end]
    }
    pin {
      if {[llength $line] < 6} {
        error "change list: a pin row without its reason: $line"
      }
      lappend changes [lrange $line 1 end]
    }
    default {
      error "change list: unknown row: $line"
    }
  }
}
close $list_file
if {![llength $changes]} {
  error "change list: no pin row in $::env(METAL_ECO_CHANGES)"
}

# =============================================================================
# Connections
# =============================================================================

# The database escapes the hierarchy separator in flat names.
proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}
}

set touched {}
set log [open $results/changes.log w]
foreach change $changes {
  lassign $change instance pin from to
  set reason [join [lrange $change 4 end]]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "change list: no instance $instance"
  }
  if {[string match spare_* $instance] && ![dict exists $spares $instance]} {
    error "change list: $instance is used but not listed as taken"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change list: $instance has no pin $pin"
  }
  set current [net_name [$iterm getNet]]
  if {$current ne $from} {
    error "change list: $instance/$pin is on $current, not on $from"
  }
  set net [$block findNet $to]
  if {$net eq "NULL"} {
    if {![string match eco_* $to]} {
      error "change list: no net $to"
    }
    set net [odb::dbNet_create $block $to]
  }

  # Spares and their ties are dont_touch, which also bars a new connection.
  set held [list $inst $net]
  if {$current ne "-"} {
    lappend held [$iterm getNet]
  }
  set released {}
  foreach object $held {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
  if {$current ne "-"} {
    $iterm disconnect
    dict set touched $current 1
  }
  $iterm connect $net
  foreach object $released {
    $object setDoNotTouch 1
  }
  dict set touched $to 1
  puts $log [format "%-28s %-8s %-24s %-24s %s" $instance $pin $from $to $reason]
}

# Every spare taken must have left its ties
dict for {instance function} $spares {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "change list: no spare $instance"
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {![string match spare_*_low_* [net_name [$iterm getNet]]] && [$iterm isInputSignal]} {
      set used 1
    }
  }
  if {!$used} {
    error "change list: spare $instance is listed but keeps every input tied"
  }
  puts $log [format "spare %-22s %s" $instance [join $function]]
}
close $log

# =============================================================================
# Changed nets
# =============================================================================

# A changed net loses its wires and is routed again as a whole, so its old
# wires must lie on masks that the change may alter. A net with wires
# higher up would change a mask that stays as it is.
set masks $::env(METAL_ECO_MASKS)
proc wire_layers {wire} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  dict keys $layers
}

set changed_file [open $results/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $name has $drivers drivers and $loads loads after the change"
  }
  if {[$net getWire] ne "NULL"} {
    set outside {}
    foreach layer [wire_layers [$net getWire]] {
      if {$layer ni $masks} {
        lappend outside $layer
      }
    }
    if {[llength $outside]} {
      error "net $name has wires on [join [lsort $outside]], outside the masks that the change may alter ($masks)"
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed_file $name
}
close $changed_file
puts "changed nets: [dict size $touched]"

# =============================================================================
# Scan chain table
# =============================================================================

# A spare flop whose scan input moves follows the flop that now drives it.
set scan_flop ""
set scan_after ""
foreach change $changes {
  lassign $change instance pin from to
  if {$pin eq "SCD" && [dict exists $spares $instance]} {
    if {$scan_flop ne ""} {
      error "change list: more than one spare flop joins a scan chain"
    }
    set scan_flop $instance
    foreach iterm [[$block findNet $to] getITerms] {
      if {[$iterm isOutputSignal]} {
        set scan_after [string map {\\ ""} [[$iterm getInst] getName]]
      }
    }
  }
}
set chains_in [open $::env(METAL_ECO_BASE_CHAINS)]
set chains_out [open $results/scan_chains.txt w]
puts $chains_out "# Generated by flow/metal_eco_netlist.tcl from the base chains and the change list"
set inserted 0
set shift 0
set current_chain ""
while {[gets $chains_in line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line chain position tree instance
  if {$chain ne $current_chain} {
    set current_chain $chain
    set shift 0
  }
  if {$chain eq "chain"} {
    puts $chains_out $line
    continue
  }
  puts $chains_out [format "%-6s %-9s %-5s %s" $chain [expr {$position + $shift}] $tree $instance]
  if {$instance eq $scan_after && $scan_flop ne ""} {
    set shift 1
    incr inserted
    puts $chains_out [format "%-6s %-9s %-5s %s" $chain [expr {$position + 1}] $tree $scan_flop]
  }
}
close $chains_in
close $chains_out
if {$scan_flop ne "" && $inserted != 1} {
  error "scan chain table: $scan_after, ahead of $scan_flop, found $inserted times"
}

# =============================================================================
# Spare cell list
# =============================================================================

set spares_in [open $::env(METAL_ECO_BASE_SPARES)]
set spares_out [open $results/spare_cells.txt w]
set marked 0
set header 1
while {[gets $spares_in line] >= 0} {
  if {$header && [string index $line 0] ne "#"} {
    puts $spares_out "# Spares marked used are taken by the metal change, for the function given."
    set header 0
  }
  set instance [lindex $line 0]
  if {[string index $line 0] ne "#" && [dict exists $spares $instance]} {
    append line "  used: [join [dict get $spares $instance]]"
    incr marked
  }
  puts $spares_out $line
}
close $spares_in
close $spares_out
if {$marked != [dict size $spares]} {
  error "spare list: $marked of [dict size $spares] spares taken were found"
}

write_db $results/metal_eco_netlist.odb
write_def $results/metal_eco_netlist.def

# MACRO CHANNELS
# A channel lies in front of each macro's pin edge, up to the next macro of the
# column or the core edge. A macro in MX has its pins on its upper edge, in R0
# on its lower edge. Returns the channel boxes and the channel of each bank.
proc channel_layout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

  set columns {west {} east {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column [expr {[[$inst getBBox] xMin] == [$core xMin] ? "west" : "east"}]
    dict lappend columns $column $inst
  }

  set boxes [dict create]
  set bank_channel [dict create]
  dict for {column macros} $columns {
    foreach inst $macros {
      set box [$inst getBBox]
      set faces_up [expr {[$inst getOrient] eq "MX"}]
      set low [expr {$faces_up ? [$box yMax] : [$core yMin]}]
      set high [expr {$faces_up ? [$core yMax] : [$box yMin]}]
      foreach other $macros {
        set other_box [$other getBBox]
        if {$faces_up && [$other_box yMin] >= [$box yMax]} {
          set high [expr {min($high, [$other_box yMin])}]
        } elseif {!$faces_up && [$other_box yMax] <= [$box yMin]} {
          set low [expr {max($low, [$other_box yMax])}]
        }
      }
      set row [$site getHeight]
      set low [expr {[$core yMin] + int(ceil(($low + $halo - [$core yMin]) / double($row))) * $row}]
      set high [expr {[$core yMin] + int(floor(($high - $halo - [$core yMin]) / double($row))) * $row}]
      set step [$site getWidth]
      if {$column eq "west"} {
        set x_low [$core xMin]
        set x_high [expr {[$core xMin] + int(floor(([$box xMax] - [$core xMin]) / double($step))) * $step}]
      } else {
        set x_low [expr {[$core xMin] + int(ceil(([$box xMin] - [$core xMin]) / double($step))) * $step}]
        set x_high [$core xMax]
      }
      set key channel_${column}_[expr {round($low / double($dbu))}]
      dict set boxes $key [list $x_low $low $x_high $high]
      regexp {(template|capture)_banks\\?\[(\d+)\\?\]\.} [$inst getName] -> kind bank
      dict set bank_channel ${kind}_$bank $key
    }
  }
  return [list $boxes $bank_channel]
}

# CHANNEL MEMBERS
# Cells named after a bank of the channel, then cells that feed only members,
# then cells fed only by members. Registers of other units never join, and a
# port or an undriven net counts as an outside cell. Returns the channel of each
# member, macros included.
proc channel_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { lappend loads outside }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
  }
  return $loads
}

proc channel_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK CLK GATE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set found [llength [$net getBTerms]]
    if {$found} { lappend drivers outside }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
        incr found
      }
    }
    if {!$found} { lappend drivers outside }
  }
  return $drivers
}

proc channel_free_gate {inst} {
  if {$inst eq "outside"} { return 0 }
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$inst getGroup] eq "NULL"}]
}

proc channel_members {bank_channel} {
  set block [ord::get_db_block]
  set member [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(template|capture)_banks\\?\[(\d+)\\?\]\.} [$inst getName] -> kind bank]} {
      dict set member $inst [dict get $bank_channel ${kind}_$bank]
    }
  }

  for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    dict for {inst channel} $member {
      foreach driver [channel_drivers $inst] {
        if {[dict exists $member $driver] || ![channel_free_gate $driver]} continue
        if {[channel_all_in $member [channel_loads $driver] $channel]} {
          dict set member $driver $channel
          incr added
        }
      }
      foreach load [channel_loads $inst] {
        if {[dict exists $member $load] || ![channel_free_gate $load]} continue
        if {[channel_all_in $member [channel_drivers $load] $channel]} {
          dict set member $load $channel
          incr added
        }
      }
    }
    if {!$added} break
  }
  return $member
}

proc channel_all_in {member cells channel} {
  if {![llength $cells]} { return 0 }
  foreach cell $cells {
    if {![dict exists $member $cell] || [dict get $member $cell] ne $channel} { return 0 }
  }
  return 1
}

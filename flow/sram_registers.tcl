# SRAM register placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the register that drives a net, through at most three buffers
proc driving_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      return ""
    }
    set cell [$source getInst]
    if {[[$cell getMaster] isSequential]} {
      return $cell
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Return the only register that a net drives, or nothing
proc loading_register {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isSequential]} {
    return [lindex $loads 0]
  }
  return ""
}

# Collect the SRAMs and the registers behind their read addresses
set macros {}
set readers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach pin [$inst getITerms] {
    if {![string match {addr1*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set register [driving_register [$pin getNet]]
    if {$register eq ""} continue
    if {![dict exists $readers $register] || $inst ni [dict get $readers $register]} {
      dict lappend readers $register $inst
    }
  }
}

# Move each SRAM's own read-address registers to the outer mouth of the gap
# east of it, 10 um out and 40 um in from the port 0 edge. addr1[1:3] enter
# low on the east side and addr1[4:7] near the east end of the port 0 edge.
# Registers shared by several SRAMs stay where global placement put them.
foreach inst $macros {
  set own {}
  dict for {register owners} $readers {
    if {$owners eq [list $inst]} {
      lappend own $register
    }
  }
  if {![llength $own]} {
    utl::warn FLW 920 "[$inst getName]: no register of its own drives addr1"
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMax] + round(10.0 * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] - round(40.0 * $dbu)}]
  } else {
    set y [expr {[$box yMin] + round(40.0 * $dbu)}]
  }
  set index 0
  foreach register $own {
    $register setLocation $x [expr {$y + ($index - [llength $own] / 2) * round(2.72 * $dbu)}]
    $register setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 921 "[$inst getName]: [llength $own] read-address registers moved to the gap mouth"
}
set shared 0
dict for {register owners} $readers {
  if {[llength $owners] > 1} {
    incr shared
  }
}
utl::info FLW 922 "$shared read-address registers serve several SRAMs and were left in place"

# Move a register 10 um out from the macro edge that holds the pin. Closer
# in, the registers crowd the routing cells at the edge, where the pins are
# reached.
proc place_beside {inst pin register} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
    set y [expr {[$box yMax] + round(10.0 * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round(10.0 * $dbu) - [[$register getMaster] getHeight]}]
  }
  $register setLocation $x $y
  $register setPlacementStatus PLACED
}

# Put each read register beside its dout1 pin, facing the central band.
# dout1 is driven only after the falling edge, so the register has half a
# cycle. Put each bank write register beside its din0 pin in the outer
# channel, where the write rotator delivers the rotated words.
foreach inst $macros {
  set reads 0
  set writes 0
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {[$pin getNet] eq "NULL"} continue
    if {[string match {dout1*} $name]} {
      set register [loading_register [$pin getNet]]
      if {$register ne ""} {
        place_beside $inst $pin $register
        incr reads
      }
    } elseif {[string match {din0*} $name]} {
      set register [driving_register [$pin getNet]]
      if {$register ne "" && [llength [[[$register findITerm Q] getNet] getITerms]] == 2} {
        place_beside $inst $pin $register
        incr writes
      }
    }
  }
  utl::info FLW 923 "[$inst getName]: $reads read registers beside dout1, $writes write registers beside din0"
}

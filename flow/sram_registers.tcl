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

# Strip the placement buffers from the SRAM nets. Timing-driven global
# placement buffers them while their registers still stand elsewhere, and the
# buffers stay behind when the registers move: in run r09 a din0 pin of bank 0
# was driven by a buffer 630 um away in the band. Every buffer between an SRAM
# pin and its registers is taken out before any register moves.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

proc buffer_root {net} {
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc buffer_tree {net buffers_name loads_name} {
  upvar $buffers_name buffers $loads_name loads
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      buffer_tree [[$inst findITerm X] getNet] buffers loads
    } else {
      lappend loads $pin
    }
  }
}

set roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL"} continue
    set name [[$pin getMTerm] getName]
    if {[$pin isInputSignal] && [regexp {^(din0|addr0|addr1|wmask0|csb0|csb1|web0)} $name]} {
      set root [buffer_root [$pin getNet]]
    } elseif {[string match {dout1*} $name]} {
      set root [$pin getNet]
    } else {
      continue
    }
    if {$root ni $roots} {
      lappend roots $root
    }
  }
}

set removed 0
foreach root $roots {
  set buffers {}
  set loads {}
  buffer_tree $root buffers loads
  if {[llength $loads] > 64} {
    utl::warn FLW 924 "[$root getName]: [llength $loads] loads, buffers left in place"
    continue
  }
  foreach pin $loads {
    if {[$pin getNet] ne $root} {
      $pin disconnect
      $pin connect $root
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 924 "SRAM nets: [llength $roots] nets, $removed placement buffers removed"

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

# Give each bank that stands over 100 um from its register a buffer of its
# own beside its pins, as for the shared write and read address bits, so the
# long wire ends at a buffer input and never at an SRAM pin. Placement repair
# then buffers the trunk between these cells.
set inputs {}
foreach root $roots {
  set source [$root getFirstOutput]
  if {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
    lappend inputs $root
  }
}

set added 0
set isolated 0
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach root $inputs {
  set source [$root getFirstOutput]
  lassign [$source getAvgXY] found source_x source_y
  set banks {}
  foreach pin [$root getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [[$inst getMaster] isBlock]} {
      dict lappend banks $inst $pin
    }
  }
  dict for {inst pins} $banks {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {abs($x - $source_x) + abs($y - $source_y) < 100 * $dbu} continue

    # Step 10 um out of the macro across its nearest edge
    set box [$inst getBBox]
    set step [expr {round(10.0 * $dbu)}]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step - [$buffer_master getWidth]}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step - [$buffer_master getHeight]}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y

    set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer_$added"]
    set net [odb::dbNet_create $block "sram_input_$added"]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }

  # Put the distant loads of a register beside its banks behind a buffer of
  # their own. Synthesis merges equal registers, so an own read-address
  # register can also feed the read pipeline in the band.
  set near_pins 0
  set distant {}
  foreach pin [$root getITerms] {
    if {![$pin isInputSignal]} continue
    if {[[[$pin getInst] getMaster] isBlock]} {
      incr near_pins
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {abs($x - $source_x) + abs($y - $source_y) > 100 * $dbu} {
      lappend distant $pin
    }
  }
  if {!$near_pins || ![llength $distant]} continue
  set buffer [odb::dbInst_create $block $buffer_master "sram_input_isolation_$isolated"]
  set net [odb::dbNet_create $block "sram_input_isolated_$isolated"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  foreach pin $distant {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation {*}[[$source getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr isolated
}
utl::info FLW 925 "SRAM input nets: $added bank buffers and $isolated isolation buffers added"

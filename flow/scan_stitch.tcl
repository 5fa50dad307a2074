# Scan chains of sncp, stitched by location after the first global placement
#
# The clk_core flops are ordered along a serpentine over horizontal stripes of the core and cut
# into 15 chains of nearly equal length, scan_in[i] to scan_out[i]. The few clk_cfg flops
# make chain 15 on their own, so that no chain passes from one clock tree to the other and
# none needs a lockup latch; that chain is far shorter than the rest and adds no shift cycles.
set block [ord::get_db_block]
set chains 16
set stripe [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

# Flops by clock tree
set cfg_flops {}
foreach pin [all_registers -clock clk_cfg -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set cfg_flops $inst 1 }
}
set core {}
set cfg {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set key [expr {$row % 2 ? -$x : $x}]
  if {[dict exists $cfg_flops $inst]} {
    lappend cfg [list $row $key $inst]
  } else {
    lappend core [list $row $key $inst]
  }
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core]] { lindex $entry 2 }]
set cfg_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $cfg]] { lindex $entry 2 }]
set length [expr {int(ceil([llength $order] / double($chains - 1)))}]
puts "sncp scan: [llength $order] clk_core flops in [expr {$chains - 1}] chains of up to $length, [llength $cfg_order] clk_cfg flops in chain [expr {$chains - 1}]"

# The net of an input port; an unread one may have none yet.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The SI pin is moved from the tie net onto the previous stage's output.
proc link {from_net inst} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $from_net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains - 1} {
    set members $cfg_order
  } else {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }
  set source [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    link $source $inst
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $source
    }
  }

  # The RTL ties scan_out low: the tie goes and the port takes the chain's last output.
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set out [[$buffer findITerm A] getNet]
    set driver [$out getFirstOutput]
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  foreach load [$out getITerms] {
    $load disconnect
    $load connect $source
  }
  foreach bterm [$out getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
}

# The tie of the unstitched scan inputs has no load left.
set tie [$block findInst scan_si_tie]
if {$tie ne "NULL"} {
  set net [[$tie findITerm L] getNet]
  odb::dbInst_destroy $tie
  if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

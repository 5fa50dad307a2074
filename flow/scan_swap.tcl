# Scan flops for sncp
#
# Every DFFHQN becomes the SDFH of its size and threshold. SDFH has only QN, as DFFHQN has,
# so the data path keeps its polarity and only the chains invert. SE goes to scan_en, and SI
# is tied low until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers stay off the chains, as do the first stages of the clock-domain
# synchronizers: a scan input there would be a second path into the crossing.
set kept_off {*u_rst_sync* *_sync.meta_q*}

set scan_en [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $tie_net

set swapped 0
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
  set name [$inst getName]
  set off 0
  foreach pattern $kept_off { if {[string match $pattern $name]} { set off 1 } }
  if {$off} {
    incr left
    continue
  }
  # The scan flop has two pins more, so it replaces the flop under the same name.
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan flop for $name ($master)" }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
puts "sncp scan: $swapped flops swapped, $left kept off the chains"

# Exceptions that name the replaced flops went with them, so the crossing bounds are read again.
source constraints/sncp_crossings.sdc

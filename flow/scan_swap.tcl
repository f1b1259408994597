source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# scan_replace crashes on this platform, so every chain flop is rebuilt as the SDFH of the same
# drive and Vt under its own name. SDFH has only QN, like DFFHQN, so the logic is unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour] || [scan_excluded $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis tied the test enable of its gates low. They join scan_en, so that shift reaches every
# gated register. The OCC gates keep theirs low, so scan_en can never open a PLL branch.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [scan_excluded [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $scan_en} {
    continue
  }
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_en
  incr gates
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

utl::info FLW 901 "Scan swap: $swapped flops now SDFH, $gates clock gates take scan_en."

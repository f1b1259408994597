source $::env(FLOW_DIR)/patch_procs.tcl
source $::env(FLOW_DIR)/patch_logic.tcl

read_db $::env(PATCH_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(PATCH_SYNTH)
set synth [[$synth_db getChip] getBlock]

set report [open $::env(PATCH_REPORT) w]

# NEW REGISTERS
set new_registers {}
foreach inst [$synth getInsts] {
  if {[patch_is_flop $inst] && [$block findInst [$inst getName]] eq "NULL"} {
    lappend new_registers $inst
  }
}
if {[llength $new_registers] == 0} {
  error "patch: the synthesized netlist has no register that the base lacks"
}

# CHANGED REGISTERS
# A register whose data input the new registers reach through logic has a new next state. Any
# other pin that they reach (a clock gate's enable, a macro input, a port) is beyond this patch.
set changed {}
foreach flop $new_registers {
  dict set changed [$flop getName] 1
  foreach iterm [patch_fanout_endpoints [$flop findITerm QN]] {
    set inst [$iterm getInst]
    if {![patch_is_flop $inst] || [[$iterm getMTerm] getName] ne "D"} {
      error "patch: [$flop getName] reaches [$inst getName]/[[$iterm getMTerm] getName], which the patch does not handle"
    }
    dict set changed [$inst getName] 1
  }
}
set changed [lsort [dict keys $changed]]
puts $report "Changed registers: [llength $changed]"
foreach name $changed {
  puts $report "  $name[expr {[$block findInst $name] eq "NULL" ? " (new)" : ""}]"
}

# SIMULATION
# Cell functions come from the Liberty views. Every signal net of the base gets its value over
# the random patterns, so that a net of the new synthesis can be matched to a base net that
# computes the same function.
set start [clock seconds]
foreach path $::env(LIB_FILES) {
  read_liberty $path
}
puts "patch: Liberty views read in [expr {[clock seconds] - $start}] s"
set ::patch_base_block $block
set ::patch_synth_block $synth
patch_sim_reset
set start [clock seconds]
set pooled [patch_pool_build $block]
puts $report "Base nets simulated: $pooled, over [expr {64 * $::patch_words}] random patterns, in [expr {[clock seconds] - $start}] s"
flush $report

# TERMS
# A base register whose next state gains a term of a new register keeps its data cone, which then
# takes the term at one of its nets (patch_logic.tcl). Only where no single term does is the whole
# cone of the new synthesis copied in its place.
set e_keys [lmap flop $new_registers {string cat [$flop getName] :QN}]
set plans [dict create]
foreach name $changed {
  set base_inst [$block findInst $name]
  if {$base_inst eq "NULL"} {
    continue
  }
  set start [clock seconds]
  set plan [patch_term_plan $base_inst [$synth findInst $name] $e_keys]
  if {[llength $plan] > 0} {
    dict set plans $name $plan
    lassign $plan n form e_key e_invert s s_invert
    puts $report "Term for $name at [$n getName] ($form), from $e_key[expr {$e_invert ? " inverted" : ""}] and [$s getName][expr {$s_invert ? " inverted" : ""}], found in [expr {[clock seconds] - $start}] s"
  } else {
    puts $report "Term for $name: none found in [expr {[clock seconds] - $start}] s, the whole cone is copied"
  }
  flush $report
}

# A fault for the check's own test (make patch-bad): the term's base net with the wrong polarity,
# which the check of the next states below must refuse.
if {[info exists ::env(PATCH_FAULT)] && $::env(PATCH_FAULT) eq "term"} {
  dict for {name plan} $plans {
    dict set plans $name [lreplace $plan 5 5 [expr {![lindex $plan 5]}]]
    puts $report "Fault: the term for $name takes its base net inverted"
  }
}

# FAN-IN CONES
# Each other changed register's data cone is taken from the new synthesis back to registers,
# ports, macros and named cells, which the base holds under the same names, or to a net whose
# function a base net already computes. Buffers are passed through.
set cone [dict create]
set leaves [dict create]
set alias [dict create]
foreach name $changed {
  if {![dict exists $plans $name]} {
    patch_cone [[$synth findInst $name] findITerm D] cone leaves alias
  }
}
puts $report "Cone cells: [dict size $cone], leaf nets: [dict size $leaves]"
flush $report

# NEW FLOPS
# Synthesis maps to DFFHQN, whose scan twin of the same drive and flavour is SDFH.
set created_cells {}
set created_nets {}
set net_map [dict create]
foreach flop $new_registers {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavour]} {
    error "patch: [$flop getName] is a [[$flop getMaster] getName], which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [$flop getName]]
  lappend created_cells $inst
  set output [patch_new_net $block]
  lappend created_nets $output
  dict set net_map [[$flop findITerm QN] getNet] $output
  [$inst findITerm QN] connect $output
}

# LEAF NETS
foreach synth_net [dict keys $leaves] {
  lassign [dict get $leaves $synth_net] kind name pin
  switch $kind {
    port {
      set net [[$block findBTerm $name] getNet]
    }
    net {
      set net [$block findNet $name]
    }
    inst {
      set base_inst [$block findInst $name]
      if {$base_inst eq "NULL"} {
        error "patch: leaf $name is not in the base"
      }
      set net [[$base_inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "patch: leaf $name $pin has no net in the base"
  }
  if {![dict exists $net_map $synth_net]} {
    dict set net_map $synth_net $net
  }
}

# CONE CELLS
foreach synth_inst [dict keys $cone] {
  set inst [odb::dbInst_create $block [$db findMaster [[$synth_inst getMaster] getName]] [patch_cell_name]]
  lappend created_cells $inst
  foreach synth_iterm [$synth_inst getITerms] {
    set synth_net [$synth_iterm getNet]
    if {$synth_net eq "NULL" || [[$synth_iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set synth_net [patch_resolve $alias $synth_net]
    if {![dict exists $net_map $synth_net]} {
      set net [patch_new_net $block]
      lappend created_nets $net
      dict set net_map $synth_net $net
    }
    [$inst findITerm [[$synth_iterm getMTerm] getName]] connect [dict get $net_map $synth_net]
  }
}

# TERM CELLS
# n | (e & s) is an AO21 of e, s and n; n & !(e & s) is an OA21 of !e, !s and n. The new net
# takes over every load of n inside the cone, or only the data pin when n is the data net.
set term_nets {}
proc patch_literal {block net invert created_cells_var created_nets_var} {
  upvar $created_cells_var created_cells $created_nets_var created_nets
  if {!$invert} {
    return $net
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] [patch_cell_name]]
  set output [patch_new_net $block]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lappend created_cells $inst
  lappend created_nets $output
  return $output
}
dict for {name plan} $plans {
  lassign $plan n form e_key e_invert s s_invert
  set e_net [[[$block findInst [string range $e_key 0 end-3]] findITerm QN] getNet]
  set pin [[$block findInst $name] findITerm D]
  if {$n eq [$pin getNet]} {
    set loads [list $pin]
  } else {
    set loads [lmap iterm [$n getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  if {$form eq "or"} {
    set a [patch_literal $block $e_net $e_invert created_cells created_nets]
    set b [patch_literal $block $s $s_invert created_cells created_nets]
    set master AO21x1_ASAP7_75t_R
  } else {
    set a [patch_literal $block $e_net [expr {!$e_invert}] created_cells created_nets]
    set b [patch_literal $block $s [expr {!$s_invert}] created_cells created_nets]
    set master OA21x2_ASAP7_75t_R
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [patch_cell_name]]
  set output [patch_new_net $block]
  lappend created_cells $inst
  lappend created_nets $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A1] connect $a
  [$inst findITerm A2] connect $b
  [$inst findITerm B] connect $n
  [$inst findITerm Y] connect $output
  lappend term_nets [$n getName] [$s getName]
  # The cone's nets downstream of n now compute the new next state, so no new cell reads them.
  foreach net [lindex [patch_exclusive $pin] 1] {
    dict set ::patch_banned $net 1
  }
}

# DATA INPUTS
# A base register's old data net is taken off, and the logic that only it used is swept.
set removed_cells {}
set touched_nets {}
foreach name $changed {
  if {[dict exists $plans $name]} {
    continue
  }
  set synth_net [patch_resolve $alias [[[$synth findInst $name] findITerm D] getNet]]
  set pin [[$block findInst $name] findITerm D]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    lappend touched_nets $old
  }
  $pin connect [dict get $net_map $synth_net]
}
set swept [patch_sweep $touched_nets]
set removed_cells [dict get $swept cells]
set touched_nets [concat [dict get $swept nets] $term_nets]
puts $report "Cells removed as dead: [llength $removed_cells]"
foreach entry $removed_cells {
  puts $report "  $entry"
}

# PLACEMENT
# New cells start at the middle of the base pins on their nets, and then move to the middle of
# all their neighbours a few times, so that cells between new cells settle between them.
patch_place_new $created_cells

# CLOCK
# Each new flop takes the clock net of the nearest base flop that OCC A's output reaches through
# buffers and inverters alone. A gated leaf would clock the flop only while its enable is on.
set clock_root [$block findInst $::env(PATCH_CLOCK_ROOT)]
if {$clock_root eq "NULL"} {
  error "patch: no clock root $::env(PATCH_CLOCK_ROOT)"
}
foreach flop $new_registers {
  set inst [$block findInst [$flop getName]]
  set neighbour [patch_nearest_ungated $inst $clock_root]
  set clock_net [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  lappend touched_nets [$clock_net getName]
  puts $report "Clock of [$inst getName]: [$clock_net getName], as [$neighbour getName]"
}

# SCAN
# Each new flop goes into its core chain after the nearest chain flop that has a chain flop after
# it, and takes that flop's scan enable net.
set chains [patch_read_chains $::env(PATCH_CHAINS_IN)]
foreach flop $new_registers {
  set inst [$block findInst [$flop getName]]
  set chains [patch_join_chain $inst $chains core touched_nets]
}
patch_write_chains $::env(PATCH_CHAINS_OUT) $chains

# NEAREST COPIES
# A leaf signal that the base buffers is taken from the copy nearest to the cell that reads it.
set touched_nets [concat $touched_nets [patch_nearest_copies $created_cells]]

# CHECK OF THE NEXT STATES
# Every changed register's data input against the new synthesis, over a second pattern set
set ::patch_seed 2
patch_sim_reset
foreach name $changed {
  set patched [patch_sim base [[[$block findInst $name] findITerm D] getNet]]
  set wanted [patch_sim synth [[[$synth findInst $name] findITerm D] getNet]]
  if {$patched != $wanted} {
    error "patch: the next state of $name differs from the new synthesis's"
  }
}
puts $report "Next states of the [llength $changed] changed registers equal the new synthesis's over a second set of [expr {64 * $::patch_words}] patterns"

# LEGALIZATION
# Base cells are locked, so only new cells move. Fill is taken out for the legalizer, and every
# fill cell that no new cell overlaps is put back as it was.
set taken [patch_legalize $created_cells]

# CHANGED NETS
set nets {}
foreach inst $created_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
}
foreach name $touched_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend nets $name
  }
}
set nets [lsort -unique $nets]
set stream [open $::env(PATCH_NETS) w]
puts $stream [join $nets \n]
close $stream

set stream [open $::env(PATCH_CELLS) w]
puts $stream [join [lmap inst $created_cells { $inst getName }] \n]
close $stream

# RECORD
puts $report "Cells added: [llength $created_cells]"
foreach inst $created_cells {
  lassign [$inst getLocation] x y
  puts $report [format "  %-40s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "Nets added: [llength $created_nets]"
foreach net $created_nets {
  puts $report "  [$net getName]"
}
puts $report "Fill cells removed under new cells: [llength $taken]"
foreach entry $taken {
  puts $report "  $entry"
}
puts $report "Nets to route: [llength $nets]"
foreach name $nets {
  puts $report "  $name"
}
close $report

global_connect
check_placement
write_db $::env(PATCH_OUTPUT)

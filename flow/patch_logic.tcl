# LOGIC BY SIMULATION
# Nets of the base and of the new synthesis are compared by their values over one set of random
# patterns on the same sources: registers, macros, clock gates, latches and cells that both
# netlists name alike (by instance and pin), and ports (by name). Nets with equal values over the
# 8,192 patterns are taken as equal functions. That is a search, not a proof: the patch checks its
# result over a second pattern set, and sign-off's equivalence check is the proof.
set ::patch_words 128
set ::patch_mask [expr {(1 << (64 * $::patch_words)) - 1}]
set ::patch_seed 1
set ::patch_functions [dict create]
set ::patch_banned [dict create]

# Deterministic patterns for one source: FNV-1a of the seed and the source's key starts a
# xorshift64* sequence.
proc patch_pattern {key} {
  set state 0xcbf29ce484222325
  foreach code [scan "$::patch_seed:$key" [string repeat %c [string length "$::patch_seed:$key"]]] {
    set state [expr {(($state ^ $code) * 0x100000001b3) & 0xFFFFFFFFFFFFFFFF}]
  }
  if {$state == 0} {
    set state 1
  }
  set value 0
  for {set k 0} {$k < $::patch_words} {incr k} {
    set state [expr {$state ^ ($state >> 12)}]
    set state [expr {($state ^ ($state << 25)) & 0xFFFFFFFFFFFFFFFF}]
    set state [expr {$state ^ ($state >> 27)}]
    set value [expr {($value << 64) | (($state * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF)}]
  }
  return $value
}

proc patch_ones {value} {
  return [regexp -all 1 [format %llb $value]]
}

# A cell output's Liberty function as a procedure of its input pins' values
proc patch_function {master pin} {
  set key "$master/$pin"
  if {[dict exists $::patch_functions $key]} {
    return [dict get $::patch_functions $key]
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL"} {
    error "patch: $master has no Liberty view"
  }
  set port [$cell find_liberty_port $pin]
  if {$port eq "NULL" || [set text [string trim [$port function]]] eq ""} {
    error "patch: $master/$pin has no function"
  }
  if {[regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $text] || [regexp {[^A-Za-z0-9_()!*+^ ]} $text]} {
    error "patch: function '$text' of $master/$pin is not parsed here"
  }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
  set body [string map {! ~ * & + |} $text]
  regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $body {$\1} body
  regsub -all {\m1\M} $body {$::patch_mask} body
  set name ::patch_function_[dict size $::patch_functions]
  proc $name $inputs "expr {($body) & \$::patch_mask}"
  dict set ::patch_functions $key [list $name $inputs]
  return [list $name $inputs]
}

# A cell is a source when it holds state or when both netlists name it alike. Synthesis numbers
# the other cells afresh.
proc patch_is_source {inst other} {
  if {[patch_is_leaf $inst]} {
    return 1
  }
  set name [$inst getName]
  return [expr {![regexp {^_[0-9]+_$} $name] && [$other findInst $name] ne "NULL"}]
}

# Value of a net on one side (base or synth), memoized per side
proc patch_sim {side net} {
  upvar #0 ::patch_sim_$side memo ::patch_busy_$side busy
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  # Values are compared as numbers only: a string comparison would print 8,192 bits in decimal.
  if {[info exists busy($net)]} {
    error "patch: combinational loop through [$net getName]"
  }
  set busy($net) 1
  set other [expr {$side eq "base" ? $::patch_synth_block : $::patch_base_block}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set value [patch_pattern "port:[[lindex $ports 0] getName]"]
    } else {
      set value [patch_pattern "open:$side:[$net getName]"]
    }
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[patch_is_source $inst $other]} {
      set value [patch_pattern "[$inst getName]:$pin"]
    } else {
      lassign [patch_function [[$inst getMaster] getName] $pin] function inputs
      set values {}
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net eq "NULL"} {
          lappend values [patch_pattern "open:$side:[$inst getName]:$input"]
        } else {
          lappend values [patch_sim $side $input_net]
        }
      }
      set value [$function {*}$values]
    }
  }
  set memo($net) $value
  return $value
}

proc patch_sim_reset {} {
  foreach side {base synth} {
    array unset ::patch_sim_$side
    array set ::patch_sim_$side {}
    array unset ::patch_busy_$side
    array set ::patch_busy_$side {}
  }
}

# POOL OF BASE NETS
# Every signal net of the base, by the low 64 bits of its value. Clock nets and the outputs of
# delay cells are left out, and so are values too close to a constant to tell functions apart.
proc patch_pool_build {block} {
  set ::patch_pool [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(HB|CK)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set value [patch_sim base $net]
    dict lappend ::patch_pool [expr {$value & 0xFFFFFFFFFFFFFFFF}] $net
    incr count
  }
  return $count
}

proc patch_informative {value} {
  set ones [patch_ones $value]
  return [expr {$ones >= 16 && $ones <= 64 * $::patch_words - 16}]
}

# Base nets whose value equals the given one, nearest driver to the point first when one is given
proc patch_equal_nets {value {point ""}} {
  set key [expr {$value & 0xFFFFFFFFFFFFFFFF}]
  if {![dict exists $::patch_pool $key]} {
    return {}
  }
  set found {}
  foreach net [dict get $::patch_pool $key] {
    if {![dict exists $::patch_banned $net] && [patch_sim base $net] == $value} {
      lappend found $net
    }
  }
  if {$point ne "" && [llength $found] > 1} {
    set ranked {}
    foreach net $found {
      set driver [$net getFirstOutput]
      set distance [expr {$driver eq "NULL" ? 1e12 : [patch_distance $point [patch_center [$driver getInst]]]}]
      lappend ranked [list $distance $net]
    }
    set found [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
  }
  return $found
}

# TERM INSERTION
# A base register whose next state gains a term of a new register keeps its old data cone, and
# one of that cone's nets n gets the term: n | (e & s) or n & !(e & s), where e is the new
# register's output or its inverse and s a base net or its inverse. The cone cells that feed only
# this register are tried from the data pin back, and s is searched over the pool: it must take
# the value that the new synthesis's next state asks for on every pattern where that matters.
# Returns a plan, or an empty list when no single term does.

# Cells whose every output feeds only the data pin or other such cells
proc patch_exclusive {pin} {
  set excl [dict create]
  set net [$pin getNet]
  set stack [list $net]
  set order {}
  while {[llength $stack] > 0} {
    set net [lindex $stack 0]
    set stack [lrange $stack 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $excl $inst] || [patch_is_source $inst $::patch_synth_block]
        || [regexp {^(TIE|CK|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set only 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {$load ne $pin && ![dict exists $excl [$load getInst]]} {
          set only 0
        }
      }
    }
    if {!$only} {
      continue
    }
    dict set excl $inst 1
    lappend order [$driver getNet]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
  return [list $excl $order]
}

# Value of a net with one net forced, through the exclusive cells only
proc patch_sim_forced {net forced value excl} {
  if {$net eq $forced} {
    return $value
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $excl [$driver getInst]]} {
    return [patch_sim base $net]
  }
  set inst [$driver getInst]
  lassign [patch_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] function inputs
  set values {}
  foreach input $inputs {
    lappend values [patch_sim_forced [[$inst findITerm $input] getNet] $forced $value $excl]
  }
  return [$function {*}$values]
}

proc patch_term_plan {reg_inst synth_reg e_keys} {
  set M $::patch_mask
  set pin [$reg_inst findITerm D]
  set root [$pin getNet]
  if {$root eq "NULL"} {
    return {}
  }
  set target [patch_sim synth [[$synth_reg findITerm D] getNet]]
  lassign [patch_exclusive $pin] excl nets
  if {[lsearch -exact $nets $root] < 0} {
    set nets [linsert $nets 0 $root]
  }
  set banned [dict create]
  foreach net $nets {
    dict set banned $net 1
  }
  set here [patch_center $reg_inst]
  set best {}
  foreach n $nets {
    set r0 [patch_sim_forced $root $n 0 $excl]
    set r1 [patch_sim_forced $root $n $M $excl]
    set eq0 [expr {~($r0 ^ $target) & $M}]
    set eq1 [expr {~($r1 ^ $target) & $M}]
    if {(~$eq0 & ~$eq1 & $M) != 0} {
      continue
    }
    set must1 [expr {$eq1 & ~$eq0 & $M}]
    set must0 [expr {$eq0 & ~$eq1 & $M}]
    set old [patch_sim base $n]
    foreach form {or andnot} {
      if {$form eq "or"} {
        if {($must0 & $old) != 0} {
          continue
        }
        set t1 [expr {$must1 & ~$old & $M}]
        set t0 $must0
      } else {
        if {($must1 & ~$old & $M) != 0} {
          continue
        }
        set t1 [expr {$must0 & $old}]
        set t0 $must1
      }
      if {[patch_ones $t1] < 8} {
        continue
      }
      foreach e_key $e_keys {
        set e_value [patch_pattern $e_key]
        foreach e_invert {0 1} {
          set e_lit [expr {$e_invert ? (~$e_value & $M) : $e_value}]
          if {($t1 & ~$e_lit & $M) != 0} {
            continue
          }
          set care [expr {$t1 | ($t0 & $e_lit)}]
          set want [expr {$t1 & $care}]
          dict for {key candidates} $::patch_pool {
            foreach s $candidates {
              if {[dict exists $banned $s]} {
                continue
              }
              set v [patch_sim base $s]
              if {(($v ^ $want) & $care) == 0} {
                set s_invert 0
              } elseif {((~$v ^ $want) & $care & $M) == 0} {
                set s_invert 1
              } else {
                continue
              }
              # Inverters needed: the term's inputs for an AO21 are e_lit and s_lit; for an
              # OA21 they are their inverses. The new register gives its QN.
              if {$form eq "or"} {
                set cost [expr {$e_invert + $s_invert}]
              } else {
                set cost [expr {(1 - $e_invert) + (1 - $s_invert)}]
              }
              set driver [$s getFirstOutput]
              set distance [expr {$driver eq "NULL" ? 1e12 : [patch_distance $here [patch_center [$driver getInst]]]}]
              set score [list $cost $distance]
              if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
                  || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
                set best [list $score $n $form $e_key $e_invert $s $s_invert]
              }
            }
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [lrange $best 1 end]
}

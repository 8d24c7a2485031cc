# Net signatures: every net's value over a few hundred random states
# The free values are the register outputs, the outputs of macros and the
# input ports. Each draws its bits from its name, so a netlist of the same RTL
# with the same register names gets the same values and its nets can be
# matched by value. In a given state each register word is all zero, all
# one, mostly zero, mostly one or even, so that comparators of two words and
# priority chains come out true often enough to tell nets apart.

set ::signature_width 2048
set ::signature_classes [dict create]
set ::signature_mask [expr {(1 << $::signature_width) - 1}]

# Random bits of a name. The seed is a CRC, which is linear in the name, so
# a mixing generator (splitmix64) stretches it, or names that differ in one
# character would draw related bits.
proc signature_random {key} {
  set state [expr {([zlib crc32 $key] << 32) | [zlib crc32 "$key/seed"]}]
  set value 0
  for {set part 0} {$part < $::signature_width / 64} {incr part} {
    set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
    set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {($value << 64) | ($z ^ ($z >> 31))}]
  }
  return $value
}

# A register's RTL name, without the synthesis suffix and escapes
proc signature_register_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first {$} $name]
  return [expr {$cut > 0 ? [string range $name 0 [expr {$cut - 1}]] : $name}]
}

proc signature_free {key} {
  set word [regsub {\[\d+\]$} $key ""]
  if {![dict exists $::signature_classes $word]} {
    set first [signature_random "$word/c1"]
    set second [signature_random "$word/c2"]
    set third [signature_random "$word/c3"]
    dict set ::signature_classes $word [list \
      [expr {$first & $second & ~$third}] \
      [expr {$first & ~$second}] \
      [expr {~$first & $second}] \
      [expr {~$first & ~$second}]]
  }
  lassign [dict get $::signature_classes $word] ones sparse mostly dense
  set bits [signature_random $key]
  set few [expr {[signature_random "$key/f1"] & [signature_random "$key/f2"] \
    & [signature_random "$key/f3"] & [signature_random "$key/f4"] & [signature_random "$key/f5"]}]
  return [expr {($ones | ($sparse & $few) | ($mostly & ~$few) | ($dense & $bits)) & $::signature_mask}]
}

# Tcl expression of a Liberty function, over the array v of pin values
proc signature_expression {function} {
  set text [string map {! ~ * & + |} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
  regsub -all {\m1\M} $text {$::signature_mask} text
  return $text
}

# Values of every net of the block: a dict from net name to value
proc signature_nets {block} {
  set functions [dict create]
  set values [dict create]
  set driver [dict create]

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      dict set values [$net getName] [signature_free [$bterm getName]]
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set sequential [$master isSequential]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [[$iterm getNet] getName]
      set pin [[$iterm getMTerm] getName]
      set function {}
      set library_pin [get_lib_pins -quiet "*/[$master getName]/$pin"]
      if {[llength $library_pin] > 0} {
        set function [get_property [lindex $library_pin 0] function]
      }
      if {$sequential || [regexp {\mIQN?\M} $function]} {
        # QN carries the complement of the register's value
        set value [signature_free [signature_register_name $inst]]
        if {$pin eq "QN"} {
          set value [expr {~$value & $::signature_mask}]
        }
        dict set values $net $value
      } elseif {$function eq "" || [$master getType] eq "BLOCK"} {
        dict set values $net [signature_free "[$inst getName]/$pin"]
      } else {
        if {![dict exists $functions $function]} {
          dict set functions $function [signature_expression $function]
        }
        dict set driver $net [list $inst [dict get $functions $function]]
      }
    }
  }

  # gates in order, each once its inputs are known
  dict for {net entry} $driver {
    if {[dict exists $values $net]} {
      continue
    }
    set stack [list $net]
    while {[llength $stack] > 0} {
      set top [lindex $stack end]
      if {[dict exists $values $top]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      lassign [dict get $driver $top] inst expression
      set missing {}
      array unset v
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set input [$iterm getNet]
        if {$input eq "NULL"} {
          set v($pin) 0
        } elseif {[dict exists $values [$input getName]]} {
          set v($pin) [dict get $values [$input getName]]
        } elseif {[dict exists $driver [$input getName]]} {
          lappend missing [$input getName]
        } else {
          set v($pin) 0
        }
      }
      if {[llength $missing] > 0} {
        if {[llength $stack] > 100000} {
          error "signature: loop through $top"
        }
        lappend stack {*}$missing
        continue
      }
      dict set values $top [expr "($expression) & $::signature_mask"]
      set stack [lrange $stack 0 end-1]
    }
  }
  return $values
}

# Net names by value, and by the complement of their value
proc signature_index {values} {
  set index [dict create]
  dict for {net value} $values {
    dict lappend index $value $net
  }
  return $index
}

proc signature_write {values path} {
  set file [open $path w]
  dict for {net value} $values {
    puts $file "$net [format %llx $value]"
  }
  close $file
}

proc signature_read {path} {
  set values [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line net value
    dict set values $net [expr "0x$value"]
  }
  close $file
  return $values
}

# Nets that carry a value and are not driven from another such net: the
# first net of the value and every copy that layout repair cloned beside it,
# without the buffers behind them. With seeds, only the fan-out of those nets
# up to depth cells is searched, which keeps a value that few states show
# from matching unrelated nets.
proc signature_roots {block values value seeds depth} {
  set found [dict create]
  if {[llength $seeds] == 0} {
    dict for {net other} $values {
      if {$other == $value} {
        dict set found $net 1
      }
    }
  } else {
    set frontier $seeds
    for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach net $frontier {
        if {[dict exists $values [$net getName]] && [dict get $values [$net getName]] == $value} {
          dict set found [$net getName] 1
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier [lsort -unique $next]
    }
  }
  set roots {}
  dict for {name -} $found {
    set net [$block findNet $name]
    set copy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $found [[$input getNet] getName]]} {
          set copy 1
        }
      }
    }
    if {!$copy} {
      lappend roots $net
    }
  }
  return $roots
}

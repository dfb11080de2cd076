# Errored lanes: the new gates of the patched synthesis, from log SRAM data pins 53 to 56 back to registers

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set block [ord::get_db_block]
set ram_name u_error_log.u_log_high.u_ram
set ram [$block findInst $ram_name]
if {$ram eq "NULL"} {
  error "cone: no instance $ram_name in the patched netlist"
}

proc sequential {inst} {
  regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walk back from the four data pins
set gates {}
set leaves {}
set ends {}
set queue {}
foreach bit {53 54 55 56} {
  set iterm [$ram findITerm "wd_in\[$bit\]"]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cone: wd_in\[$bit\] is not connected"
  }
  dict set ends [$net getName] $bit
  lappend queue $net
}

set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "cone: net [$net getName] has no driver in the cone"
  }
  set inst [$driver getInst]
  if {[sequential $inst]} {
    dict set leaves [$net getName] [list [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $gates [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend queue $pin_net
    }
  }
  dict set gates [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# The cone must be new logic alone: no gate of it may also feed what release 1.0 had.
foreach {name gate} $gates {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      if {![dict exists $gates $load_name] && $load_name ne $ram_name} {
        error "cone: gate $name also drives $load_name, which is not new logic"
      }
    }
  }
}

# Each leaf must be a bit of the byte-error map.
foreach {net leaf} $leaves {
  if {![regexp {^u_checker\.map_(saved|live)\\?\[(\d+)\\?\]} [lindex $leaf 0]]} {
    error "cone: leaf [lindex $leaf 0] is not a byte-error map register"
  }
}

set out [open $::env(FLOW_CONE) w]
puts $out "# written by eco/errored_lanes/cone.tcl from $::env(FLOW_INPUT)"
puts $out [list set cone_gates $gates]
puts $out [list set cone_leaves $leaves]
puts $out [list set cone_ends $ends]
close $out
puts "cone: [dict size $gates] gates, [dict size $leaves] map registers, [dict size $ends] data pins"
